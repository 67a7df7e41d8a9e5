read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set name [$block getName]
set out_dir $::env(VIEWS_DIR)
file mkdir $out_dir

# netlist without fill, decap and other cells that carry no signal
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out_dir/$name.v

# parasitics
if {$::env(VIEWS_PARASITICS) eq "estimate"} {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file $out_dir/$name.raw.spef
} else {
    # The flow's set_layer_rc leaves a tenth of the kit's via resistance in the
    # database, so every cut layer takes its value from the technology LEF again.
    set lef [open $::env(VIEWS_TECH_LEF)]
    set layer ""
    foreach line [split [read $lef] "\n"] {
        set line [regsub {#.*} $line ""]
        if {[regexp {^\s*LAYER\s+(\w+)} $line -> layer]} {
            set cut 0
        } elseif {$layer ne "" && [regexp {^\s*END\s+(\w+)} $line -> ended] && $ended eq $layer} {
            set layer ""
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\M} $line]} {
            set cut 1
        } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([\d.eE+-]+)} $line -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
            puts "views: $layer $ohms ohm a cut"
        }
    }
    close $lef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(VIEWS_RULES)
    write_spef $out_dir/$name.raw.spef
}
