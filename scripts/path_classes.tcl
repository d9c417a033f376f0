# Worst setup path of each class at the slow corner, and the failing endpoints of each unit

source $::env(FLOW_SETTINGS)
if {[info exists ::env(FLOW_EXTRA_SETTINGS)] && $::env(FLOW_EXTRA_SETTINGS) ne ""} {
  source $::env(FLOW_EXTRA_SETTINGS)
}
set report_path $::env(CLASS_REPORT)
set parasitics $::env(CLASS_PARASITICS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libs SS] $macro_libs] {
  read_liberty $lib
}
read_db $::env(CLASS_DB)
set ::clock_tree_built 1
set ::LIQ_MODE func
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_wire_rc -clock -layer $cts_wire_layer

if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "global_route"} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  read_spef $parasitics
}

set out [open $report_path w]
puts $out "parasitics: $parasitics"
close $out
report_worst_slack -max -digits 1 >> $report_path
report_tns -digits 0 >> $report_path
report_worst_slack -min -digits 1 >> $report_path

proc append_line {text} {
  set handle [open $::report_path a]
  puts $handle $text
  close $handle
}

# Classes by where the path starts or ends
set classes {
  alu_tag         {-from {alu_tag*}}
  spec_out        {-to {spec_tag* spec_cancel*}}
  flush_store     {-from {flush* st_resolved*}}
  oc_data         {-from {oc_data*}}
  dsp_data        {-from {dsp_data*}}
  dsp_credit      {-to {dsp_credit*}}
  iss_data        {-to {iss_data*}}
  rst_n           {-from {rst_n}}
  axi_rst_n       {-from {axi_rst_n}}
  s_axi_in        {-from {s_axi_*}}
  s_axi_out       {-to {s_axi_*}}
}
foreach {name selector} $classes {
  lassign $selector direction patterns
  set ports [get_ports -quiet $patterns]
  if {[llength $ports] == 0} {
    error "class $name: no port matches $patterns"
  }
  append_line "\n=== class $name"
  report_checks -path_delay max $direction $ports -digits 1 -fields {fanout cap} -format full >> $report_path
}

# Crossings between the two clocks, and axi_clk's own paths
foreach {name launch capture} {crossing_clk_to_axi clk axi_clk crossing_axi_to_clk axi_clk clk axi_clk axi_clk axi_clk} {
  append_line "\n=== class $name"
  report_checks -path_delay max -from [get_clocks $launch] -to [get_clocks $capture] -digits 1 -fields {fanout cap} \
    -format full >> $report_path
}

# Register-to-register classes by the endpoint's unit
set units {
  counters  {u_regs.*count*}
  picker    {u_picker.*}
  banks     {bank*}
  issue     {u_issue.*}
  dispatch  {u_dispatch.*}
  predictor {u_predictor.*}
  regs      {u_regs.*}
}
foreach {name pattern} $units {
  set pins [get_pins -quiet -hierarchical -filter "direction == input" $pattern/D]
  if {[llength $pins] == 0} {
    append_line "\n=== unit $name: no register matches $pattern"
    continue
  }
  append_line "\n=== unit $name ([llength $pins] registers)"
  report_checks -path_delay max -from [all_registers -clock_pins] -to $pins -digits 1 -fields {fanout cap} -format full >> $report_path
}

# Failing endpoints, for counting by unit outside
append_line "\n=== failing endpoints"
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end -digits 1 >> $report_path
