# Counts the mapped cells of the current design by kind on a flattened copy, and writes
# one "kind count area" line a kind. The kinds other than logic are a dict of master
# glob patterns. Instances without a Liberty area (macros, black boxes) count apart.
proc count_cells {top kind_patterns report} {
    design -push-copy
    flatten

    set kinds [concat logic [dict keys $kind_patterns] black_box]
    foreach kind $kinds {
        set count($kind) 0
        set area($kind) 0.0
    }
    set boxes {}

    foreach master [tee -q -s result.string select -list-mod =*] {
        set used [string trim [tee -q -s result.string select -list =$top/t:$master]]
        if {$used eq ""} {
            continue
        }
        set number [llength [split $used "\n"]]
        if {![rtlil::has_attr -mod $master area]} {
            incr count(black_box) $number
            lappend boxes [format "%-10s %8d %s" box $number $master]
            continue
        }
        set kind logic
        dict for {name patterns} $kind_patterns {
            foreach pattern $patterns {
                if {[string match $pattern $master]} {
                    set kind $name
                }
            }
        }
        incr count($kind) $number
        set area($kind) [expr {$area($kind) + $number * [rtlil::get_attr -mod -string $master area]}]
    }
    design -pop

    set out [open $report w]
    foreach kind $kinds {
        puts $out [format "%-10s %8d %12.1f" $kind $count($kind) $area($kind)]
    }
    foreach box [lsort $boxes] {
        puts $out $box
    }
    close $out
    return [list [array get count] [array get area]]
}
