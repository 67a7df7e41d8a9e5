set platform $::env(TOP_PLATFORM)

# timing views
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# Without the partition's Liberty it is a black box, and paths into it are untimed.
foreach corner {slow fast} {
    set name TAP_LIB_[string toupper $corner]
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        read_liberty -corner $corner $::env($name)
    }
}

proc um {value} {
    return [ord::microns_to_dbu $value]
}

proc to_um {value} {
    return [ord::dbu_to_microns $value]
}

proc by_name {a b} {
    return [string compare [$a getName] [$b getName]]
}

proc partitions {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return [lsort -command by_name $found]
}

proc own_cells {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isCore]} {
            lappend found $inst
        }
    }
    return $found
}

proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    }
    return $area
}
