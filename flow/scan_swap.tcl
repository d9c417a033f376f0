# Scan flops in place of plain ones

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Every register must have a scan twin. SDFH keeps the pins CLK, D and QN and adds SE and SI.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$master isSequential]} continue
  set name [$master getName]
  if {[string match ICG* $name] || [string match SDF* $name]} continue
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $name -> base suffix] || ![dict exists $scan_swap $base]} {
    error "[$inst getName] ($name) has no scan twin"
  }
  set twin [[ord::get_db] findMaster [dict get $scan_swap $base]$suffix]
  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"

save_stage 5_scan_swap
