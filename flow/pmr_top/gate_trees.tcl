# Delay stages in the clock tree: balance of the gated trees against the ungated
# registers, and useful skew by clock gate. Both run after the tree is built, on
# placement estimates, and again after the first global route on its wires.

# Delay ahead of a tree root: buffers between the driver of the net and its loads,
# next to the driver.
proc delay_stage {net_name index x y} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_CLOCK_DELAY_BUFFER)] ${net_name}_delay_$index]
    set output [odb::dbNet_create $block ${net_name}_delay_$index]
    $output setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $output
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [um $x] [um $y]
    $buffer setPlacementStatus PLACED
    $output setDoNotTouch 1
    return $output
}

# Delay ahead of one clock pin: a buffer between the pin and its net, next to the pin.
proc delay_pin {iterm name} {
    set block [ord::get_db_block]
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_CLOCK_DELAY_BUFFER)] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm A] connect $net
    $net setDoNotTouch $held
    [$buffer findITerm X] connect $output
    $buffer setLocation {*}[[$iterm getInst] getLocation]
    $buffer setPlacementStatus PLACED
    $output setDoNotTouch 1
    return $output
}

# Register clock pins below a net, through the tree's buffers, by the timer's names.
# The database escapes the brackets of bus registers, the timer does not.
proc registers_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $output ne "NULL"} {
            if {[$output getNet] ne "NULL"} {
                lappend found {*}[registers_below [$output getNet]]
            }
        } else {
            lappend found [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]
        }
    }
    return $found
}

# The builder delays the ungated registers to meet the clock gates' trees, and
# overshoots: they came 0.25 ns after the gated ones on average, and single gated trees
# up to 0.5 ns ahead of them. Each gate that leads the ungated registers' mean by more
# than half a stage gets stages at its output.
proc balance_gates {clock stage_ns tag} {
    set block [ord::get_db_block]
    set latencies [register_pins $clock slow]
    set gated {}
    set gates {}
    foreach inst [$block getInsts] {
        set output [$inst findITerm GCLK]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set times {}
        foreach pin [registers_below [$output getNet]] {
            if {[dict exists $latencies $pin]} {
                lappend times [dict get $latencies $pin]
                dict set gated $pin 1
            }
        }
        if {[llength $times]} {
            dict set gates [[$output getNet] getName] [list $inst [mean $times]]
        }
    }
    set ungated {}
    dict for {pin time} $latencies {
        if {![dict exists $gated $pin]} {
            lappend ungated $time
        }
    }
    if {![dict size $gates] || ![llength $ungated]} {
        return
    }
    set target [mean $ungated]
    set stages 0
    dict for {net_name entry} $gates {
        lassign $entry inst time
        set count [expr {int(round(($target - $time) / $stage_ns))}]
        lassign [$inst getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            delay_stage $net_name $tag$index [to_um $x] [to_um $y]
            incr stages
        }
    }
    utl::info FLW 936 [format "clock: %s, %d stages on %d gated trees to meet the ungated mean of %.3f ns (%d registers)" \
        $clock $stages [dict size $gates] $target [llength $ungated]]
}

# worst setup slack at a pin, 1e9 where no constrained path passes it
proc worst_slack_at {pin_name} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
        return 1e9
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack > 1e6} {
        return 1e9
    }
    return $slack
}

# Useful skew by clock gate: a gated tree whose registers or whose gate's enable miss
# setup as endpoints, while its registers have slack as start points, is clocked later
# by the miss, in whole stages and at most by half the difference. The stages go ahead
# of the gate's clock pin, so that the enable's check moves with the registers. Trees
# with port registers keep their clock, since their skew is bounded (a tree of the pitch
# estimator skewed by 0.6 ns put one of them 0.52 ns after the mean).
proc skew_gates {stage_ns tag} {
    set shifted 0
    set stages 0
    set at_ports [port_registers]

    set stage_insts [lmap stage [[ord::get_db_block] getInsts] {$stage getName}]

    # offsets for the clock report, beside the stage's database
    set offsets [open $::out_dir/tree_offsets.tsv w]
    puts $offsets "gate\tstages\tdelay_ns"
    foreach inst [[ord::get_db_block] getInsts] {
        set output [$inst findITerm GCLK]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set gate_name [string map {\\ ""} [$inst getName]]
        set capture [worst_slack_at $gate_name/GATE]
        set launch 1e9
        set pins [registers_below [$output getNet]]
        set at_port 0
        foreach pin $pins {
            if {[dict exists $at_ports $pin]} {
                set at_port 1
            }
        }
        if {$at_port} {
            continue
        }
        foreach pin $pins {
            set register [file dirname $pin]
            set capture [expr {min($capture, [worst_slack_at $register/D])}]
            set launch [expr {min($launch, [worst_slack_at $register/Q])}]
        }
        if {$capture >= 0 || $launch <= $capture} {
            continue
        }
        set count [expr {min(int(ceil(-$capture / $stage_ns)), int(($launch - $capture) / 2 / $stage_ns))}]

        # The specification bounds a tree's offset. Stages of an earlier call count
        # against it, and a tenth is kept in hand for the wires between the stages.
        set earlier [llength [lsearch -all -glob $stage_insts [$inst getName]_*skew_*]]
        set count [expr {min($count, int(0.9 * $::env(TOP_SKEW_LIMIT) / $stage_ns) - $earlier)}]
        set stage_names {}
        for {set index 0} {$index < $count} {incr index} {
            delay_pin [$inst findITerm CLK] [$inst getName]_${tag}$index
            lappend stage_names ${gate_name}_${tag}$index
        }
        if {$count > 0} {
            incr shifted
            incr stages $count
            utl::info FLW 938 [format "clock: %s later by %d stages, setup %.3f ns as endpoints, %.3f as start points" \
                [$inst getName] $count $capture $launch]
            puts $offsets [join [list $gate_name [join $stage_names " "] [format %.3f [expr {$count * $stage_ns}]]] "\t"]
        }
    }
    close $offsets
    utl::info FLW 939 "clock: $stages stages on $shifted gated trees for setup"
}
