source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source [file join [file dirname [info script]] sram_clocks.tcl]
source [file join [file dirname [info script]] hold_cell.tcl]
set_propagated_clock [all_clocks]
::sram_hold_target
define_process_corner -ext_model_index 0 X
set block [ord::get_db_block]

# figures on extracted wires; the SRAM inputs' hold target is in their
# uncertainty, so a hold slack under 0 covers them too
proc ::routed_figures {label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco.spef
  read_spef $::env(RESULTS_DIR)/5_4_eco.spef
  report_worst_slack -max
  report_worst_slack -min
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set sram [::sram_hold_worst]
  lassign [dict get [::macro_clock_lead] slow] low high
  utl::info FLW 60 [format "%s: setup %.1f ps, hold %.1f ps, sram input hold %.1f ps, macro clock lead %.1f to %.1f ps at slow" \
    $label $setup $hold $sram $low $high]
  return [list $setup $hold $low $high]
}
lassign [::routed_figures "routed"] setup hold low high

# the lead is set by the tree, which this step does not build again
lassign $::sram_lead_range lead_min lead_max
if {$low < $lead_min || $high > $lead_max} {
  utl::warn FLW 61 [format "macro clock lead %.1f to %.1f ps is outside %d to %d ps" $low $high $lead_min $lead_max]
}

if {$setup >= 0 && $hold >= 0} {
  utl::info FLW 62 "no setup or hold miss left, the routed design stays as it is"
  write_db $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}

# cells before the repair
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}}]]
}

# repair
# pins keep their nets and no gate is copied, so that the changed cells name
# every net whose wires must go
::hold_macro_clock_leaves 1
global_route -start_incremental
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
::hold_repair -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose

# placement of new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lrange [dict get $before $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets of the changed cells lose their wires
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set changed [expr {![dict exists $before $name]
    || [lrange [dict get $before $name] 0 1] ne [list [[$inst getMaster] getName] [$inst getLocation]]}]
  dict unset before $name
  if {!$changed} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name fields} $before {
  foreach net_name [lindex $fields 2] {
    if {$net_name eq ""} continue
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      dict set touched $net_name $net
    }
  }
}
set wires 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
utl::info FLW 63 "[dict size $touched] nets touched by the repair, $wires wires removed"
global_route -end_incremental
::hold_macro_clock_leaves 0

# routing
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

::routed_figures "after the repair"
write_db $::env(RESULTS_DIR)/5_4_eco.odb
