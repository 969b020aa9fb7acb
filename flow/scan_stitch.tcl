# scan chains by location
# chains 0 to 10 take the core_clk flops in eleven bands of the core by x,
# west to east, and chain 11 takes the reg_clk flops
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core_chains 11

# the specification's limit of flops a chain
set max_length 1000
if {[info exists ::env(SCAN_MAX_CHAIN_LENGTH)]} {
  set max_length $::env(SCAN_MAX_CHAIN_LENGTH)
}

# the port behind a clock net, through buffers, inverters and clock gates,
# or nothing where any other cell is in the way
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    set clock_inputs {}
    set data_input 0
    foreach iterm [[$driver getInst] getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
      lappend inputs $iterm
      if {[$mterm getSigType] eq "CLOCK"} {
        lappend clock_inputs $iterm
      }
      if {[$mterm getName] eq "D"} {
        set data_input 1
      }
    }
    if {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } elseif {[llength $clock_inputs] == 1 && !$data_input} {
      set net [[lindex $clock_inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# order of a group of flops: columns of equal width, up and down in turn,
# east through the lower half and back west through the upper half, so that
# both ends of the chain lie near the scan pins on the west edge
proc scan_loop_order {group columns} {
  set xs [lsort -real [lmap item $group {lindex $item 1}]]
  set ys [lsort -real [lmap item $group {lindex $item 2}]]
  set left [lindex $xs 0]
  set width [expr {max([lindex $xs end] - $left, 1.0)}]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set lower [lrepeat $columns {}]
  set upper [lrepeat $columns {}]
  foreach item $group {
    lassign $item name x y
    set column [expr {min($columns - 1, int(($x - $left) / $width * $columns))}]
    if {$y < $middle} {
      lset lower $column end+1 $item
    } else {
      lset upper $column end+1 $item
    }
  }

  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set direction [expr {$column % 2 ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -real $direction -index 2 [lindex $lower $column]]
  }
  for {set column [expr {$columns - 1}]} {$column >= 0} {incr column -1} {
    set direction [expr {$column % 2 ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -real $direction -index 2 [lindex $upper $column]]
  }
  return $order
}

proc scan_wire_length {order start end} {
  lassign $start x y
  set length 0.0
  foreach item [concat $order [list [list {} {*}$end]]] {
    lassign $item name next_x next_y
    set length [expr {$length + abs($next_x - $x) + abs($next_y - $y)}]
    set x $next_x
    set y $next_y
  }
  return $length
}

proc scan_pin_location {block name} {
  set box [[$block findBTerm $name] getBBox]
  set units [$block getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

# scan flops and their clocks
set clock_of_net [dict create]
set flops {}
set other_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm D] eq "NULL" || [$master findMTerm CLK] eq "NULL"} continue
  if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL" || [$master findMTerm QN] eq "NULL"} {
    lappend other_flops "[$inst getName] ([$master getName])"
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    set clock ""
  } elseif {[dict exists $clock_of_net [$net getName]]} {
    set clock [dict get $clock_of_net [$net getName]]
  } else {
    set clock [scan_clock_root $net]
    dict set clock_of_net [$net getName] $clock
  }
  if {$clock eq ""} {
    utl::error FLW 40 "no clock port found behind [$inst getName]/CLK"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  lappend flops [list [$inst getName] $x $y $clock]
}
foreach flop $other_flops {
  utl::warn FLW 41 "flop without scan left out of the chains: $flop"
}

# synchronizers
# a first stage goes into its chain directly ahead of its second stage, so
# that it can never end a chain and drive a scan output
set flop_of [dict create]
foreach flop $flops {
  dict set flop_of [lindex $flop 0] $flop
}
set first_stages {}
set partner [dict create]
foreach flop $flops {
  set name [lindex $flop 0]
  if {[regexp {^(.*sync)\.meta(.*)$} $name -> path rest]} {
    lappend first_stages $name
    if {[dict exists $flop_of $path.stable$rest]} {
      dict set partner $name $path.stable$rest
      dict set partner $path.stable$rest $name
    }
  }
}

if {![llength $first_stages]} {
  utl::error FLW 51 "no synchronizer first stage found by name"
}

# chain units by clock
set groups [dict create core_clk {} reg_clk {}]
foreach flop $flops {
  lassign $flop name x y clock
  if {![dict exists $groups $clock]} {
    utl::error FLW 42 "$name is clocked from $clock, which has no scan chain"
  }
  if {![dict exists $partner $name]} {
    dict lappend groups $clock [list [list $name] $x $y]
  } elseif {$name in $first_stages} {
    lassign [dict get $flop_of [dict get $partner $name]] second second_x second_y second_clock
    if {$second_clock ne $clock} {
      utl::error FLW 43 "synchronizer stages $name and $second are on different clocks"
    }
    dict lappend groups $clock [list [list $name $second] [expr {($x + $second_x) / 2}] [expr {($y + $second_y) / 2}]]
  }
}

# core bands
# bands hold equal counts of flops, not equal widths, because the flops
# crowd into the central region
set core_units [lsort -real -index 1 [dict get $groups core_clk]]
set core_count [llength [lsearch -all -exact -index 3 $flops core_clk]]
set bands {}
set band {}
set filled 0
set band_index 0
foreach unit $core_units {
  lappend band $unit
  incr filled [llength [lindex $unit 0]]
  if {$filled >= round($core_count * ($band_index + 1) / double($core_chains))} {
    lappend bands $band
    set band {}
    incr band_index
  }
}
if {[llength $band]} {
  lappend bands $band
}
lappend bands [dict get $groups reg_clk]
if {[llength $bands] != $core_chains + 1} {
  utl::error FLW 44 "[llength $bands] chains formed instead of [expr {$core_chains + 1}]"
}

# chain order
# the column count that gives the shortest wire, pins included, is kept
set chains {}
set index 0
foreach band $bands {
  set start [scan_pin_location $block "scan_in\[$index\]"]
  set end [scan_pin_location $block "scan_out\[$index\]"]
  set best_length ""
  for {set columns 2} {$columns <= 40} {incr columns 2} {
    set order [scan_loop_order $band $columns]
    set length [scan_wire_length $order $start $end]
    if {$best_length eq "" || $length < $best_length} {
      set best_length $length
      set best_order $order
    }
  }
  set chain {}
  foreach unit $best_order {
    lappend chain {*}[lindex $unit 0]
  }
  lappend chains $chain
  incr index
}

# limits
set index 0
foreach chain $chains {
  if {![llength $chain]} {
    utl::error FLW 45 "scan chain $index is empty"
  }
  if {[llength $chain] > $max_length} {
    utl::error FLW 46 "scan chain $index holds [llength $chain] flops, over the limit of $max_length"
  }
  if {[lindex $chain end] in $first_stages} {
    utl::error FLW 47 "scan chain $index ends on the synchronizer first stage [lindex $chain end]"
  }
  incr index
}

# tie cells of the scan inputs
# the ties are dont_touch since the swap, and a dont_touch net refuses
# its pins, so both are released first
set ties 0
foreach inst [$block getInsts] {
  if {![string match scan_tie_* [$inst getName]]} continue
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    $net setDoNotTouch 0
    foreach load [$net getITerms] {
      $load disconnect
    }
    odb::dbNet_destroy $net
  }
  odb::dbInst_destroy $inst
  incr ties
}

# stitching
# SDFH has only QN, so every stage inverts the data that it passes on
set index 0
foreach chain $chains {
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $port connect $net
  }
  set position 0
  foreach name $chain {
    set inst [$block findInst $name]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_net_${index}_$position]
      $output connect $net
    }
    incr position
  }

  # the tie that held the scan output low goes with its net
  set port [$block findBTerm "scan_out\[$index\]"]
  set old_net [$port getNet]
  if {$old_net ne "NULL"} {
    $old_net setDoNotTouch 0
    $port disconnect
    set drivers [$old_net getITerms]
    set tie [expr {[llength $drivers] == 1 ? [[lindex $drivers 0] getInst] : "NULL"}]
    if {$tie ne "NULL" && [string match TIE* [[$tie getMaster] getName]]} {
      $tie setDoNotTouch 0
      odb::dbInst_destroy $tie
    }
    if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
      odb::dbNet_destroy $old_net
    }
  }
  $port connect $net
  incr index
}

