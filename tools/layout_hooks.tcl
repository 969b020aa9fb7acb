# The router's own options for the layout's scripts, sourced through
# LAYOUT_HOOKS from tools/flow.mk. The scripts in flow/ keep to OpenROAD's
# commands, and take these where the router offers more.
#
# Hold repair (flow/hold_cell.tcl): laypnr's repair_timing -hold by default
# also pads ends that meet the margin, to keep slack in hand; on the global
# routes of one trial that added 1,116 cells for 24 ends, none of which
# missed hold (runs/hold-01.rst). -hold_missed_only pads only the ends that
# miss the margin.
set ::hold_repair_options {-hold_missed_only}

# Estimates on global routes (flow/global_route_pre.tcl): laypnr estimates
# by the platform's set_layer_rc values unless it is given the extraction
# rules, with which its estimates foretell extraction (-flow keeps them when
# the platform's scripts set layer values again).
proc ::global_route_estimates {} {
  set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# Repair of the functional ECO's new logic (eco/eco.tcl): laypnr may rebuild
# the new cones (-remap) and pads only the ends that miss hold. Its cell moves
# shifted 14 start cells by a site or two in one trial despite set_dont_touch,
# and its last steps may change the clock tree, so both are left out, since
# the frozen start layout keeps its places and its tree. The price of area
# against period is raised, as the repair suggests where area counts for
# little: the ECO adds a few hundred cells to 118,000.
set ::eco_setup_options {-remap -skip_last_gasp -skip_cell_moves}
set ::eco_hold_options {-hold_missed_only -skip_cell_moves}
proc ::eco_repair_settings {} {
  set_opt_config -area_per_period 20
}
