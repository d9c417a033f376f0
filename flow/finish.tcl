# Fill, supplies, final views

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set fill_cells {}
foreach tag $vt_tags {
  foreach master $fill_masters {
    lappend fill_cells ${master}_ASAP7_75t_$tag
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 11_finish
write_def $run_dir/final.def
write_verilog $run_dir/final.v

# Extraction drops the router's patches, so the database and DEF are written first.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $run_dir/final.spef
read_spef $run_dir/final.spef
report_stage 11_finish
