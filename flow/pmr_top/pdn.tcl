# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top's grid is on TopMetal2 across the die. TopMetal1 straps over the top's own
# rows join the Metal1 rails to it, since both run horizontally. They must not cross a
# partition's own TopMetal1 grid, so pdngen sees each partition as an obstruction there
# while it draws.
set held {}
foreach tap $taps {
    set box [$tap getBBox]
    lappend held [odb::dbObstruction_create $block [$tech findLayer TopMetal1] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid top -layer TopMetal2 -width $::env(TOP_GRID_WIDTH) -pitch $::env(TOP_GRID_PITCH) -offset 13.6
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# partitions, joined at their TopMetal1 pins
define_pdn_grid -name partitions -macro -cells [$tap_master getName] -grid_over_pg_pins
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen
foreach obstruction $held {
    odb::dbObstruction_destroy $obstruction
}
