source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_start.odb 6_0_eco_start.sdc
set_propagated_clock [all_clocks]
source $::env(ECO_CHANGES)
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)

# every cell, fill included, keeps its master and place
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# connections
# each entry moves one pin of a spare cell or revision bit onto a net; a net
# that the layout lacks is new and takes the change's prefix
set touched {}
set gained {}
foreach entry $metal_changes {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 97 "the change names $inst_name, which the layout lacks"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 97 "$inst_name has no pin $pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match ${prefix}* $net_name]} {
      utl::error FLW 97 "the change names the net $net_name, which the layout lacks and which is not the change's own"
    }
    set net [odb::dbNet_create $block $net_name]
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict lappend gained [$net getName] $iterm
  utl::info FLW 98 [format "%s/%s: %s to %s" $inst_name $pin [expr {$old eq "NULL" ? "open" : [$old getName]}] $net_name]
}

# routing of the changed nets alone
# a net that loses a pin is routed again, or keeps no wire if its driver is
# left alone; a net that only gains pins keeps its wires, and the router adds
# the branches to them; the layers stay the block's, because a narrower range
# also binds the neighbours that the detailed router moves
set wires 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
utl::info FLW 99 "[dict size $touched] nets lose pins, $wires wires removed, [llength [dict keys $gained]] nets gain pins"
global_route -end_incremental
for {set call 1} {$call <= 4} {incr call} {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
  set report [open $::env(REPORTS_DIR)/6_0_eco_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
  utl::info FLW 92 "detailed route, call $call: $violations violations"
  if {$violations == 0} break
}

# base layers
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr changed
    utl::warn FLW 99 "$name changed in the metal change"
  }
}
if {$changed || [dict size $before] != [llength [$block getInsts]]} {
  utl::error FLW 99 "$changed cells changed and [expr {[llength [$block getInsts]] - [dict size $before]}] added"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
read_spef $::env(RESULTS_DIR)/6_0_eco.spef
report_worst_slack -max
report_worst_slack -min
utl::info FLW 90 [format "routed: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
