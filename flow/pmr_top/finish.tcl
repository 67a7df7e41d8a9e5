source [file join [file dirname [file normalize [info script]]] setup.tcl]
set out_dir $::env(TOP_FINAL_DIR)

# The stream is written from a DEF in this folder, next to the technology file whose
# LEF paths count from it.
read_db $::env(TOP_RESULT_DIR)/final.odb

# The tree's delay buffers carry the name of the net they drive, and a netlist cannot
# hold a cell and a wire of one name. Each such cell takes a suffix, and the database is
# written again with the new names before the views.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        $inst rename "[$inst getName]_cell"
        incr renamed
    }
}
utl::info FLW 970 "finish: $renamed cells renamed apart from their nets"
if {$renamed} {
    write_db $::env(TOP_RESULT_DIR)/final.odb
}
write_def $out_dir/final.def
write_verilog $out_dir/final.v
