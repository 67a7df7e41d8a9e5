yosys -import
source [file join [file dirname [info script]] cell_count.tcl]

set top $::env(TOP_NAME)
set out_dir $::env(TOP_SYNTH_DIR)
set liberty $::env(TOP_LIBERTY)

set dont_use {}
foreach cell $::env(TOP_DONT_USE) {
    lappend dont_use -dont_use $cell
}

# library cells, sram views and rtl
read_liberty -overwrite -setattr liberty_cell -lib $liberty {*}$::env(TOP_MACRO_LIBERTY)

# The partition is a black box here. It is hardened on its own and placed four times.
set blackboxes {}
foreach module $::env(TOP_BLACKBOXES) {
    lappend blackboxes --blackboxed-module $module
}
read_slang --top $top --compat=vcs --ignore-assertions --keep-hierarchy {*}$blackboxes {*}$::env(TOP_RTL)
hierarchy -check -top $top

# coarse, hierarchy kept
# Booth multipliers and Kogge-Stone adders. With the default ripple adders the placed
# estimate datapath and phase wrap read -6.1 ns before repair, against -3.6 ns with these.
synth -top $top -booth -run :fine

# The tracking loop's sums of three operands become $macc cells, which the generic
# mapping turns into ripple adders outside the Kogge-Stone map: its 26-bit sums ran
# through about thirty gate stages. Mapped here, each becomes a carry-save row and one
# adder that the map takes.
maccmap {track_loop*/t:$macc*}
select -assert-none {t:$dlatch t:$adlatch t:$dlatchsr t:$_DLATCH*}

# The generic ABC pass of the fine step rebuilds the Kogge-Stone adders as carry chains,
# which the library mapping cannot undo. The tracking loop's three-operand sums and the
# adders of its message build, its slowest paths, are moved into a module of their own
# that the pass skips, and are flattened back afterwards. Kept out of the pass in every
# module, the adders grew the top beyond the die-area goal.
set adders [list {track_loop*/t:$fa} {track_loop*/n:*maccmap*} %u]
foreach signal {moved moved_wrapped build_reduced tap_low tap_below} {
    lappend adders "track_loop*/w:$signal" %ci1 {t:$alu} %i %u
}
lappend adders {track_loop*/w:message_phase} %ci3 {t:$alu} %i %u
setattr -set submod {"track_adders"} {*}$adders
# Without -hidden the pass numbers the new ports in the order of wire addresses, so two
# runs named them differently and the layouts that followed differed.
submod -hidden track_loop*
setattr -mod -set keep_hierarchy 1 {*}

# fine, with the generic pass outside the adders' module
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast
abc {*} {*_track_adders} %d
opt -fast
synth -top $top -run check:
setattr -mod -unset keep_hierarchy {*_track_adders}
flatten
setattr -mod -unset keep_hierarchy {*}
chformal -remove
delete {t:$print}
renames -wire
opt -purge
tee -o $out_dir/check_generic.rpt check -assert

# flops, logic
dfflibmap -liberty $liberty {*}$dont_use
opt
setundef -zero

set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell $::env(TOP_ABC_DRIVER)"
puts $constraints "set_load $::env(TOP_ABC_LOAD_FF)"
close $constraints

# The area script maps faster logic on this kit than the default delay script.
abc -script $::env(TOP_ABC_SCRIPT) -liberty $liberty {*}$dont_use -D $::env(TOP_PERIOD_PS) -constr $out_dir/abc.constr

splitnets
opt_clean -purge

# version bits
# Each bit gets a tie cell of its own, named after its bit and level, and the layout
# places the opposite cell beside it. The module has kept its hierarchy, so the read
# logic sees a net for every bit and folds none of them. Keep stops later passes from
# sharing the cells.
splitnets -ports pmr_revision*
hilomap -hicell {*}$::env(TOP_TIEHI) -locell {*}$::env(TOP_TIELO) pmr_revision*
opt_clean pmr_revision*
set revision [string trim [tee -q -s result.string select -list-mod pmr_revision*]]
if {[llength [split $revision "\n"]] != 1} {
    error "expected one revision module, found: $revision"
}
set high_cells [split [string trim [tee -q -s result.string select -list pmr_revision*/t:[lindex $::env(TOP_TIEHI) 0]]] "\n"]
set bits 0
foreach port [split [string trim [tee -q -s result.string select -list pmr_revision*/o:*]] "\n"] {
    if {![regexp {/version\[(\d+)\]$} $port -> bit]} {
        error "revision module port $port is not a version bit"
    }
    set cells {}
    foreach name [split [string trim [tee -q -s result.string select -list "pmr_revision*/w:version\\\[$bit\\\]" %x]] "\n"] {
        if {$name ne $port} {
            lappend cells $name
        }
    }
    if {[llength $cells] != 1} {
        error "version bit $bit is driven by [llength $cells] cells, not one tie cell"
    }
    set level [expr {[lindex $cells 0] in $high_cells ? "high" : "low"}]
    yosys cd $revision
    yosys rename [lindex [split [lindex $cells 0] /] end] revision_bit${bit}_$level
    yosys cd
    incr bits
}
setattr -set keep 1 pmr_revision*/t:*
select -assert-count $bits pmr_revision*/t:*

hilomap -singleton -hicell {*}$::env(TOP_TIEHI) -locell {*}$::env(TOP_TIELO)
insbuf -buf {*}$::env(TOP_MIN_BUFFER)

# mapped and clean
select -assert-none {t:$*}
tee -o $out_dir/check_mapped.rpt check -assert -mapped
tee -o $out_dir/stat.rpt stat -liberty $liberty

set kinds [dict create \
    buffer $::env(TOP_BUFFERS) \
    tie $::env(TOP_TIES) \
    latch $::env(TOP_LATCHES) \
    clock_gate $::env(TOP_CLOCK_GATES)]
lassign [count_cells $top $kinds $out_dir/cells.rpt] counts areas
if {[dict get $counts latch] > 0} {
    error "[dict get $counts latch] latches outside the clock gates"
}

# The partition's default parameter is written out by the frontend. Sign-off and the
# placer read no parameter on a black box instance.
foreach module $::env(TOP_BLACKBOXES) {
    foreach parameter $::env(TOP_BLACKBOX_PARAMETERS) {
        setparam -unset $parameter t:$module
    }
}
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v

set cells [expr {[dict get $counts logic] + [dict get $counts latch] + [dict get $counts clock_gate]}]
set area [expr {[dict get $areas logic] + [dict get $areas latch] + [dict get $areas clock_gate]}]
puts [format "ihp %s own logic: %d cells without buffers and ties, %.0f um2; %d buffers, %d ties, %d clock gates, %d black boxes" \
    $top $cells $area [dict get $counts buffer] [dict get $counts tie] \
    [dict get $counts clock_gate] [dict get $counts black_box]]
