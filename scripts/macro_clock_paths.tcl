# the worst setup paths into and out of one SRAM macro, with the clock paths
# cell by cell, at the slow corner: `make macro-clock-paths`, with
# MACRO_STAGE 4_cts (estimates from placement, as the tree step makes them)
# or 6_final (the routed layout's SPEF), and MACRO_NAME the macro instance
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(MACRO_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
  }
  if {[info commands ::global_route_estimates] ne ""} {
    ::global_route_estimates
  }
  estimate_parasitics -placement
}
set macro $::env(MACRO_NAME)
report_checks -to [get_pins $macro/wd_in*] -path_delay max -format full_clock_expanded -digits 1 -scene slow
report_checks -from [get_pins $macro/clk] -path_delay max -format full_clock_expanded -digits 1 -scene slow
