# Scan chains stitched by location

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Clock port behind a register, through clock gates, buffers and inverters
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} break
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set source [$driver getInst]
    set cell [[$source getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      set net [[$source findITerm A] getNet]
    } else {
      break
    }
  }
  error "no clock port found behind [$inst getName]"
}

# Position along a Hilbert curve over the die, so that a run of registers is a compact patch
proc hilbert_index {order x y} {
  set n [expr {1 << $order}]
  set index 0
  for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$n - 1 - $x}]
        set y [expr {$n - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

set die [$block getDieArea]
set order 10
set scale [expr {((1 << $order) - 1.0) / max([$die dx], [$die dy])}]
set by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set key [hilbert_index $order [expr {int(($x - [$die xMin]) * $scale)}] [expr {int(($y - [$die yMin]) * $scale)}]]
  dict lappend by_clock [clock_port $inst] [list $key $inst]
}
if {[dict size $by_clock] == 0} {
  error "no scan flops"
}

# Chains per clock
# No chain mixes the two clocks. The AXI clock's registers are few and get chains in proportion, at least one.
set total 0
dict for {clock members} $by_clock {
  incr total [llength $members]
}
set plan {}
set left $scan_chains
set clocks [lsort -decreasing -command {apply {{a b} {
  expr {[llength [dict get $::by_clock $a]] - [llength [dict get $::by_clock $b]]}
}}} [dict keys $by_clock]]
foreach clock [lrange $clocks 1 end] {
  set count [expr {max(1, round($scan_chains * [llength [dict get $by_clock $clock]] / double($total)))}]
  lappend plan $clock $count
  incr left -$count
}
set plan [concat [list [lindex $clocks 0] $left] $plan]
if {$left < 1} {
  error "too few scan chains for clocks $clocks"
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# Scan output through its own buffer at the pin. The RTL ties the port low, and the tie cell and its net go
# once nothing else hangs on them.
set buffer_master [[ord::get_db] findMaster $scan_port_buffer]
proc drop_tie {net} {
  if {[llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} return
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

proc drive_scan_out {chain source} {
  set name scan_out\[$chain\]
  set bterm [$::block findBTerm $name]
  set tie_net [$bterm getNet]
  $bterm disconnect
  if {$tie_net ne "NULL"} {
    drop_tie $tie_net
  }
  set net [odb::dbNet_create $::block $name]
  $bterm connect $net
  set buffer [odb::dbInst_create $::block $::buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [expr {max([$box yMin], [[$::block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
}

set chain 0
set report {}
foreach {clock count} $plan {
  set members [lmap entry [lsort -integer -index 0 [dict get $by_clock $clock]] { lindex $entry 1 }]
  set size [expr {int(ceil([llength $members] / double($count)))}]
  for {set part 0} {$part < $count} {incr part} {
    set links [lrange $members [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    set source [port_net scan_in\[$chain\]]
    set length 0
    set previous ""
    foreach inst $links {
      [$inst findITerm SI] connect $source
      if {$previous ne ""} {
        lassign [$previous getLocation] x0 y0
        lassign [$inst getLocation] x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      set source [output_net $inst]
      set previous $inst
    }
    drive_scan_out $chain $source
    lappend report [format "chain %d  clock %-8s  registers %5d  hop length %8.1f um" \
      $chain $clock [llength $links] [ord::dbu_to_microns $length]]
    incr chain
  }
}
set file [open $report_dir/scan_chains.rpt w]
puts $file [join $report \n]
close $file
puts [join $report \n]

save_stage 7_scan_stitch
