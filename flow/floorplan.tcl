# L-shaped die, rows and tracks

source [file join [file dirname [info script]] setup.tcl]

# Die and core
# The integer scheduler fills the south-west quadrant, so the die is the bounding square less that quadrant.
# A derivative may keep the notch at its released size in a smaller box (notch_side); else it is half the side.
set side $die_side
set half [expr {[info exists notch_side] ? $notch_side : $side / 2.0}]
set margin $core_margin
set die_outline [list $half 0 $side 0 $side $side 0 $side 0 $half $half $half]
set core_outline [list \
  [expr {$half + $margin}] $margin \
  [expr {$side - $margin}] $margin \
  [expr {$side - $margin}] [expr {$side - $margin}] \
  $margin [expr {$side - $margin}] \
  $margin [expr {$half + $margin}] \
  [expr {$half + $margin}] [expr {$half + $margin}]]
initialize_floorplan -die_area $die_outline -core_area $core_outline -site $site

source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Rows outside the L are a fault of the floorplan, never of placement
set block [ord::get_db_block]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < [ord::microns_to_dbu $half] && [$box yMin] < [ord::microns_to_dbu $half]} {
    error "row [$row getName] lies in the notch"
  }
}

# Notch obstructions
# The router's grid covers the bounding square, so every routing layer is blocked over the notch.
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer 0 0 [ord::microns_to_dbu $half] [ord::microns_to_dbu $half]
  }
}

save_stage 1_floorplan
