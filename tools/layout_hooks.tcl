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
