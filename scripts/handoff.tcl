# Hand-off views of one routed database: a corner's timing model and parasitics, a mode's constraints, or the
# abstract and netlist

source $::env(FLOW_SETTINGS)
# A derivative block's own settings, read after the common ones as in the flow
if {[info exists ::env(FLOW_EXTRA_SETTINGS)] && $::env(FLOW_EXTRA_SETTINGS) ne ""} {
  source $::env(FLOW_EXTRA_SETTINGS)
}
set step $::env(HANDOFF_STEP)
set out $::env(HANDOFF_DIR)
if {$step ni {model constraints abstract}} {
  error "unknown step $step, not model, constraints or abstract"
}
file mkdir $out

# Sign-off also times the typical corner, which the layout never loads
set view_corners [dict merge $corners {typical TT}]
set corner slow
if {$step eq "model"} {
  set corner $::env(HANDOFF_CORNER)
}
if {![dict exists $view_corners $corner]} {
  error "unknown corner $corner, not one of [dict keys $view_corners]"
}

# Kit and layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(HANDOFF_DB)

# Abstract and netlist
# The writer blocks every layer in use over the whole bounding square. The notch belongs to the neighbour that
# sits in it and reaches the notch pins from there, so the notch is cut out of every blockage.
if {$step eq "abstract"} {
  write_verilog $out/liq.v
  write_abstract_lef -bloat_occupied_layers $out/liq_square.lef

  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set outline [lmap point [[$block getDieAreaPolygon] getPoints] { lmap value $point { expr {double($value) / $scale} } }]
  set xs [lsort -real -unique [lmap point $outline { lindex $point 0 }]]
  set ys [lsort -real -unique [lmap point $outline { lindex $point 1 }]]

  # Grid cells of the bounding square that lie outside the outline
  set outside {}
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
      set cx [expr {($x0 + $x1) / 2}]
      set cy [expr {($y0 + $y1) / 2}]
      set inside 0
      foreach start $outline end [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
        lassign $start ax ay
        lassign $end bx by
        if {$ax == $bx && $ax > $cx && min($ay, $by) < $cy && $cy < max($ay, $by)} {
          set inside [expr {!$inside}]
        }
      }
      if {!$inside} {
        lappend outside [list $x0 $y0 $x1 $y1]
      }
    }
  }

  # Notch pin access
  # The notch pins stand inside the notch edges, so a blockage over the whole L hides them from the top's router.
  # On each notch pin's layer, a channel from the edge to the pin, one spacing wider than the pin on its three
  # inner sides, is left open. The router takes a plain blockage for wide metal, which asks three times the
  # spacing, so the channel's walls, as thick as that spacing, are blockage of the layer's least width. The
  # database is searched to show that only the pin's own net has metal in the channel, along the pin's track,
  # and that no wide metal stands in the walls.
  set corner_x [lindex $xs 1]
  set corner_y [lindex $ys 1]

  # Outline edge nearest to a point, as its two ends
  proc nearest_edge {x y} {
    set best {}
    set best_distance Inf
    foreach start $::outline end [concat [lrange $::outline 1 end] [lrange $::outline 0 0]] {
      lassign $start ax ay
      lassign $end bx by
      set nx [expr {min(max($x, min($ax, $bx)), max($ax, $bx))}]
      set ny [expr {min(max($y, min($ay, $by)), max($ay, $by))}]
      set distance [expr {hypot($x - $nx, $y - $ny)}]
      if {$distance < $best_distance} {
        set best [list $start $end]
        set best_distance $distance
      }
    }
    return $best
  }

  # A rectangle less the given rectangles, as rectangles
  proc cut_rectangles {pieces cuts} {
    foreach cut $cuts {
      lassign $cut cx0 cy0 cx1 cy1
      set kept {}
      foreach piece $pieces {
        lassign $piece px0 py0 px1 py1
        if {$px1 <= $cx0 || $cx1 <= $px0 || $py1 <= $cy0 || $cy1 <= $py0} {
          lappend kept $piece
          continue
        }
        set mx0 [expr {max($px0, $cx0)}]
        set mx1 [expr {min($px1, $cx1)}]
        if {$px0 < $cx0} { lappend kept [list $px0 $py0 $cx0 $py1] }
        if {$cx1 < $px1} { lappend kept [list $cx1 $py0 $px1 $py1] }
        if {$py0 < $cy0} { lappend kept [list $mx0 $py0 $mx1 $cy0] }
        if {$cy1 < $py1} { lappend kept [list $mx0 $cy1 $mx1 $py1] }
      }
      set pieces $kept
    }
    return $pieces
  }

  # Channels and walls
  # Each entry of channel_boxes holds the layer, the pin's net, the channel, the walls' outer box and the pin's
  # track, as boxes in um.
  set channel_boxes {}
  set wall_cuts [dict create]
  set walls [dict create]
  set least_width [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [[$bterm getNet] getName]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x0 [expr {double([$box xMin]) / $scale}]
        set y0 [expr {double([$box yMin]) / $scale}]
        set x1 [expr {double([$box xMax]) / $scale}]
        set y1 [expr {double([$box yMax]) / $scale}]
        set edge [nearest_edge [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        if {[list $corner_x $corner_y] ni $edge} {
          continue
        }
        set layer [$box getTechLayer]
        set layer_name [$layer getName]
        set spacing [expr {double([$layer getSpacing]) / $scale}]
        set wide [expr {double([$layer getSpacing [[$block getDieArea] dx] 0]) / $scale}]
        dict set least_width $layer_name [expr {double([$layer getWidth]) / $scale}]
        if {[lindex $edge 0 1] == [lindex $edge 1 1]} {
          set channel [list [expr {$x0 - $spacing}] $corner_y [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
          lassign $channel cx0 cy0 cx1 cy1
          set outer [list [expr {$cx0 - $wide}] $cy0 [expr {$cx1 + $wide}] [expr {$cy1 + $wide}]]
          set track [list $x0 $cy0 $x1 $cy1]
        } else {
          set channel [list $corner_x [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
          lassign $channel cx0 cy0 cx1 cy1
          set outer [list $cx0 [expr {$cy0 - $wide}] [expr {$cx1 + $wide}] [expr {$cy1 + $wide}]]
          set track [list $cx0 $y0 $cx1 $y1]
        }
        dict lappend wall_cuts $layer_name $outer
        foreach piece [cut_rectangles [list $outer] [list $channel]] {
          dict lappend walls $layer_name $piece
        }
        lappend channel_boxes [list $layer_name $name $channel $outer $track]
      }
    }
  }
  puts "abstract: [llength $channel_boxes] notch pin channels"
  if {![llength $channel_boxes]} {
    error "abstract: no pin stands on a notch edge"
  }
  set reach [list [tcl::mathfunc::min {*}[lmap channel $channel_boxes { lindex $channel 3 0 }]] \
    [tcl::mathfunc::min {*}[lmap channel $channel_boxes { lindex $channel 3 1 }]] \
    [tcl::mathfunc::max {*}[lmap channel $channel_boxes { lindex $channel 3 2 }]] \
    [tcl::mathfunc::max {*}[lmap channel $channel_boxes { lindex $channel 3 3 }]]]

  # Metal at the channels, from the routed wires, the supply wires and the cells
  # Shapes that only touch do not overlap, within the database's rounding.
  proc overlaps {box x0 y0 x1 y1} {
    lassign $box bx0 by0 bx1 by1
    expr {$x0 < $bx1 - 1e-6 && $bx0 < $x1 - 1e-6 && $y0 < $by1 - 1e-6 && $by0 < $y1 - 1e-6}
  }
  proc inside {box x0 y0 x1 y1} {
    lassign $box bx0 by0 bx1 by1
    expr {$x0 >= $bx0 - 1e-6 && $y0 >= $by0 - 1e-6 && $x1 <= $bx1 + 1e-6 && $y1 <= $by1 + 1e-6}
  }
  proc channel_metal {net_name layer_name x0 y0 x1 y1} {
    set x0 [expr {double($x0) / $::scale}]
    set y0 [expr {double($y0) / $::scale}]
    set x1 [expr {double($x1) / $::scale}]
    set y1 [expr {double($y1) / $::scale}]
    if {![overlaps $::reach $x0 $y0 $x1 $y1]} {
      return
    }
    set where "$net_name on $layer_name at [format {%.3f %.3f %.3f %.3f} $x0 $y0 $x1 $y1]"
    foreach entry $::channel_boxes {
      lassign $entry channel_layer pin_net channel outer track
      if {$channel_layer ne $layer_name || ![overlaps $outer $x0 $y0 $x1 $y1]} {
        continue
      }
      if {$pin_net eq $net_name} {
        lassign $channel cx0 cy0 cx1 cy1
        set piece [list [expr {max($x0, $cx0)}] [expr {max($y0, $cy0)}] [expr {min($x1, $cx1)}] [expr {min($y1, $cy1)}]]
        if {[overlaps $channel $x0 $y0 $x1 $y1] && ![inside $track {*}$piece]} {
          lappend ::channel_faults "$where, off the track of its pin in its channel"
        }
      } elseif {[overlaps $channel $x0 $y0 $x1 $y1]} {
        lappend ::channel_faults "$where, in the channel of $pin_net"
      } elseif {min($x1 - $x0, $y1 - $y0) > [dict get $::least_width $layer_name] + 1e-6} {
        lappend ::channel_faults "$where, wide metal in the walls of the channel of $pin_net"
      }
    }
  }
  proc via_metal {net_name via via_x via_y} {
    foreach box [$via getBoxes] {
      channel_metal $net_name [[$box getTechLayer] getName] [expr {[$box xMin] + $via_x}] \
        [expr {[$box yMin] + $via_y}] [expr {[$box xMax] + $via_x}] [expr {[$box yMax] + $via_y}]
    }
  }
  set channel_faults {}
  set iterator [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  foreach net [$block getNets] {
    set net_name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          via_metal $net_name $via {*}[$shape getViaXY]
        } else {
          set box [$shape getBox]
          channel_metal $net_name [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          via_metal $net_name $via {*}[$box getViaXY]
        } else {
          channel_metal $net_name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set box [lmap value [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]] {
      expr {double($value) / $scale}
    }]
    foreach entry $channel_boxes {
      if {[overlaps [lindex $entry 3] {*}$box]} {
        lappend channel_faults "cell [$inst getName] at the channel of [lindex $entry 1]"
      }
    }
  }
  if {[llength $channel_faults]} {
    error "abstract: [llength $channel_faults] shapes at the notch pin channels: [lrange $channel_faults 0 9]"
  }

  # Walls of a layer's channels, written after the layer's other blockages
  proc write_walls {target indent layer_name} {
    if {![dict exists $::walls $layer_name]} {
      return
    }
    puts $target "${indent}LAYER $layer_name DESIGNRULEWIDTH [dict get $::least_width $layer_name] ;"
    foreach piece [dict get $::walls $layer_name] {
      set values [lmap value $piece { regsub {\.?0+$} [format %.3f $value] {} }]
      puts $target "${indent} RECT  [join $values] ;"
    }
    dict unset ::walls $layer_name
  }

  set source [open $out/liq_square.lef]
  set lines [split [read $source] \n]
  close $source
  set target [open $out/liq.lef w]
  set in_obstruction 0
  set layer ""
  set layer_indent ""
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      write_walls $target $layer_indent $layer
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^(\s*)LAYER\s+(\S+)} $line -> indent name]} {
      write_walls $target $layer_indent $layer
      set layer $name
      set layer_indent $indent
    } elseif {$in_obstruction && [regexp {^\s*POLYGON} $line]} {
      error "abstract: a polygon blockage, which the notch cut does not handle"
    } elseif {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      set cuts $outside
      if {[dict exists $wall_cuts $layer]} {
        lappend cuts {*}[dict get $wall_cuts $layer]
      }
      foreach piece [cut_rectangles [list [list $x0 $y0 $x1 $y1]] $cuts] {
        set values [lmap value $piece { regsub {\.?0+$} [format %.3f $value] {} }]
        puts $target "${indent}RECT  [join $values] ;"
      }
      continue
    }
    puts $target $line
  }
  close $target
  if {[dict size $walls]} {
    error "abstract: no blockage on [dict keys $walls], where notch pins stand"
  }
  file delete $out/liq_square.lef
  exit
}

