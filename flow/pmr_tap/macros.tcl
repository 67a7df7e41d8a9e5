source [file dirname [info script]]/macro_plan.tcl

set core [[ord::get_db_block] getCoreArea]
set core [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
foreach entry [macro_plan $core] {
    lassign $entry inst orient x y
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}
