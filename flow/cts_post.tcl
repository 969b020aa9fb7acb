source [file join [file dirname [info script]] sram_clocks.tcl]
source [file join [file dirname [info script]] hold_cell.tcl]

# after the tree
# the tree is built, so the port budgets now count from the mean register
# clock arrival; the constraints are read again for that
set_wire_rc -clock -layer M5
# the estimates foretell extraction from the platform's rules where the
# router offers that (LAYOUT_HOOKS), as on global routes: the repair after
# the tree then leaves 0.5 mW less of standard-cell power (runs/power-02.rst)
if {[info commands ::global_route_estimates] ne ""} {
  ::global_route_estimates
}
# stacked tree cells move apart before the repairs, which then time the
# moved tree; moved after routing, on layout-07, they cost 41 ps of setup that
# the repair on global routes had not seen
source [file join [file dirname [info script]] clock_spread.tcl]
::clock_spread::run

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
::sram_hold_target
estimate_parasitics -placement
::macro_clock_lead

# scan chains in tree order (SCAN_REORDER=0 keeps the order by location,
# for comparison)
source [file join [file dirname [info script]] scan_reorder.tcl]
if {![info exists ::env(SCAN_REORDER)] || $::env(SCAN_REORDER)} {
  ::scan_reorder::run
}

# hold paths before repair, by origin, after the setup repair
source [file join [file dirname [info script]] hold_probe.tcl]
set ::hold_probe_stage cts

# repair
::hold_macro_clock_leaves 1
repair_timing_helper
detailed_placement
estimate_parasitics -placement
::macro_clock_lead
puts [format "sram input hold after the tree: %.1f ps" [::sram_hold_worst]]
