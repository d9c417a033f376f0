# Pins by edge, from the data flow

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set side $die_side
set half [expr {[info exists notch_side] ? $notch_side : $side / 2.0}]

proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
}

proc macro_span {cell axis} {
  set low 1e9
  set high -1e9
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $cell} continue
    set box [$inst getBBox]
    if {$axis eq "x"} {
      set low [expr {min($low, [$box xMin])}]
      set high [expr {max($high, [$box xMax])}]
    } else {
      set low [expr {min($low, [$box yMin])}]
      set high [expr {max($high, [$box yMax])}]
    }
  }
  list [ord::dbu_to_microns $low] [ord::dbu_to_microns $high]
}

proc lane_ports {pattern width lanes} {
  set names {}
  foreach lane $lanes {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend names [string map [list * [expr {$lane * $width + $bit}]] $pattern]
    }
  }
  return $names
}

# North edge
# Slots 0 and 1 write the north-west banks and slots 2 and 3 the south-east ones, so their dispatch pins
# sit west and east of the inner corner. Store resolution and flush reach every entry and sit at the corner.
# The predictor columns block M1 to M4 along the west end of the edge.
set predictor_east [lindex [macro_span $predictor_cell x] 1]
set west_start [expr {ceil($predictor_east + 1)}]
set corner_west [expr {$half - 8}]
set corner_east [expr {$half + 8}]
set north_end [expr {$side - $pin_corner_avoid}]
set_io_pin_constraint -region top:$west_start-$corner_west \
  -pin_names [concat [lane_ports {dsp_data[*]} 64 {0 1}] {dsp_credit[0] dsp_credit[1]}]
set_io_pin_constraint -region top:$corner_west-$corner_east \
  -pin_names [concat [port_names st_resolved*] [port_names flush*]]
set_io_pin_constraint -region top:$corner_east-$north_end \
  -pin_names [concat [lane_ports {dsp_data[*]} 64 {2 3}] {dsp_credit[2] dsp_credit[3]}]

# East edge
# Issue and outcome pins stay clear of the payload column that is flush with the edge.
set payload_top [lindex [macro_span $payload_cell y] 1]
set east_start [expr {ceil($payload_top + 1)}]
set east_end [expr {$side - $pin_corner_avoid}]
set_io_pin_constraint -region right:$east_start-$east_end \
  -pin_names [concat [port_names iss_data*] [port_names oc_data*]]

# South edge of the east leg
set south_start [expr {$half + $pin_corner_avoid}]
set south_end [expr {$side - $pin_corner_avoid}]
set_io_pin_constraint -region bottom:$south_start-$south_end \
  -pin_names [concat [port_names s_axi_*] [port_names scan_*] {clk axi_clk rst_n axi_rst_n}]

# Notch edges
# Wakeup tags from the integer scheduler enter the north leg's south edge, and speculative tags and
# cancels leave from the east leg's west edge, each starting next to the inner corner. The notch is an
# obstruction on every routing layer, and a pin that touches it is a short to the router, so these pins
# stand a little inside the edge.
set tech [ord::get_db_tech]
proc notch_pins {names layer_name edge} {
  set layer [$::tech findLayer $layer_name]
  set width [ord::dbu_to_microns [$layer getWidth]]
  set length [expr {4 * $width}]
  set grid [$::block findTrackGrid $layer]
  if {$edge eq "south"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set step [expr {round($::notch_pin_pitch / [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]])}]
  set limit [expr {$::half - $::notch_corner_gap}]
  set slots {}
  foreach track $tracks {
    set at [ord::dbu_to_microns $track]
    if {$at < $limit} {
      lappend slots $at
    }
  }
  set slots [lsort -real -decreasing $slots]
  set index 0
  foreach name $names {
    set at [lindex $slots [expr {$index * $step}]]
    set depth [expr {$::half + $::notch_pin_inset + $length / 2}]
    if {$edge eq "south"} {
      place_pin -pin_name $name -layer $layer_name -location [list $at $depth] -pin_size [list $width $length]
    } else {
      place_pin -pin_name $name -layer $layer_name -location [list $depth $at] -pin_size [list $length $width]
    }
    incr index
  }
}
notch_pins [port_names alu_tag*] $pin_layer_ver south
notch_pins [concat [port_names spec_tag*] [port_names spec_cancel*]] $pin_layer_hor west

