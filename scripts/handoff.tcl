# Hand-off views of the final layout: a timing model and parasitics for one corner, or the other views

source $::env(FLOW_SETTINGS)
set corner $::env(HANDOFF_CORNER)
set step $::env(HANDOFF_STEP)
set out $::env(HANDOFF_DIR)
if {![dict exists $corners $corner]} {
  error "unknown corner $corner, not one of [dict keys $corners]"
}
if {$step ni {model views}} {
  error "unknown step $step, not model or views"
}
file mkdir $out

# Kit, layout and functional constraints
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libs [dict get $corners $corner]] $macro_libs] {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1
set ::LIQ_MODE func
set ::LIQ_MODEL_VIEW [expr {$step eq "model"}]
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# Views that do not depend on the corner, with the constraints as the block is signed off; or the parasitics
# and the timing model of one corner
if {$step eq "views"} {
  write_abstract_lef $out/liq.lef
  write_verilog $out/liq.v
  write_sdc $out/liq.sdc
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/liq_$corner.spef
  read_spef $out/liq_$corner.spef
  write_timing_model -library_name liq_$corner $out/liq_$corner.lib
}