# leftovers
foreach inst [$block getInsts] {
  if {[string match scan_tie_* [$inst getName]]} {
    utl::error FLW 48 "scan tie [$inst getName] is left"
  }
}
foreach flop $flops {
  set name [lindex $flop 0]
  set net [[[$block findInst $name] findITerm SI] getNet]
  set driven 0
  if {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[string match scan_in* [$port getName]]} {
        set driven 1
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN" && [dict exists $flop_of [[$iterm getInst] getName]]} {
        set driven 1
      }
    }
  }
  if {!$driven} {
    utl::error FLW 49 "$name/SI is not driven by a scan input or a scan flop"
  }
}

# chain report
# names are written as in the netlist, without the escapes of the database
set reports [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : "."}]
set order_file [open [file join $reports scan_chains.txt] w]
set report_file [open [file join $reports scan_chains.rpt] w]
set header [format "%-5s %-8s %6s %10s %10s  %s" chain clock flops "wire um" "flop um" "first / last flop"]
puts $report_file $header
utl::report $header
set index 0
foreach chain $chains {
  lassign [scan_pin_location $block "scan_in\[$index\]"] x y
  set wire 0.0
  set flop_wire 0.0
  set position 0
  foreach name $chain {
    lassign [dict get $flop_of $name] name next_x next_y clock
    set step [expr {abs($next_x - $x) + abs($next_y - $y)}]
    set wire [expr {$wire + $step}]
    if {$position} {
      set flop_wire [expr {$flop_wire + $step}]
    }
    set x $next_x
    set y $next_y
    puts $order_file "$index $position [string map {\\ {}} $name]"
    incr position
  }
  lassign [scan_pin_location $block "scan_out\[$index\]"] next_x next_y
  set wire [expr {$wire + abs($next_x - $x) + abs($next_y - $y)}]
  set line [format "%-5d %-8s %6d %10.0f %10.0f  %s / %s" $index $clock [llength $chain] $wire $flop_wire [string map {\\ {}} [lindex $chain 0]] [string map {\\ {}} [lindex $chain end]]]
  puts $report_file $line
  utl::report $line
  incr index
}
set note "every stage inverts (QN to SI): the flop at position p takes the scan_in bit inverted p times as its register value, and scan_out gives the bit inverted once for every flop of the chain"
puts $report_file $note
utl::report $note
close $order_file
close $report_file
utl::info FLW 50 "[llength $flops] scan flops stitched into [llength $chains] chains, [dict size $partner] synchronizer flops in pairs, $ties scan ties removed"
