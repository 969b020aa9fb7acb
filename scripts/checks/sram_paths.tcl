# usage: tclsh scripts/checks/sram_paths.tcl [-def FILE] [-parasitics DIR] [-out DIR]
#   [-mode NAME=SDC ...] [-corners {SS FF}] [-jobs N]
# setup and hold slack of every path into and out of each SRAM macro, against
# the 45 ps margin, at SS (setup and hold) and FF (hold) in each mode

set options {-def build/flow/final/spray_pa.def -parasitics build/signoff/spray_pa/parasitics -out build/checks/sram_paths -corners {SS FF} -jobs 4}
set modes {}
foreach {key value} $argv {
  if {$key eq "-mode"} {
    lassign [split $value =] mode sdc
    dict set modes $mode $sdc
  } elseif {[dict exists $options $key]} {
    dict set options $key $value
  } else {
    puts "sram_paths unknown option $key"
    exit 2
  }
}
if {![dict size $modes]} {
  set modes {func constraints/func.sdc mbist constraints/mbist.sdc}
}
set margin 45.0
set def [dict get $options -def]
set out [dict get $options -out]
set session [file join [file dirname [info script]] sram_paths_session.tcl]
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]

if {![file exists $def]} {
  puts "sram_paths no layout at $def"
  exit 1
}
file mkdir $out

# one session for each mode and corner, a few at a time; extracted
# parasitics are used only when they are newer than the layout
set runs {}
foreach {mode sdc} $modes {
  foreach corner [dict get $options -corners] {
    set spef [file join [dict get $options -parasitics] $corner.spef]
    if {![file exists $spef] || [file mtime $spef] < [file mtime $def]} {
      set spef ""
    }
    set checks [expr {$corner eq "SS" ? {setup hold} : {hold}}]
    lappend runs [list $mode $corner $sdc $spef $checks]
  }
}

set started [clock seconds]
set failed_sessions {}
for {set first 0} {$first < [llength $runs]} {incr first [dict get $options -jobs]} {
  set channels {}
  foreach run [lrange $runs $first [expr {$first + [dict get $options -jobs] - 1}]] {
    lassign $run mode corner sdc spef checks
    set ::env(CHECK_DEF) $def
    set ::env(CHECK_SDC) $sdc
    set ::env(CHECK_CORNER) $corner
    set ::env(CHECK_CHECKS) $checks
    set ::env(CHECK_SPEF) $spef
    set ::env(CHECK_RESULT) $out/$mode.$corner.tsv
    file delete $out/$mode.$corner.tsv
    lappend channels [list $mode $corner [open "|$openroad -no_init -threads 1 -exit $session >& $out/$mode.$corner.log" w]]
  }
  foreach entry $channels {
    lassign $entry mode corner channel
    if {[catch {close $channel}] || ![file exists $out/$mode.$corner.tsv]} {
      lappend failed_sessions "$mode $corner"
    }
  }
}

# worst group of every check, mode and corner
set report [open $out/sram_paths.rpt w]
puts $report [format "%-6s %-6s %-3s %-44s %-10s %5s %10s  %s" mode check at macro group pins slack_ps "worst pin"]
set groups 0
set misses {}
set worst ""
set notes {}
foreach {mode sdc} $modes {
  foreach corner [dict get $options -corners] {
    if {![file exists $out/$mode.$corner.tsv]} continue
    set file [open $out/$mode.$corner.tsv]
    set session_groups 0
    foreach line [split [read -nonewline $file] \n] {
      if {[string match "#*" $line]} {
        lappend notes "$mode $corner [string range $line 2 end]"
        continue
      }
      lassign [split $line \t] check corner_read macro group pins slack pin
      incr groups
      incr session_groups
      set where "$mode $corner $check, $macro $group"
      if {$slack eq "constant"} {
        set mark ""
      } elseif {$slack eq "untimed"} {
        set mark FAIL
        lappend misses "$where untimed"
      } elseif {![string is double -strict $slack]} {
        set mark FAIL
        lappend misses "$mode $corner unread line: $line"
      } else {
        set slack [format %.1f $slack]
        set mark [expr {$slack < $margin ? "FAIL" : ""}]
        if {$mark ne ""} {
          lappend misses "$where $slack ps"
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack $where]
        }
      }
      puts $report [format "%-6s %-6s %-3s %-44s %-10s %5s %10s  %s %s" $mode $check $corner $macro $group $pins $slack $pin $mark]
    }
    close $file
    if {!$session_groups} {
      lappend misses "$mode $corner no macro pin groups"
    }
  }
}
close $report

foreach note [lsort -unique $notes] {
  puts "  $note"
}
foreach miss $misses {
  puts "  under $margin ps: $miss"
}
foreach session $failed_sessions {
  puts "  session $session failed, see $out"
}
set seconds [expr {[clock seconds] - $started}]
if {$worst eq ""} {
  puts "sram_paths no slack computed, [llength $failed_sessions] sessions failed ($seconds s)"
  exit 1
}
puts [format "sram_paths %.1f ps worst (%s), %d of %d pin groups under %.0f ps or untimed, %d sessions failed (%d s)" \
  [lindex $worst 0] [lindex $worst 1] [llength $misses] $groups $margin [llength $failed_sessions] $seconds]
exit [expr {[llength $misses] || [llength $failed_sessions]}]
