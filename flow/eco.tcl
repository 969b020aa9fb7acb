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
  set sram_setup [::sram_hold_worst max]
  lassign [dict get [::macro_clock_lead] slow] low high
  utl::info FLW 60 [format "%s: setup %.1f ps, hold %.1f ps, sram input hold %.1f ps, setup %.1f ps, macro clock lead %.1f to %.1f ps at slow" \
    $label $setup $hold $sram $sram_setup $low $high]
  return [list $setup $hold $low $high]
}
lassign [::routed_figures "routed"] setup hold low high

# the lead is set by the tree, which this step does not build again
lassign $::sram_lead_range lead_min lead_max
if {$low < $lead_min || $high > $lead_max} {
  utl::warn FLW 61 [format "macro clock lead %.1f to %.1f ps is outside %d to %d ps" $low $high $lead_min $lead_max]
}

# SRAM clock lead repair (macro_lead.tcl): the macros that lead by less
# than ECO_LEAD_FLOOR ps (50 by default; 0 leaves the tree as it is) at slow
# on this extraction skip a level of the tree. Sign-off's extraction read the
# macros' leads up to 4.3 ps under this one on layout-10, and the
# specification's floor is 40 ps; no move may take a lead past the ceiling of
# 80 less 10 ps, as timed with estimates for the changed nets, with the tree
# step's clock wire, until they are routed again. On layout-10's routed
# database the lowest lead rose from 37.5 to 47.3 ps and the highest was
# 76.3 ps (runs/layout-11.rst).
source [file join [file dirname [info script]] macro_lead.tcl]
set lead_floor [expr {[info exists ::env(ECO_LEAD_FLOOR)] ? $::env(ECO_LEAD_FLOOR) : 50}]
set lead_pins [expr {$lead_floor > 0 ? [::macro_lead::below $lead_floor] : {}}]
if {[llength $lead_pins]} {
  set_wire_rc -clock -layer M5
}
utl::info FLW 68 "[llength $lead_pins] macro clock pins lead by less than $lead_floor ps at slow"

# slew against the limits less ECO_SLEW_MARGIN percent: on layout-04
# sign-off's extraction put one pin 11 ps over its limit of 320 ps (the
# kit's limit on every pin) where this extraction read it under
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 10}]
set slew_limit 320.0
set_max_transition [expr {$slew_limit * (1 - $slew_margin / 100.0)}] [current_design]
set slews [sta::max_slew_violation_count]
set_max_transition $slew_limit [current_design]
utl::info FLW 64 "$slews pins over the slew limit less $slew_margin%"

# setup against ECO_SETUP_MARGIN ps: on layout-04 sign-off's extraction read
# the worst setup path 3.9 ps worse than this extraction (+1.8 against
# +5.7 ps at SS)
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 10}]

# clock tree cells stacked in neighbouring rows: the tree's step moves them
# apart (clock_spread.tcl); the repairs since may have stacked others, which
# are counted here. They move only where ECO_CLOCK_SPREAD is 1: moved on the
# routed database, on layout-07, they cost 41 ps of setup and 30 ps of hold
# that the repair on global routes had not seen.
source [file join [file dirname [info script]] clock_spread.tcl]
set stacked [::clock_spread::stacked]
utl::info FLW 65 "[llength $stacked] clock tree cells stacked on a neighbour"
if {![info exists ::env(ECO_CLOCK_SPREAD)] || !$::env(ECO_CLOCK_SPREAD)} {
  set stacked {}
}

if {$setup >= $setup_margin && $hold >= 0 && $slews == 0 && ![llength $stacked] && ![llength $lead_pins]} {
  utl::info FLW 62 "no setup, hold or slew miss left, the routed design stays as it is"
  write_db $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}

# one round of repair on the routed database: the stacked tree cells move,
# the slew, setup and hold repairs run on global routes, the changed cells are
# placed again and their nets routed anew
proc ::eco_round {stacked timing {lead_pins {}}} {
  global block units slews slew_margin setup_margin
  # cells before the repair
  remove_fillers
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}}]]
  }

  # stacked clock tree cells move along their rows, away from the nearer end;
  # the legalizer below finds each its place
  ::clock_spread::move $stacked

  # repair
  # pins keep their nets and no gate is copied, so that the changed cells name
  # every net whose wires must go
  global_route -start_incremental
  # macros whose clock leads too little skip a level of the tree
  # (ECO_LEAD_FLOOR, macro_lead.tcl)
  set lead_nets {}
  if {[llength $lead_pins]} {
    global lead_floor lead_max
    set lead_nets [::macro_lead::skip $lead_pins $lead_floor [expr {$lead_max - 10}]]
  }
  ::hold_macro_clock_leaves 1
  if {$slews} {
    repair_design -slew_margin $slew_margin -verbose
  }
  if {$timing} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
  # hold only where it is missed: the margin of the earlier repairs would pad
  # every end that the routes left under it
  ::hold_repair -hold_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
  }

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
  foreach net $lead_nets {
    dict set touched [$net getName] $net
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

}

# slew on the routed design after a round, against the same limit
proc ::slews_over {} {
  global slew_limit slew_margin
  set_max_transition [expr {$slew_limit * (1 - $slew_margin / 100.0)}] [current_design]
  set count [sta::max_slew_violation_count]
  set_max_transition $slew_limit [current_design]
  return $count
}

# the lead first, in a round of its own, so that the repair round times the
# new clock on extracted wires
if {[llength $lead_pins]} {
  ::eco_round {} 0 $lead_pins
  lassign [::routed_figures "after the lead repair"] setup hold low high
  set slews [::slews_over]
  utl::info FLW 64 "$slews pins over the slew limit less $slew_margin% after the lead repair"
  if {$low < $lead_min || $high > $lead_max} {
    utl::warn FLW 61 [format "macro clock lead %.1f to %.1f ps is outside %d to %d ps after the lead repair" $low $high $lead_min $lead_max]
  }
}
if {$setup < $setup_margin || $hold < 0 || $slews || [llength $stacked]} {
  ::eco_round $stacked 1
  ::routed_figures "after the repair"
}

# a second round where the routes of the first left a pin over the slew
# limit less the margin: on layout-05 sign-off read a buffer that the first
# round had added 8 ps over its limit
set slews [::slews_over]
utl::info FLW 64 "$slews pins over the slew limit less $slew_margin% after the repair"
if {$slews} {
  ::eco_round {} 0
  ::routed_figures "after the second round"
  utl::info FLW 64 "[::slews_over] pins over the slew limit less $slew_margin% after the second round"
}
write_db $::env(RESULTS_DIR)/5_4_eco.odb

