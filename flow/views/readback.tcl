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
# the spare flops have their clock pins tied off until a metal change uses
# them, so their unclocked pins are left out by name; a warning whose pins
# were all spare goes with them
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set report [string trim [sta::redirect_string_end]]
set faults {}
set spares 0
set header ""
set pins {}
foreach line [concat [split $report \n] [list "Warning: end"]] {
  if {[string match "Warning:*" $line] || [string match "Error:*" $line]} {
    if {$header ne "" && ($header_pins == 0 || [llength $pins])} {
      lappend faults $header {*}$pins
    }
    set header $line
    set header_pins 0
    set pins {}
  } elseif {[string match "step1_spare_*" [string trim $line]]} {
    incr spares
    incr header_pins
  } elseif {$line ne ""} {
    incr header_pins
    lappend pins $line
  }
}
set faults [join $faults \n]
if {$spares} {
  puts "spare flop pins left out of the unclocked ones: $spares"
}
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
