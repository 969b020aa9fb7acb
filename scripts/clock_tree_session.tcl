# usage: openroad -no_init -exit clock_tree_session.tcl, with TREE_DEF,
# TREE_SDC, TREE_CORNER (SS, TT or FF), TREE_CLOCK, TREE_RESULT and optionally
# TREE_SPEF set (without it, wires are estimated from placement with the
# clock wires on M5, as the layout's tree step estimates them)
#
# Writes one line per cell of the clock's tree, from the clock port down:
#   cell  name master level parent x y arrival_in arrival_out fanout sinks net hpwl
# and one line per sink (register, clock gate or macro clock pin):
#   sink  name master level parent x y arrival kind
# Arrivals are the rising edge's, midway between early and late, in ps.

set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set corner $::env(TREE_CORNER)
set dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeregfile_64x64.lef
foreach vt {RVT LVT SLVT} {
  dict for {group date} $dates {
    set lib [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
    if {[llength $lib] != 1} {
      error "no $group $vt library at $corner"
    }
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_def $::env(TREE_DEF)

set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
  set divider [lindex [exec grep -m1 DIVIDER $::env(TREE_SPEF)] 1]
  sta::set_path_divider $divider
  read_spef $::env(TREE_SPEF)
  sta::set_path_divider /
  set parasitics "extracted ($::env(TREE_SPEF))"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires on M5"
}
worst_slack -max

# rising-edge arrival at a pin in ps, midway between early and late
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      return ""
    }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  return [format %.2f [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]]
}

proc location {inst} {
  set db [sta::sta_to_db_inst $inst]
  set box [$db getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] [format %.2f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc hpwl {net} {
  set db [sta::sta_to_db_net $net]
  if {$db eq "NULL"} { return 0 }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm [$db getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  foreach bterm [$db getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
      }
    }
  }
  if {![llength $xs]} { return 0 }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  format %.1f [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
}

set result [open $::env(TREE_RESULT) w]
puts $result "# corner $corner, parasitics $parasitics"
set clock_name $::env(TREE_CLOCK)
set start_net [get_nets $clock_name]
puts $result [join [list root $clock_name [get_full_name $start_net] [hpwl $start_net]] \t]

# breadth first from the port; a cell with a clock output is a tree cell
# (buffer, inverter or clock gate), any other load is a sink
set queue [list [list $start_net 0 $clock_name]]
set cells 0
set sinks 0
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net level parent
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [$pin instance]
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    lassign [location $inst] x y
    set outs [lmap out [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      if {![sta::is_clock $out]} continue
      set out
    }]
    set is_gate [string match ICG* $master]
    if {[llength $outs] && ([string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master] || [string match HB* $master] || $is_gate)} {
      set out [lindex $outs 0]
      set out_net [get_nets -of_objects $out]
      set loads [get_pins -quiet -of_objects $out_net -filter "direction == input"]
      set kind [expr {$is_gate ? "gate" : "buffer"}]
      puts $result [join [list cell $name $master [expr {$level + 1}] $parent $x $y [arrival $pin] [arrival $out] [llength $loads] $kind [get_full_name $out_net] [hpwl $out_net]] \t]
      incr cells
      lappend queue [list $out_net [expr {$level + 1}] $name]
    } else {
      set kind [expr {[string match fake* $master] ? "macro" : "register"}]
      puts $result [join [list sink $name $master [expr {$level + 1}] $parent $x $y [arrival $pin] $kind [get_name $pin]] \t]
      incr sinks
    }
  }
}
puts $result "# $cells tree cells, $sinks sinks"
close $result
