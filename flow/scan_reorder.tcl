# scan chains in tree order
# Sourced after the clock tree is built and before hold repair. The chains
# were stitched by location before the tree existed, so neighbours in a chain
# often hang on different leaves of the tree, and each such step needs hold
# padding in shift. Each chain keeps its flops, its ports and its synchronizer
# pairs, and is stitched again leaf by leaf: the flops of one leaf follow one
# another, and the next leaf is the one that is near and whose clock is not
# later than this one's (a later capture clock is what asks for padding).
# Buffers that only carried the old scan connections are removed.

namespace eval ::scan_reorder {
  # microns of scan wire that one ps of hold need is worth
  variable ps_weight 6.0
  # the clock paths' derate, early and late
  variable derate 0.05
  variable arrival_of
  variable path_of
  # the scene whose clock arrivals order the leaves
  variable scene fast
}

proc ::scan_reorder::location {inst} {
  set box [$inst getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

proc ::scan_reorder::port_location {bterm} {
  set box [$bterm getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

# rising clock arrival at an iterm, midway between early and late, in ps
proc ::scan_reorder::arrival {iterm} {
  variable scene
  set pin [sta::db_to_sta_pin $iterm]
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp {\((core_clk|reg_clk) \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  utl::error FLW 70 "no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc ::scan_reorder::is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc ::scan_reorder::output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc ::scan_reorder::input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

# scan inputs and the scan output port that a net reaches through buffers
proc ::scan_reorder::reached {net} {
  set found {}
  set stack [list $net]
  while {[llength $stack]} {
    set stack [lassign $stack net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list si $iterm $iterm]
      } elseif {[::scan_reorder::is_buffer $inst]} {
        set out [::scan_reorder::output_iterm $inst]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          foreach item [::scan_reorder::reached [$out getNet]] {
            # the first pin on the way is what moves
            lappend found [list [lindex $item 0] [lindex $item 1] $iterm]
          }
        }
      }
    }
  }
  return $found
}

# the tree cells above a leaf, from the leaf up, with their clock arrivals
proc ::scan_reorder::ancestors {inst} {
  variable arrival_of
  set path {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set name [$inst getName]
    if {![dict exists $arrival_of $name]} {
      dict set arrival_of $name [::scan_reorder::arrival [::scan_reorder::output_iterm $inst]]
    }
    lappend path $name
    set clock_in [$inst findITerm CLK]
    if {$clock_in eq "NULL"} {
      set clock_in [::scan_reorder::input_iterm $inst]
    }
    set net [$clock_in getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set inst $driver
  }
  return $path
}

# hold that a scan step from leaf a to leaf b asks for, in ps: the later
# capture clock, and the derates on the clock paths below their common cell
proc ::scan_reorder::need {a b} {
  variable arrival_of
  variable path_of
  variable derate
  set common ""
  foreach name [dict get $path_of $a] {
    if {$name in [dict get $path_of $b]} {
      set common $name
      break
    }
  }
  set base [expr {$common eq "" ? 0.0 : [dict get $arrival_of $common]}]
  set ta [dict get $arrival_of $a]
  set tb [dict get $arrival_of $b]
  expr {max(0.0, $tb - $ta + $derate * ($tb - $base) + $derate * ($ta - $base))}
}

proc ::scan_reorder::run {} {
  variable arrival_of
  variable path_of
  set arrival_of [dict create]
  set path_of [dict create]
  variable ps_weight
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set report_dir [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : "."}]
  set report [open [file join $report_dir scan_reorder.rpt] w]
  puts $report [format "%-5s %6s %6s %8s %8s %10s %10s" chain flops leaves "leaf" "leaf" "wire um" "wire um"]
  puts $report [format "%-5s %6s %6s %8s %8s %10s %10s" "" "" "" "need ps" "need ps" before after]
  puts $report [format "%-5s %6s %6s %8s %8s %10s %10s" "" "" "" before after "" ""]
  set leaf_arrival [dict create]
  set order_file [open [file join $report_dir scan_chains.txt] w]
  set chains 0
  set total_before 0.0
  set total_after 0.0
  for {set index 0} {[set in_port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
    set out_port [$block findBTerm "scan_out\[$index\]"]
    # the chain as it stands: flops, and the net that feeds the first
    set flops {}
    set net [$in_port getNet]
    set head_net ""
    set tail_pin ""
    for {set step 0} {$step < 2000} {incr step} {
      set found [::scan_reorder::reached $net]
      if {[llength $found] != 1} {
        utl::error FLW 71 "scan chain $index: [llength $found] scan pins reached from net [$net getName], one expected"
      }
      lassign [lindex $found 0] kind target first
      if {$kind eq "port"} {
        if {$target ne $out_port} {
          utl::error FLW 72 "scan chain $index ends at [$target getName]"
        }
        set tail_pin $first
        break
      }
      if {$head_net eq ""} {
        set head_net [$target getNet]
      }
      set inst [$target getInst]
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    }
    if {$tail_pin eq ""} {
      utl::error FLW 73 "scan chain $index does not reach its scan output"
    }

    # units: a synchronizer's first stage stays directly ahead of its second
    set units {}
    for {set i 0} {$i < [llength $flops]} {incr i} {
      set inst [lindex $flops $i]
      set name [$inst getName]
      if {[regexp {^(.*sync)\.meta(.*)$} $name -> path rest]} {
        set next [lindex $flops [expr {$i + 1}]]
        if {$next eq "" || [$next getName] ne "$path.stable$rest"} {
          utl::error FLW 74 "scan chain $index: $name is not followed by its second stage"
        }
        lappend units [list $inst $next]
        incr i
      } else {
        lappend units [list $inst]
      }
    }

    # leaf and clock arrival of each unit (at its last flop's leaf)
    set leaves [dict create]
    foreach unit $units {
      set clock_net [[[lindex $unit end] findITerm CLK] getNet]
      set driver ""
      foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq ""} {
        utl::error FLW 75 "no driver of the clock net [$clock_net getName]"
      }
      set leaf [[$driver getInst] getName]
      if {![dict exists $path_of $leaf]} {
        dict set path_of $leaf [::scan_reorder::ancestors [$driver getInst]]
        dict set leaf_arrival $leaf [dict get $arrival_of $leaf]
      }
      dict lappend leaves $leaf $unit
    }

    # the order before, for the report
    set before_later 0.0
    set before_wire 0.0
    set previous ""
    set previous_xy [::scan_reorder::port_location $in_port]
    foreach unit $units {
      set xy [::scan_reorder::location [lindex $unit 0]]
      set before_wire [expr {$before_wire + abs([lindex $xy 0] - [lindex $previous_xy 0]) + abs([lindex $xy 1] - [lindex $previous_xy 1])}]
      set previous_xy [::scan_reorder::location [lindex $unit end]]
    }
    set leaf_of [dict create]
    dict for {leaf members} $leaves {
      foreach unit $members { dict set leaf_of [lindex $unit end] $leaf }
    }
    for {set i 1} {$i < [llength $units]} {incr i} {
      set a [dict get $leaf_of [lindex [lindex $units [expr {$i - 1}]] end]]
      set b [dict get $leaf_of [lindex [lindex $units $i] end]]
      if {$a ne $b} { set before_later [expr {$before_later + [::scan_reorder::need $a $b]}] }
    }

    # leaf order: from the scan input, greedily the leaf whose first flop is
    # nearest, with a later clock priced at ps_weight microns a ps
    set left [dict keys $leaves]
    set centre [dict create]
    foreach leaf $left {
      set xs 0.0
      set ys 0.0
      set members [dict get $leaves $leaf]
      foreach unit $members {
        lassign [::scan_reorder::location [lindex $unit 0]] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
      }
      dict set centre $leaf [list [expr {$xs / [llength $members]}] [expr {$ys / [llength $members]}]]
    }
    set order {}
    set position [::scan_reorder::port_location $in_port]
    set clock ""
    while {[llength $left]} {
      set best ""
      set best_cost 0
      foreach leaf $left {
        lassign [dict get $centre $leaf] x y
        set cost [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
        if {$clock ne ""} {
          set cost [expr {$cost + $ps_weight * [::scan_reorder::need $clock $leaf]}]
        }
        if {$best eq "" || $cost < $best_cost} {
          set best $leaf
          set best_cost $cost
        }
      }
      set left [lsearch -all -inline -not -exact $left $best]
      # within the leaf: nearest neighbour from where the chain stands
      set members [dict get $leaves $best]
      while {[llength $members]} {
        set pick -1
        set pick_distance 0
        for {set i 0} {$i < [llength $members]} {incr i} {
          lassign [::scan_reorder::location [lindex [lindex $members $i] 0]] x y
          set distance [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
          if {$pick < 0 || $distance < $pick_distance} {
            set pick $i
            set pick_distance $distance
          }
        }
        set unit [lindex $members $pick]
        set members [lreplace $members $pick $pick]
        lappend order $unit
        set position [::scan_reorder::location [lindex $unit end]]
      }
      set clock $best
    }

    set after_later 0.0
    set after_wire 0.0
    set previous_xy [::scan_reorder::port_location $in_port]
    foreach unit $order {
      set xy [::scan_reorder::location [lindex $unit 0]]
      set after_wire [expr {$after_wire + abs([lindex $xy 0] - [lindex $previous_xy 0]) + abs([lindex $xy 1] - [lindex $previous_xy 1])}]
      set previous_xy [::scan_reorder::location [lindex $unit end]]
    }
    for {set i 1} {$i < [llength $order]} {incr i} {
      set a [dict get $leaf_of [lindex [lindex $order [expr {$i - 1}]] end]]
      set b [dict get $leaf_of [lindex [lindex $order $i] end]]
      if {$a ne $b} { set after_later [expr {$after_later + [::scan_reorder::need $a $b]}] }
    }

    # stitch again: every scan input leaves its net, then each takes the QN
    # net of the flop ahead of it; the tail pin moves to the last QN net
    set old_nets {}
    foreach inst $flops {
      set si [$inst findITerm SI]
      lappend old_nets [$si getNet]
      $si disconnect
    }
    set old_tail_net [$tail_pin getNet]
    $tail_pin disconnect
    set net $head_net
    set position 0
    foreach unit $order {
      foreach inst $unit {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        puts $order_file "$index $position [string map {\\ {}} [$inst getName]]"
        incr position
      }
    }
    $tail_pin connect $net
    lappend old_nets $old_tail_net

    # buffers left without loads
    set removed 0
    set stack $old_nets
    while {[llength $stack]} {
      set stack [lassign $stack net]
      if {$net eq "NULL" || [catch {$net getName}]} continue
      if {[llength [$net getBTerms]]} continue
      set loads 0
      set drivers {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads } elseif {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
      }
      if {$loads} continue
      foreach inst $drivers {
        if {![::scan_reorder::is_buffer $inst]} continue
        set in [::scan_reorder::input_iterm $inst]
        set upstream [$in getNet]
        odb::dbInst_destroy $inst
        incr removed
        lappend stack $upstream
      }
      if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
      }
    }

    puts $report [format "%-5d %6d %6d %8.0f %8.0f %10.0f %10.0f  %d buffers removed" $index [llength $flops] [dict size $leaves] $before_later $after_later $before_wire $after_wire $removed]
    set total_before [expr {$total_before + $before_later}]
    set total_after [expr {$total_after + $after_later}]
    incr chains
  }
  close $report
  close $order_file
  utl::info FLW 76 "$chains scan chains stitched again in tree order: hold need of the steps between leaves [format %.0f $total_before] ps before, [format %.0f $total_after] ps after"
}
