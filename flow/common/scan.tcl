set ::scan_masters {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Swap every flop outside the given instance patterns for its scan twin, with the scan
# enable connected and the scan input left for stitching. scan_replace crashes on this
# kit once the power grid exists, and swapMaster refuses a master with more pins, so
# each flop is rebuilt in place under its own name.
proc scan_swap {enable_port keep_out} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [port_net $block $enable_port]
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![dict exists $::scan_masters $master_name]} {
            continue
        }
        set name [$inst getName]
        set excluded 0
        foreach pattern $keep_out {
            if {[string match $pattern $name]} {
                set excluded 1
            }
        }
        if {$excluded} {
            incr kept
            continue
        }
        set twin [odb::dbInst_create $block [$db findMaster [dict get $::scan_masters $master_name]] "${name}__scan"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            $iterm disconnect
            [$twin findITerm $pin] connect $net
        }
        odb::dbInst_destroy $inst
        $twin rename $name
        [$twin findITerm SCE] connect $enable
        incr swapped
    }
    utl::info FLW 901 "scan: $swapped flops swapped, $kept kept out of the chains"
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__q"]
        $iterm connect $net
    }
    return $net
}

# stitch by location into as many chains as scan inputs. Each chain takes two lanes of
# equal flop counts, the lower from east to west and the upper back, so that it starts
# and ends at the east edge, where the test pins are.
proc scan_stitch {scan_ins scan_outs} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        set iterm [$inst findITerm SCD]
        if {$iterm eq "NULL"} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    set chains [llength $scan_ins]
    set lanes [expr {2 * $chains}]
    set count [llength $flops]
    set by_height [lsort -integer -index 2 [lsort -integer -index 1 $flops]]

    for {set chain 0} {$chain < $chains} {incr chain} {
        set order {}
        foreach lane [list [expr {2 * $chain}] [expr {2 * $chain + 1}]] {
            set first [expr {$lane * $count / $lanes}]
            set last [expr {($lane + 1) * $count / $lanes - 1}]
            set members [lrange $by_height $first $last]
            if {$lane % 2 == 0} {
                set members [lsort -integer -decreasing -index 1 $members]
            } else {
                set members [lsort -integer -index 1 $members]
            }
            lappend order {*}$members
        }

        set previous [port_net $block [lindex $scan_ins $chain]]
        foreach entry $order {
            set inst [lindex $entry 0]
            [$inst findITerm SCD] connect $previous
            set previous [output_net $inst]
        }

        # the port was tied low in the RTL
        set port [$block findBTerm [lindex $scan_outs $chain]]
        set old [$port getNet]
        if {$old ne "NULL"} {
            $port disconnect
            foreach iterm [$old getITerms] {
                set driver [$iterm getInst]
                if {[[$driver getMaster] getName] in {sg13g2_tielo sg13g2_tiehi} && [llength [$old getITerms]] == 1} {
                    odb::dbInst_destroy $driver
                }
            }
            if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
                odb::dbNet_destroy $old
            }
        }
        # Port buffers went in before the chains, so each chain ends on a buffer of its
        # own, placed at the port.
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
        set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $port_net
        $port connect $port_net
        set pin_box [[lindex [$port getBPins] 0] getBBox]
        set die [$block getDieArea]
        set inset [ord::microns_to_dbu 20.0]
        set x [expr {min(max([$pin_box xMin], [$die xMin] + $inset), [$die xMax] - $inset)}]
        set y [expr {min(max([$pin_box yMin], [$die yMin] + $inset), [$die yMax] - $inset)}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        utl::info FLW 902 "scan: chain $chain from [lindex $scan_ins $chain] to [lindex $scan_outs $chain], [llength $order] flops"
    }
}
