# Late change: the changed netlist brought into the frozen routed database
#
# Only the logic that the change needs comes in: registers and ports pair by name, and the layout tool keeps
# every cell and wire that still serves. New cells are legalized next to their loads while every frozen cell is
# locked, and repair may change only new cells and the nets that the change touched. The count of changed cells
# is held to the change's budget before any routing.

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

proc is_fill {inst} {
  expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}

# Frozen cells and nets
set frozen [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  dict set frozen [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}
set frozen_nets [dict create]
foreach net [$block getNets] {
  dict set frozen_nets [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

# Fill goes before the new cells are placed, and comes back after routing.
remove_fillers

stage_hook eco_place

# New loads on an input port go behind the port's buffer, as every frozen load does, so that the port keeps one
# known pin and the outside driver sees no more load.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set port_buffer ""
  set new_loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $frozen [$inst getName]]} {
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set port_buffer $inst
      }
    } else {
      lappend new_loads $iterm
    }
  }
  if {$port_buffer eq "" || [llength $new_loads] == 0} continue
  set buffered [[$port_buffer findITerm Y] getNet]
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  puts "[llength $new_loads] new loads of [$bterm getName] moved behind [$port_buffer getName]"
}

# Frozen cells stay as they are, and so do the nets whose pins are the same. A new cell may take the name of a
# removed one, so a cell is held only where its master and place are the frozen ones.
set held_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $frozen $name]} continue
  lassign [dict get $frozen $name] master location orient
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} continue
  if {[$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus LOCKED
  }
  lappend held_cells $name
}
set held_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $frozen_nets $name]} continue
  if {[dict get $frozen_nets $name] eq [lsort [lmap iterm [$net getITerms] { $iterm getName }]]} {
    lappend held_nets $name
  }
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
puts "held: [llength $held_cells] cells, [llength $held_nets] nets"

# The new cells only are placed again, timing-driven, among the locked frozen ones. The placer's own trial
# buffers are not kept, so that repair below adds only what the routes need.
global_placement -incremental -timing_driven -density $place_density -keep_resize_below_overflow 0
detailed_placement

# Repair on global routes, as in the frozen flow
foreach {layer adjustment} $route_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

unset_dont_touch [get_cells $held_cells]
unset_dont_touch [get_nets $held_nets]
foreach name $held_cells {
  set inst [$block findInst $name]
  $inst setPlacementStatus [lindex [dict get $frozen $name] 3]
}

# Changed cells against the frozen database, fill aside
set eco_instance_budget 1000
set changes {}
set counts [dict create added 0 removed 0 resized 0 moved 0]
set present [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set present $name 1
  if {![dict exists $frozen $name]} {
    dict incr counts added
    lappend changes [list added $name $master]
    continue
  }
  lassign [dict get $frozen $name] old_master location orient
  if {$old_master ne $master} {
    dict incr counts resized
    lappend changes [list resized $name "$old_master $master"]
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    dict incr counts moved
    lappend changes [list moved $name $master]
  }
}
dict for {name record} $frozen {
  if {![dict exists $present $name]} {
    dict incr counts removed
    lappend changes [list removed $name [lindex $record 0]]
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set file [open $report_dir/eco_changes.txt w]
puts $file "changed instances: $total of at most $eco_instance_budget ([join [lmap {kind count} $counts {list $kind $count}] {, }])"
foreach change [lsort -index 1 $changes] {
  puts $file [join $change \t]
}
close $file
puts "changed instances: $total ($counts)"
if {$total > $eco_instance_budget} {
  error "the change touches $total instances, more than $eco_instance_budget"
}

save_stage eco_place
estimate_parasitics -global_routing
report_stage eco_place
