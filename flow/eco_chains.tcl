# Scan chains of the frozen database, as the order of their registers

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# Driver behind a net, through the buffers and inverter pairs that repair put on scan paths
proc scan_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        if {$inverted} {
          error "scan path from [$bterm getName] inverts"
        }
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match SDFH* $cell]} {
      if {$inverted} {
        error "scan path into [$net getName] inverts"
      }
      return [list register [$inst getName]]
    }
    if {[string match INV* $cell]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $cell]} {
      error "scan net [$net getName] is driven by [$inst getName] ($cell)"
    }
    set net [[$driver getInst] findITerm A]
    set net [$net getNet]
  }
  error "scan path too deep at [$net getName]"
}

# Each register's scan source, then each chain from its scan output back to its input
set source_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict set source_of [$inst getName] [scan_source [[$inst findITerm SI] getNet]]
}

set file [open $::env(ECO_CHAIN_MAP) w]
set total 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm scan_out\[$chain\]]
  lassign [scan_source [$bterm getNet]] kind name
  set members {}
  while {$kind eq "register"} {
    lappend members $name
    lassign [dict get $source_of $name] kind name
  }
  if {$name ne "scan_in\[$chain\]"} {
    error "chain $chain starts at $name"
  }
  foreach member [lreverse $members] {
    puts $file "$chain\t$member"
  }
  incr total [llength $members]
  puts "chain $chain: [llength $members] registers"
}
close $file
if {$total != [dict size $source_of]} {
  error "the chains hold $total of [dict size $source_of] scan flops"
}
