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
check_antennas -report_file $report_dir/12_antennas.rpt

save_stage 12_finish
write_def $run_dir/final.def
write_verilog $run_dir/final.v

# Extraction refuses a route that still has shorts. Sign-off extracts its own parasitics, so a dirty route ends
# here without a SPEF, and the final report falls back on placement estimates.
file delete -force $run_dir/final.spef
define_process_corner -ext_model_index 0 X
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
  puts "no parasitics extracted: $message"
  estimate_parasitics -placement
} else {
  write_spef $run_dir/final.spef
  read_spef $run_dir/final.spef
}
report_stage 12_finish
