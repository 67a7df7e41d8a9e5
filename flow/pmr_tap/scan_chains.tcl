source [file dirname [file dirname [info script]]]/common/scan.tcl

# eight chains, from the cells' places after global placement
set chains 8
set scan_ins {}
set scan_outs {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend scan_ins "scan_in\[$chain\]"
    lappend scan_outs "scan_out\[$chain\]"
}
scan_stitch $scan_ins $scan_outs

# the port buffers of this step have no supplies yet
global_connect
