# Libraries, design and constraints for one stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
# A derivative block's own settings, read after the common ones, so that they change only what they name
if {[info exists ::env(FLOW_EXTRA_SETTINGS)] && $::env(FLOW_EXTRA_SETTINGS) ne ""} {
  source $::env(FLOW_EXTRA_SETTINGS)
}
set run_dir $::env(FLOW_RUN_DIR)
set report_dir $run_dir/reports
file mkdir $report_dir

# Technology and cells
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

define_corners {*}[dict keys $corners]
dict for {corner tag} $corners {
  foreach lib [concat [corner_libs $tag] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}

# Design
if {[info exists ::env(FLOW_DB_IN)]} {
  read_db $::env(FLOW_DB_IN)
} else {
  read_verilog $::env(FLOW_NETLIST)
  link_design liq
}

# Constraints
# The clock is ideal until the tree exists; the SDC times ports against the mean arrival after that.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
# The functional mode leaves scan enable free, so repair also sees the shift paths.
set ::LIQ_MODE func
# A block may hold its inputs to their budgets plus input_allowance ps in every stage. The routed repair sets its
# own allowance before this file is read, and keeps it.
if {[info exists ::input_allowance] && ![info exists ::LIQ_INPUT_ALLOWANCE]} {
  set ::LIQ_INPUT_ALLOWANCE $::input_allowance
}
read_sdc $::env(FLOW_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Wire parasitics
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

set_dont_use $dont_use
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
set_thread_count $::env(FLOW_THREADS)

# Tool hooks
# A stage may hand over to the tool's own commands at one point. The make include of the tools names the
# folder of the hooks, one file per stage script.
proc stage_hook {stage} {
  if {![info exists ::env(FLOW_HOOKS)]} return
  set file [file join $::env(FLOW_HOOKS) $stage.tcl]
  if {[file exists $file]} {
    uplevel #0 [list source $file]
  }
}

# Stage output
# Cells added by a stage (scan twins, buffers, tree) join the supplies before the stage is saved.
proc save_stage {name} {
  if {[llength [[ord::get_db_block] getGlobalConnects]] > 0} {
    global_connect
  }
  write_db $::run_dir/$name.odb
  write_def $::run_dir/$name.def
  write_verilog $::run_dir/$name.v
}

proc report_stage {name} {
  set file $::report_dir/$name.rpt
  report_worst_slack -max -digits 3 > $file
  report_tns -digits 3 >> $file
  report_worst_slack -min -digits 3 >> $file
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area >> $file
}
