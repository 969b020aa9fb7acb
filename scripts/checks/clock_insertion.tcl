# usage: tclsh scripts/checks/clock_insertion.tcl [-def FILE] [-parasitics DIR]
#   [-out DIR] [-sdc FILE] [-corners {SS FF}] [-ports PATTERNS]
# insertion delay and skew of the port registers of each clock, and the
# advance of every SRAM clock pin over the registers that drive its inputs

set options {-def build/flow/final/spray_pa.def -parasitics build/signoff/spray_pa/parasitics -out build/checks/clock_insertion -sdc constraints/func.sdc -corners {SS FF} -ports {vw_* rs_* sa_* pp_* rp_*}}
foreach {key value} $argv {
  if {![dict exists $options $key]} {
    puts "clock_insertion unknown option $key"
    exit 2
  }
  dict set options $key $value
}
# the lead is the specification's target at SS, where its targets are set;
# FF is reported; the skew at the port registers is a figure only, since
# sign-off holds the port registers to their mean arrival; release 1.2 holds
# the mean core_clk insertion at the port registers at SS to 365 ps
set advance_range {40.0 80.0}
set advance_corner SS
set insertion_limit {core_clk SS 365.0}
set def [dict get $options -def]
set out [dict get $options -out]
set session [file join [file dirname [info script]] clock_insertion_session.tcl]
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]

if {![file exists $def]} {
  puts "clock_insertion no layout at $def"
  exit 1
}
file mkdir $out

# one session for each corner
set started [clock seconds]
set channels {}
foreach corner [dict get $options -corners] {
  set spef [file join [dict get $options -parasitics] $corner.spef]
  if {![file exists $spef] || [file mtime $spef] < [file mtime $def]} {
    set spef ""
  }
  set ::env(CHECK_DEF) $def
  set ::env(CHECK_SDC) [dict get $options -sdc]
  set ::env(CHECK_CORNER) $corner
  set ::env(CHECK_PORTS) [dict get $options -ports]
  set ::env(CHECK_SPEF) $spef
  set ::env(CHECK_RESULT) $out/$corner.tsv
  file delete $out/$corner.tsv
  lappend channels [list $corner [open "|$openroad -no_init -threads 1 -exit $session >& $out/$corner.log" w]]
}
set failed_sessions {}
foreach entry $channels {
  lassign $entry corner channel
  if {[catch {close $channel}] || ![file exists $out/$corner.tsv]} {
    lappend failed_sessions $corner
  }
}

# figures of each corner against the limits
set report [open $out/clock_insertion.rpt w]
set misses {}
set notes {}
set advances {}
set skews {}
foreach corner [dict get $options -corners] {
  if {![file exists $out/$corner.tsv]} continue
  set file [open $out/$corner.tsv]
  foreach line [split [read -nonewline $file] \n] {
    set fields [split $line \t]
    switch -glob -- [lindex $fields 0] {
      "#*" {
        set note "$corner [string range $line 2 end]"
        lappend notes $note
        if {[string match "*no clock tree*" $note]} {
          lappend misses "$corner no clock tree"
        }
      }
      ports {
        lassign $fields kind clock count first mean last skew
        if {$count == 0 || $first eq "unknown"} {
          puts $report "$corner $clock port registers: $count, insertion delay unknown"
          lappend misses "$corner $clock port registers: insertion delay unknown"
          continue
        }
        puts $report [format "%s %s port registers: %d, insertion delay %.1f / %.1f / %.1f ps (min / mean / max), skew %.1f ps" $corner $clock $count $first $mean $last $skew]
        lappend skews [list $skew "$clock $corner"]
        lassign $insertion_limit limit_clock limit_corner limit
        if {$clock eq $limit_clock && $corner eq $limit_corner} {
          set insertion $mean
          if {$mean > $limit} {
            lappend misses [format "%s %s mean insertion at the port registers %.1f ps, over %.0f ps" $corner $clock $mean $limit]
          }
        }
      }
      sram {
        lassign $fields kind pin count advance macro_arrival driver_mean
        if {$advance eq "unknown"} {
          puts $report "$corner $pin advance unknown ($count driving registers)"
          lappend misses "$corner $pin advance unknown"
          continue
        }
        puts $report [format "%s %s advance %.1f ps (clock %.1f ps, %d driving registers at %.1f ps)" $corner $pin $advance $macro_arrival $count $driver_mean]
        if {$corner ne $advance_corner} continue
        lappend advances [list $advance "$pin $corner"]
        if {$advance < [lindex $advance_range 0] || $advance > [lindex $advance_range 1]} {
          lappend misses [format "%s %s advance %.1f ps" $corner $pin $advance]
        }
      }
      default {
        lappend misses "$corner unread line: $line"
      }
    }
  }
  close $file
}
close $report

foreach note $notes {
  puts "  $note"
}
foreach miss $misses {
  puts "  outside: $miss"
}
foreach corner $failed_sessions {
  puts "  session $corner failed, see $out"
}
set seconds [expr {[clock seconds] - $started}]
if {![llength $advances] || ![llength $skews]} {
  set trees [expr {[llength [lsearch -all $misses "* no clock tree"]] ? ", no clock tree" : ""}]
  puts "clock_insertion figures not computed$trees, [llength $failed_sessions] sessions failed ($seconds s)"
  exit 1
}
set advances [lsort -real -index 0 $advances]
set skews [lsort -real -index 0 $skews]
set outside [llength [lsearch -all -glob $misses "*advance*"]]
if {![info exists insertion]} {
  puts "clock_insertion figures not computed: no [lindex $insertion_limit 0] port registers at [lindex $insertion_limit 1] ($seconds s)"
  exit 1
}
puts [format "clock_insertion SRAM clock advance %.1f to %.1f ps at SS (%d of %d outside %.0f to %.0f ps), %s mean insertion at the port registers %.1f ps at %s (at most %.0f), port-register skew %.1f ps worst (%s), %d misses (%d s)" \
  [lindex $advances 0 0] [lindex $advances end 0] $outside [llength $advances] {*}$advance_range \
  [lindex $insertion_limit 0] $insertion [lindex $insertion_limit 1] [lindex $insertion_limit 2] \
  [lindex $skews end 0] [lindex $skews end 1] [llength $misses] $seconds]
exit [expr {[llength $misses] || [llength $failed_sessions]}]
