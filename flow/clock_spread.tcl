# clock tree cells stacked in neighbouring rows
# Such cells draw their current from the same stretch of rail: on layout-04
# two leaf drivers of 24 uW each, one above the other at a row's end, made
# sign-off's worst static drop on VDD (3.26%, where one such cell had made
# 2.11% on layout-03). The second cell of each such pair moves CLOCK_SPREAD um
# (6 by default) along its row, away from the row's nearer end, and the
# legalizer finds it its place.

namespace eval ::clock_spread {
  variable distance [expr {[info exists ::env(CLOCK_SPREAD)] ? $::env(CLOCK_SPREAD) : 6.0}]
}

# the second cell of each pair of tree cells less than 1.5 um apart along the
# row and in neighbouring rows
proc ::clock_spread::stacked {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set tree_cells {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
      set box [$inst getBBox]
      lappend tree_cells [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
    }
  }
  set tree_cells [lsort -real -index 1 $tree_cells]
  set stacked {}
  for {set i 0} {$i < [llength $tree_cells]} {incr i} {
    lassign [lindex $tree_cells $i] inst x y
    for {set j [expr {$i + 1}]} {$j < [llength $tree_cells]} {incr j} {
      lassign [lindex $tree_cells $j] other other_x other_y
      if {$other_x - $x > 1.5} break
      if {abs($other_y - $y) < 0.6 && $other ni $stacked && $inst ni $stacked} {
        lappend stacked $other
      }
    }
  }
  return $stacked
}

# moves the given cells along their rows, away from the nearer end; the
# caller legalizes
proc ::clock_spread::move {cells} {
  variable distance
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  foreach inst $cells {
    set box [$inst getBBox]
    set row_box ""
    foreach row [$block getRows] {
      set rb [$row getBBox]
      if {[$rb yMin] <= [$box yMin] && [$box yMin] < [$rb yMax] && [$rb xMin] <= [$box xMin] && [$box xMax] <= [$rb xMax]} {
        set row_box $rb
        break
      }
    }
    set step [expr {round($distance * $units)}]
    if {$row_box ne "" && [$box xMin] - [$row_box xMin] < [$row_box xMax] - [$box xMax]} {
      set dx $step
    } else {
      set dx [expr {-$step}]
    }
    lassign [$inst getLocation] lx ly
    $inst setLocation [expr {$lx + $dx}] $ly
    utl::info FLW 66 [format "%s moves %.1f um" [$inst getName] [expr {$dx / double($units)}]]
  }
}

# after the tree, before the repairs, which then see the moved cells
proc ::clock_spread::run {} {
  set stacked [::clock_spread::stacked]
  utl::info FLW 65 "[llength $stacked] clock tree cells stacked on a neighbour"
  if {[llength $stacked]} {
    ::clock_spread::move $stacked
    detailed_placement
    utl::info FLW 67 "[llength [::clock_spread::stacked]] clock tree cells stacked on a neighbour after the moves"
  }
}
