# layout checks after global placement: every endpoint constrained, every
# constraint matched, macros legal and every supply pin connected
set block [ord::get_db_block]
set failures {}

# unconstrained endpoints
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints }
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $setup_text -> count]} {
  lappend failures "$count unconstrained endpoints"
  puts $setup_text
}

# constraints that match nothing, as the synthesis step read the layout SDC
set log_name [file join $::env(LOG_DIR) 1_synth.log]
if {![file exists $log_name]} {
  lappend failures "no log of the SDC reading ($log_name)"
} else {
  set log [open $log_name]
  set unmatched 0
  while {[gets $log line] >= 0} {
    if {[regexp {STA-(0349|0350|0351|0352|0353|0366|0471|1554)} $line]} {
      puts $line
      incr unmatched
    }
  }
  close $log
  if {$unmatched} {
    lappend failures "$unmatched constraints match nothing"
  }
}

# macros: placed and fixed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    lassign $other other_name x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      lappend failures "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $macros]} {
  lappend failures "no macro found"
}

# supply pins
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_supplies < 10} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  lappend failures "$open_supplies supply pins unconnected"
}

# the grid itself, without the cells, which are not on rows yet; M8 and M9
# need a resistance first
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid $net: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  utl::error FLW 20 "layout checks failed: [llength $failures]"
}
puts "PASS layout checks: constraints, [llength $macros] macros, supplies"
