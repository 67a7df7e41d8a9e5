source [file join [file dirname [file normalize [info script]]] setup.tcl]
set out_dir $::env(TOP_FINAL_DIR)

# The stream is written from a DEF in this folder, next to the technology file whose
# LEF paths count from it.
read_db $::env(TOP_RESULT_DIR)/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
