# liq_dense: bounds of the floorplan check, read after the block's layout settings

# Utilization of the L and its quadrants
# The start is the released placement's cells over the smaller L less its macros. As for the released outline,
# the L may lie a few points below the start and some way above it, and no quadrant may pass 66%.
set check_util_start 56.7
set check_util_low 52
set check_util_high 62
set check_quadrant_high 66

# Rows beside macros
# The rows of a 16.74 um channel, 14.58 um between the halos, are the shortest that get tap cells. Core beside a
# macro that is narrower holds no rows, and is kept to the strip of wires along the notch edge, 3.24 um.
set check_macro_row_min 14.58
set check_macro_strip_max 3.24

# Regions: name, boxes {x0 y0 x1 y1} in um, lowest and highest utilization in percent
# The banks are placed at 0.58 as released and repair adds about a tenth, so no region of banks and logic may pass
# 65%. The picker's columns are filled at 0.65 and may reach 72%. A region that the plan fills with logic must
# hold at least 40%, since a floorplan planned by its average leaves the channels near 20% and crowds the banks
# elsewhere. The strip along the notch edge has no rows.
set check_regions {}

# Picker columns and the north bank region, as the placement lays them out
lappend check_regions {picker_west {{50.98 127.71 81.81 149.31}} 60 72}
lappend check_regions {picker_middle {{89.91 84.51 120.74 149.31}} 60 72}
lappend check_regions {picker_east {{120.74 84.51 151.58 149.31}} 60 72}
lappend check_regions {banks_north {{35.62 81.81 81.81 127.38}} 40 65}

# Regions of the east leg, from the payload macros that the floorplan placed
proc floorplan_regions {block} {
  set halo [ord::microns_to_dbu $::macro_halo]
  set core [$block getCoreArea]
  set leg_west [ord::microns_to_dbu [expr {$::notch_side + $::core_margin}]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::payload_cell} continue
    if {![regexp {g_pipe\\?\[([0-9])\\?\]} [$inst getName] -> pipe]} {
      error "payload macro [$inst getName] names no pipe"
    }
    set box [$inst getBBox]
    dict lappend west $pipe [$box xMin]
    dict lappend east $pipe [$box xMax]
    lappend bottoms [$box yMin]
    lappend tops [$box yMax]
  }
  if {[llength [dict keys $west]] != 4} {
    error "payload macros of [llength [dict keys $west]] pipes, not 4"
  }
  set low [expr {[tcl::mathfunc::min {*}$bottoms] - $halo}]
  set high [expr {[tcl::mathfunc::max {*}$tops] + $halo}]
  set edges [dict create]
  foreach pipe {0 1 2 3} {
    dict set edges west$pipe [expr {[tcl::mathfunc::min {*}[dict get $west $pipe]] - $halo}]
    dict set edges east$pipe [expr {[tcl::mathfunc::max {*}[dict get $east $pipe]] + $halo}]
  }
  set regions {}
  if {[dict get $edges west0] > $leg_west} {
    lappend regions [list notch_strip [list [lmap value [list $leg_west $low [dict get $edges west0] $high] \
      { ord::dbu_to_microns $value }]] 0 5]
  }
  lappend regions [list channel_1 [list [lmap value [list [dict get $edges east0] $low [dict get $edges west1] $high] \
    { ord::dbu_to_microns $value }]] 40 65]
  lappend regions [list channel_2 [list [lmap value [list [dict get $edges east2] $low [dict get $edges west3] $high] \
    { ord::dbu_to_microns $value }]] 40 65]
  lappend regions [list south_strip [list [lmap value [list $leg_west [$core yMin] [$core xMax] $low] \
    { ord::dbu_to_microns $value }]] 40 65]
  return $regions
}
