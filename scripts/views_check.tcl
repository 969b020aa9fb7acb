# usage: tclsh scripts/views_check.tcl REPORT_JSON TOLERANCE_NS RESULT...
# each RESULT is MODE_CORNER.txt from the read-back, with its .log beside it
lassign $argv report tolerance
set results [lrange $argv 2 end]

set file [open $report]
set signoff [read $file]
close $file

set failures {}
puts [format "%-6s %-6s %10s %10s %8s %10s %10s %8s" mode corner setup signoff diff hold signoff diff]
foreach result $results {
  lassign [split [file rootname [file tail $result]] _] mode corner

  # warnings and errors of the session
  set file [open [file rootname $result].log]
  foreach line [split [read $file] \n] {
    # the timer's own warnings come as [WARNING STA-N]; a session without a
    # LEF warns of that in every mode, which is expected
    if {[regexp {^(Warning|Error)|^\[ERROR|^\[WARNING STA-} $line]} {
      lappend failures "$mode $corner: $line"
    }
  }
  close $file

  # worst slack against sign-off's
  set file [open $result]
  set figures [dict create {*}[read $file]]
  close $file
  if {[dict get $figures faults] > 0} {
    lappend failures "$mode $corner: [dict get $figures faults] lines of constraint faults (unconstrained endpoints, loops or clocks), listed in the log"
  }
  set row [list $mode $corner]
  foreach side {setup hold} {
    if {![regexp "\"${side}_slack_${mode}_${corner}_ns\":\\s*(-?\[0-9.eE+-\]+)" $signoff -> reference]} {
      lappend failures "$mode $corner: sign-off's report has no ${side}_slack_${mode}_${corner}_ns"
      lappend row [dict get $figures $side] - -
      continue
    }
    set difference [expr {[dict get $figures $side] - $reference}]
    if {abs($difference) > $tolerance} {
      lappend failures [format "%s %s: %s slack %.4f ns against sign-off's %.4f ns, beyond %s ns" \
        $mode $corner $side [dict get $figures $side] $reference $tolerance]
    }
    lappend row [format %.4f [dict get $figures $side]] [format %.4f $reference] [format %+.4f $difference]
  }
  puts [format "%-6s %-6s %10s %10s %8s %10s %10s %8s" {*}$row]
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS read-back of [llength $results] sessions within $tolerance ns of sign-off"
