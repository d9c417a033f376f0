# Placement repair and legalization

source [file join [file dirname [info script]] setup.tcl]

# One tie cell per load, next to it
foreach cell [lsort -unique [lmap inst [get_cells -filter "ref_name =~ TIE*"] { get_property $inst ref_name }]] {
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  set port [lindex [get_lib_pins -of_objects $lib_cell] 0]
  repair_tie_fanout -separation 2 [get_name [get_property $lib_cell library]]/$cell/[get_name $port]
}

# Port buffers
# A buffer at every data port keeps the outside load and driver off the logic inside and gives each port one
# known pin to time from. Clock ports are left to the tree.
buffer_ports -inputs -outputs

# A block may hold each data port's net to its port buffer (port_nets_held), since a later repair can otherwise
# take the buffer out and hang logic on the port itself.
if {[info exists ::port_nets_held] && $::port_nets_held} {
  set held 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || [$net getSigType] eq "CLOCK" || [$bterm getName] in {clk axi_clk}} {
      continue
    }
    $net setDoNotTouch 1
    incr held
  }
  puts "port nets held: $held"
}

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

save_stage 8_detail_place

estimate_parasitics -placement
report_stage 8_detail_place
