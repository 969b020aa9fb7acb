# the kit's libraries give timing groups from output ports, which are ignored
suppress_msg 1212

foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design spray_pa
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)

# analysis as at sign-off
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
# the timer's own settings that make it read cells as sign-off does, from the
# tools' hook when the make include names one
if {[info exists ::env(VIEWS_TIMER_HOOK)] && $::env(VIEWS_TIMER_HOOK) ne ""} {
  source $::env(VIEWS_TIMER_HOOK)
}

# constraint faults
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set faults [string trim [sta::redirect_string_end]]
if {$faults ne ""} {
  puts $faults
}

# worst slack
set result [open $::env(VIEWS_RESULT) w]
puts $result [format "setup %.6f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $result [format "hold %.6f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $result "faults [llength [split $faults \n]]"
close $result
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
