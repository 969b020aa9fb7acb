# usage: sourced after the design, libraries and SDC are read and parasitics
# estimated; sram_check setup|hold MARGIN_PS FILE
# worst slack into and out of every SRAM macro pin, by macro and pin group;
# a pin that no path reaches fails unless a tie cell holds it

# true when the pin's net is driven by a tie cell
proc tied {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[string match "TIE*" [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}

proc sram_check {check margin file_name} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set report [open $file_name w]
  puts $report [format "%-44s %-10s %10s  %s" macro pins "slack_ps" "worst pin"]
  set failing 0
  set checked 0
  foreach inst [get_cells -filter "ref_name =~ fake*"] {
    set groups {}
    foreach pin [get_pins -of_objects $inst] {
      set name [get_property $pin lib_pin_name]
      if {[regexp {clk} $name]} continue
      set group [regsub {\[\d+\]$} $name ""]
      set slack [get_property $pin slack_$side]
      if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e29} {
        dict lappend groups $group [list [expr {[tied $pin] ? "constant" : "unconstrained"}] $name]
        continue
      }
      dict lappend groups $group [list $slack $name]
    }
    dict for {group values} $groups {
      set timed [lsearch -all -inline -not -regexp -index 0 $values {^(unconstrained|constant)$}]
      incr checked [llength $values]
      if {![llength $timed]} {
        set kind [lindex $values 0 0]
        puts $report [format "%-44s %-10s %10s  %s %s" [get_full_name $inst] $group $kind [lindex $values 0 1] [expr {$kind eq "constant" ? "" : "FAIL"}]]
        if {$kind ne "constant"} {
          incr failing
        }
        continue
      }
      lassign [lindex [lsort -real -index 0 $timed] 0] worst pin
      set mark [expr {$worst < $margin ? "FAIL" : ""}]
      if {$worst < $margin} {
        incr failing
      }
      puts $report [format "%-44s %-10s %10.1f  %s %s" [get_full_name $inst] $group $worst $pin $mark]
    }
  }
  close $report
  puts "sram paths ($check): $checked pins, $failing pin groups under $margin ps or untimed"
  return $failing
}
