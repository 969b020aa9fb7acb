source [file join [file dirname [info script]] sram_clocks.tcl]

# figures on global routes
::macro_clock_lead
puts [format "sram input hold after global route: %.1f ps" [::sram_hold_worst]]

# the repairs are done
::hold_macro_clock_leaves 0
