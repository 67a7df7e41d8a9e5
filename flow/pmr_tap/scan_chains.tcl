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

# Spare-cell groups, after the chains so that their flops stay out of them, their flops
# on the core clock ahead of the tree. They keep 40 um from the keep-clear band at the
# east pins, since global route puts the port diodes in fixed sites beside the band and
# up to 40 um above it (flow/pmr_tap/global_route_run.tcl), and 40 um from the macros
# (MACRO_PLACE_HALO, which the flow clears before this stage). The count is the
# specification's (Tomar-PMR specification, Spare cells).
source [file dirname [file dirname [info script]]]/common/spares.tcl
spares::place 24 [[ord::get_db_block] findNet clk] {} 40.0 40.0
