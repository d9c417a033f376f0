# Late change: limits and timing repaired on the routed database with extracted wires
#
# Routed nets of the change came out longer than the global routes that placement repaired them on, and some
# broke the slew limit, also on frozen nets whose drivers now see a slower input. Every frozen cell stays as it
# is and where it is; repair may add buffers on any net that breaks a limit or a timing check, route late nets
# again, and change the cells that the change added.
#
# The views are held to every input's budget with the budget's driver in front of the port (the drop-in check).
# The route of the whole block lengthened frozen outcome nets that met their budgets by little (oc_data[56] to
# pick row 47's issued bit: 83 um of wire became 155 um, around the crowded inner corner), and the views broke
# the budget by 14.6 ps where the constraints, without the driver, kept 3.5 ps. The repair therefore holds every
# input to its budget plus eco_input_allowance ps, which covers that driver; later stages, sign-off and the
# views keep the plain budgets.
set eco_input_allowance 25
set ::LIQ_INPUT_ALLOWANCE $eco_input_allowance

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

proc is_fill {inst} {
  expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}

# The change list of placement names the added cells; every other cell is frozen.
set added [dict create]
set removed [dict create]
set file [open $report_dir/eco_changes.txt]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] kind name
  dict set $kind $name 1
}
close $file

set placed [dict create]
set held_cells {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  set name [$inst getName]
  dict set placed $name [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $added $name]} {
    lappend held_cells $name
  }
}
set held_status [dict create]
foreach name $held_cells {
  set inst [$block findInst $name]
  dict set held_status $name [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus LOCKED
  }
}
set_dont_touch [get_cells $held_cells]
puts "held: [llength $held_cells] cells"

define_process_corner -ext_model_index 0 X
set eco_extract_rules $platform_dir/rcx_patterns.rules
puts "eco repair: inputs held to their budgets plus $eco_input_allowance ps"
stage_hook eco_repair

# A round that the repair kept may leave a router marker that the mending does not clear (one on the repaired
# change's layout): the router then runs once more over the routed block, which keeps every wire it can.
if {[info exists ::eco_markers_left] && $::eco_markers_left > 0} {
  set bottom [lindex [split $signal_layers -] 0]
  set top [lindex [split $signal_layers -] 1]
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -droute_end_iter $route_iterations \
    -output_drc $report_dir/eco_repair_drc.rpt
  stage_hook eco_repair_route
}

unset_dont_touch [get_cells $held_cells]
dict for {name status} $held_status {
  [$block findInst $name] setPlacementStatus $status
}

# Changed cells against the frozen database, fill aside, after this repair
set eco_instance_budget 1000
set counts [dict create added 0 removed [dict size $removed] resized 0 moved 0]
set changes {}
foreach name [dict keys $removed] {
  lappend changes [list removed $name]
}
set present [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  set name [$inst getName]
  dict set present $name 1
  set master [[$inst getMaster] getName]
  if {[dict exists $added $name] || ![dict exists $placed $name]} {
    dict incr counts added
    lappend changes [list added $name $master]
    continue
  }
  lassign [dict get $placed $name] old_master location
  if {$old_master ne $master} {
    dict incr counts resized
    lappend changes [list resized $name "$old_master $master"]
  }
  if {$location ne [$inst getLocation]} {
    dict incr counts moved
    lappend changes [list moved $name $master]
  }
}
dict for {name record} $placed {
  if {![dict exists $present $name] && ![dict exists $added $name]} {
    dict incr counts removed
    lappend changes [list removed $name [lindex $record 0]]
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set file [open $report_dir/eco_changes_routed.txt w]
puts $file "changed instances: $total of at most $eco_instance_budget ([join [lmap {kind count} $counts {list $kind $count}] {, }])"
foreach change [lsort -index 1 $changes] {
  puts $file [join $change \t]
}
close $file
puts "changed instances after routed repair: $total ($counts)"
if {$total > $eco_instance_budget} {
  error "the change touches $total instances, more than $eco_instance_budget"
}

save_stage eco_repair
