# Hand-off views of one routed database: a corner's timing model and parasitics, a mode's constraints, or the
# abstract and netlist

source $::env(FLOW_SETTINGS)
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

  set source [open $out/liq_square.lef]
  set lines [split [read $source] \n]
  close $source
  set target [open $out/liq.lef w]
  set in_obstruction 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^\s*POLYGON} $line]} {
      error "abstract: a polygon blockage, which the notch cut does not handle"
    } elseif {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      set pieces [list [list $x0 $y0 $x1 $y1]]
      foreach notch $outside {
        lassign $notch nx0 ny0 nx1 ny1
        set kept {}
        foreach piece $pieces {
          lassign $piece px0 py0 px1 py1
          if {$px1 <= $nx0 || $nx1 <= $px0 || $py1 <= $ny0 || $ny1 <= $py0} {
            lappend kept $piece
            continue
          }
          set mx0 [expr {max($px0, $nx0)}]
          set mx1 [expr {min($px1, $nx1)}]
          if {$px0 < $nx0} { lappend kept [list $px0 $py0 $nx0 $py1] }
          if {$nx1 < $px1} { lappend kept [list $nx1 $py0 $px1 $py1] }
          if {$py0 < $ny0} { lappend kept [list $mx0 $py0 $mx1 $ny0] }
          if {$ny1 < $py1} { lappend kept [list $mx0 $ny1 $mx1 $py1] }
        }
        set pieces $kept
      }
      foreach piece $pieces {
        set values [lmap value $piece { regsub {\.?0+$} [format %.3f $value] {} }]
        puts $target "${indent}RECT  [join $values] ;"
      }
      continue
    }
    puts $target $line
  }
  close $target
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