# Pins of a derivative
# A derivative drops into the released block's place in the floorplan, so it takes every signal pin's layer,
# size and place from the released block's pin stage instead of placing its pins for its own netlist.
proc template_pins {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> scale]} {
    error "pin template $path: no DEF units"
  }
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    error "pin template $path: no PINS section"
  }
  set placed {}
  set ::template_edges [dict create]
  foreach entry [lrange [split [string map [list "\n    - " \x01] $section] \x01] 1 end] {
    if {[string match {*+ SPECIAL*} $entry]} continue
    if {![regexp {^(\S+) } $entry -> name]
        || ![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x0 y0 x1 y1]
        || ![regexp {(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> x y orientation]} {
      error "pin template $path: cannot read [string range $entry 0 60]"
    }
    if {$orientation ne "N" || $x0 != -$x1 || $y0 != -$y1} {
      error "pin template $path: pin $name is not a centred shape in orientation N"
    }
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin template $path: pin $name is not a port of this block"
    }
    set at_x [expr {double($x) / $scale}]
    set at_y [expr {double($y) / $scale}]
    # A smaller box than the template's (pin_template_side) moves the north and east edges in by the cut. Their
    # pins keep their places along the edge, and so do the notch pins. South pins beyond the shorter edge's end
    # move west by the cut rounded up to whole tracks of their layer, which keeps their order as long as no pin
    # stands in that width before them.
    if {[info exists ::pin_template_side]} {
      set cut [expr {$::pin_template_side - $::die_side}]
      set end [expr {$::die_side - $::pin_corner_avoid}]
      if {$at_y > $::pin_template_side - 0.5} {
        set at_y [expr {$at_y - $cut}]
        dict lappend ::template_edges north [list $at_x $name]
      } elseif {$at_x > $::pin_template_side - 0.5} {
        set at_x [expr {$at_x - $cut}]
        dict lappend ::template_edges east [list $at_y $name]
      } elseif {$at_y < 0.5} {
        if {$at_x > $end} {
          set grid [$::block findTrackGrid [$::tech findLayer $layer]]
          set tracks [$grid getGridX]
          set pitch [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
          set at_x [expr {$at_x - ceil($cut / $pitch - 1e-6) * $pitch}]
        }
        dict lappend ::template_edges south [list $at_x $name [expr {double($x) / $scale}]]
      }
    }
    place_pin -pin_name $name -layer $layer -location [list $at_x $at_y] \
      -pin_size [list [expr {double($x1 - $x0) / $scale}] [expr {double($y1 - $y0) / $scale}]]
    lappend placed $name
  }
  # Moved pins keep their edge's order and the template's spacing, and stay within the edge
  if {[info exists ::pin_template_side]} {
    dict for {edge pins} $::template_edges {
      set pins [lsort -real -index 0 $pins]
      if {$edge eq "south"} {
        if {[lmap pin $pins { lindex $pin 1 }] ne [lmap pin [lsort -real -index 2 $pins] { lindex $pin 1 }]} {
          error "pin template $path: the south pins change their order when moved in"
        }
      }
      set previous ""
      foreach pin $pins {
        set at [lindex $pin 0]
        if {$at > $::die_side - $::pin_corner_avoid + 1e-6} {
          error "pin template $path: [lindex $pin 1] at $at um lies beyond the $edge edge"
        }
        if {$previous ne "" && $at - $previous < 0.096 - 1e-6} {
          error "pin template $path: [lindex $pin 1] stands [expr {$at - $previous}] um from its neighbour"
        }
        set previous $at
      }
      puts "pin template: [llength $pins] pins on the $edge edge"
    }
  }
  foreach bterm [$::block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} {
      error "pin template $path: port [$bterm getName] has no pin in the template"
    }
  }
  puts "pin template: [llength $placed] pins from $path"
}

if {[info exists pin_template]} {
  template_pins $pin_template
} else {
  place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -corner_avoidance $pin_corner_avoid
}

save_stage 3_pins
