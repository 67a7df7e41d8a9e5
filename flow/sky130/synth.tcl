yosys -import
source [file join [file dirname [info script]] .. pmr_top cell_count.tcl]

set top $::env(SKY130_TOP)
set out_dir $::env(SKY130_DIR)
set liberty $::env(SKY130_LIBERTY)

set dont_use {}
foreach pattern $::env(SKY130_DONT_USE) {
    lappend dont_use -dont_use $pattern
}

# library cells and rtl
read_liberty -overwrite -setattr liberty_cell -lib $liberty

set blackboxes {}
foreach macro $::env(SKY130_SRAMS) {
    lappend blackboxes --blackboxed-module $macro
}
read_slang --top $top --compat=vcs --ignore-assertions {*}$blackboxes {*}$::env(SKY130_RTL)
hierarchy -check -top $top

# coarse, flat
synth -flatten -top $top -run :fine

# the rtl infers no latch, the clock gates are library cells
select -assert-none {t:$dlatch t:$adlatch t:$dlatchsr t:$_DLATCH*}

# fine
synth -top $top -run fine:check
chformal -remove
delete {t:$print}
renames -wire
opt -purge

# undriven nets are looked for before setundef, which would hide them
tee -o $out_dir/check_generic.rpt check -assert

# adders, flops, logic
extract_fa
techmap -map $::env(SKY130_ADDER_MAP)
techmap
opt -fast -purge

dfflibmap -liberty $liberty {*}$dont_use
opt
setundef -zero

set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $constraints "set_load 5"
close $constraints
abc -liberty $liberty {*}$dont_use -D $::env(SKY130_PERIOD_PS) -constr $out_dir/abc.constr

splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X

# mapped and clean
select -assert-none {t:$*}
tee -o $out_dir/check_mapped.rpt check -assert -mapped
tee -o $out_dir/stat.rpt stat -liberty $liberty

set kinds [dict create \
    buffer $::env(SKY130_BUFFERS) \
    tie $::env(SKY130_TIES) \
    latch $::env(SKY130_LATCHES) \
    clock_gate $::env(SKY130_CLOCK_GATES)]
lassign [count_cells $top $kinds $out_dir/cells.rpt] counts areas
if {[dict get $counts latch] > 0} {
    error "[dict get $counts latch] latches outside the clock gates"
}

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v

set cells [expr {[dict get $counts logic] + [dict get $counts latch] + [dict get $counts clock_gate]}]
set area [expr {[dict get $areas logic] + [dict get $areas latch] + [dict get $areas clock_gate]}]
puts [format "sky130 %s: %d cells without buffers and ties, %.0f um2; %d buffers, %d ties, %d clock gates, %d macros" \
    $top $cells $area [dict get $counts buffer] [dict get $counts tie] \
    [dict get $counts clock_gate] [dict get $counts black_box]]
