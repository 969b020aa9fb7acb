# scan flops
# every DFFHQN becomes the SDFH of its size and threshold, with SE on scan_en;
# SI is tied low, eight flops of one register to a tie cell, until the chains
# are stitched; the ties are kept as built, since repair would give each flop
# its own
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
    lappend flops [list [$inst getName] $size $vt]
  }
}
set flops [lsort -dictionary -index 0 $flops]

set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set ties {}
set index 0
foreach entry $flops {
  lassign $entry name size vt
  set inst [$block findInst $name]
  set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    utl::error FLW 10 "no scan twin for [[$inst getMaster] getName]"
  }
  # the twin has two more pins, so the flop is made anew on the same nets
  set nets [lmap pin {D CLK QN} {[$inst findITerm $pin] getNet}]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  foreach pin {D CLK QN} net $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable

  if {$index % 8 == 0} {
    set tie [odb::dbInst_create $block $tie_master scan_tie_[expr {$index / 8}]]
    set tie_net [odb::dbNet_create $block scan_tie_net_[expr {$index / 8}]]
    [$tie findITerm $tie_pin] connect $tie_net
    lappend ties $tie $tie_net
  }
  [$inst findITerm SI] connect $tie_net
  incr index
}
foreach object $ties {
  $object setDoNotTouch 1
}
utl::info FLW 11 "$index flops swapped to scan flops"
global_connect
