source [file join [file dirname [info script]] sram_clocks.tcl]

# after the tree
# the tree is built, so the port budgets now count from the mean register
# clock arrival; the constraints are read again for that
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
::sram_hold_target
estimate_parasitics -placement
::macro_clock_lead

# repair
::hold_macro_clock_leaves 1
repair_timing_helper
detailed_placement
estimate_parasitics -placement
::macro_clock_lead
puts [format "sram input hold after the tree: %.1f ps" [::sram_hold_worst]]
