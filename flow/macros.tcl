# Predictor and payload macros, halos and taps

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set half [expr {[info exists notch_side] ? $notch_side : $die_side / 2.0}]
set core_west $core_margin
set core_east [expr {$die_side - $core_margin}]
set core_north [expr {$die_side - $core_margin}]

proc snap {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc instances_of {cell} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $cell} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $found
}

# Net behind buffers and inverters, so that copies of one signal count as one
proc source_net {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} break
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} break
    set net NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $net
}

proc pin_key {inst pin} {
  set net [source_net [[$inst findITerm $pin] getNet]]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is unconnected"
  }
  $net getName
}

# Macros that share a pin's signal form one group; groups are ordered by their first instance name.
# The first pin that splits the macros into four groups of four is taken, since a pin may be tied off.
proc group_by_pin {insts pins} {
  foreach pin $pins {
    set groups [dict create]
    foreach inst $insts {
      dict lappend groups [pin_key $inst $pin] $inst
    }
    if {[lsort -unique [lmap members [dict values $groups] { llength $members }]] eq "4"} break
  }
  set ordered [lsort -dictionary -index 0 [lmap members [dict values $groups] {
    list [[lindex $members 0] getName] $members
  }]]
  lmap entry $ordered { lindex $entry 1 }
}

proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Predictor
# Two columns in the north-west corner, flush with the north and west edges, with their pins facing each
# other across a channel wide enough for tapped rows. The lane select sits in that channel, so only the
# selected predictions leave the corner, not the 64-bit rows.
set predictors [instances_of $predictor_cell]
if {[llength $predictors] != 4} {
  error "expected 4 $predictor_cell, found [llength $predictors]"
}
set master [[lindex $predictors 0] getMaster]
set predictor_w [ord::dbu_to_microns [$master getWidth]]
set predictor_h [ord::dbu_to_microns [$master getHeight]]
set column_place [list \
  [list [snap [expr {$core_west + $predictor_w + $predictor_channel}] 0.054] R0] \
  [list [snap $core_west 0.054] MY]]
set column_y [list [snap [expr {$core_north - $predictor_h}] 0.048] [snap [expr {$core_north - 2 * $predictor_h}] 0.048]]
foreach inst $predictors index {0 1 2 3} {
  lassign [lindex $column_place [expr {$index / 2}]] x orient
  put_macro $inst $x [lindex $column_y [expr {$index % 2}]] $orient
}

# Payload
# One column of four per load pipe, banks 0 and 1 at the top towards the north leg. Pipes pair up
# around a channel that holds their read select and issue registers: the west macro of a pair faces
# east (MY) and the east one faces west (R0). Pipe 3 is flush with the east edge.
set payloads [instances_of $payload_cell]
if {[llength $payloads] != 16} {
  error "expected 16 $payload_cell, found [llength $payloads]"
}
set by_pipe [group_by_pin $payloads {raddr_in[0] raddr_in[1] ren_in}]
set by_bank [group_by_pin $payloads {wen_in waddr_in[0] waddr_in[1]}]
if {[llength $by_pipe] != 4 || [llength $by_bank] != 4} {
  error "payload macros form [llength $by_pipe] read and [llength $by_bank] write groups, not 4 and 4"
}
set master [[lindex $payloads 0] getMaster]
set payload_w [ord::dbu_to_microns [$master getWidth]]
set payload_h [ord::dbu_to_microns [$master getHeight]]
set pipe_x3 [snap [expr {$core_east - $payload_w}] 0.054]
set pipe_x2 [snap [expr {$pipe_x3 - $payload_channel - $payload_w}] 0.054]
set pipe_x1 [expr {$pipe_x2 - $payload_w}]
set pipe_x0 [snap [expr {$pipe_x1 - $payload_channel - $payload_w}] 0.054]
# A narrower leg spreads the group instead (payload_west_gap): pipe 0 stands that far from the leg's west core
# edge, pipe 3 stays flush with the east edge, and the two channels share the rest equally.
if {[info exists payload_west_gap]} {
  set leg_west [expr {$half + $core_margin}]
  set channel [snap [expr {($core_east - $leg_west - $payload_west_gap - 4 * $payload_w) / 2.0}] 0.054]
  set pipe_x0 [snap [expr {$leg_west + $payload_west_gap}] 0.054]
  set pipe_x1 [expr {$pipe_x0 + $payload_w + $channel}]
  set pipe_x2 [expr {$pipe_x1 + $payload_w}]
  if {$pipe_x3 - $pipe_x2 - $payload_w < $channel - 1e-6} {
    error [format "payload channels of %.2f um do not fit the leg" $channel]
  }
  puts [format "payload group spread: pipe 0 at %.3f um, channels of %.3f and %.3f um" $pipe_x0 $channel \
    [expr {$pipe_x3 - $pipe_x2 - $payload_w}]]
}
set pipe_place [list [list $pipe_x0 MY] [list $pipe_x1 R0] [list $pipe_x2 MY] [list $pipe_x3 R0]]
set payload_top [snap [expr {$half - $core_margin}] 0.048]
foreach pipe_members $by_pipe place $pipe_place {
  foreach inst $pipe_members {
    set bank [lsearch -exact [lmap members $by_bank { expr {$inst in $members} }] 1]
    set y [expr {$payload_top - ($bank + 1) * $payload_h}]
    put_macro $inst [lindex $place 0] $y [lindex $place 1]
  }
}

# Rows, taps and halos
# Row pieces under 14 um beside a macro would get no tap, so tapcell drops them.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

save_stage 2_macros
