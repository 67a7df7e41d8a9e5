read_db $::env(TURN_FROM)
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist" && [$inst getOrient] eq "MX"} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setLocationOrient R0
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus LOCKED
        puts "turned [$inst getName] to R0"
    }
}
write_db $::env(TURN_TO)