# Parasitics
# Every corner takes the kit's one set of extraction rules.
foreach lib [concat [corner_libs [dict get $view_corners $corner]] $macro_libs] {
  read_liberty $lib
}
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
define_process_corner -ext_model_index 0 X
if {$step eq "model" && [info exists ::env(HANDOFF_PARASITICS)]} {
  # The sign-off's own extraction of this corner, so that the views carry the timing that was signed off
  file copy -force $::env(HANDOFF_PARASITICS) $out/liq_$corner.spef
  read_spef $out/liq_$corner.spef
} elseif {$step eq "model"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/liq_$corner.spef
  read_spef $out/liq_$corner.spef
} else {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}

# Constraints
# The port budgets take their reference register from the routed tree, so the SDC is read after the wires.
set ::clock_tree_built 1
set ::LIQ_MODE func
if {$step eq "constraints"} {
  set ::LIQ_MODE $::env(HANDOFF_MODE)
}
set ::LIQ_MODEL_VIEW [expr {$step eq "model"}]
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

if {$step eq "constraints"} {
  write_sdc $out/liq_$::LIQ_MODE.sdc
  exit
}

# Timing model of the corner
# The loads of the SDC count only once the parasitics are read after them.
read_spef $out/liq_$corner.spef
write_timing_model -library_name liq_$corner $out/liq_$corner.lib

# Mean clock arrival at the registers, from which the port budgets count
set arrivals [open $out/liq_${corner}_clocks.txt w]
foreach clock [all_clocks] {
  puts $arrivals "[get_name $clock] [format %.2f [mean_clock_arrival [get_name $clock]]]"
}
close $arrivals
