source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_start.odb 6_0_eco_start.sdc
set_propagated_clock [all_clocks]
source $::env(ECO_PATCH)
set ::eco_setup_options {}
set ::eco_hold_options {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
# each change names its cells and nets with a prefix of its own
set prefix eco_
if {[info exists ::env(ECO_PREFIX)] && $::env(ECO_PREFIX) ne ""} {
  set prefix $::env(ECO_PREFIX)
}

# every cell of the routed layout keeps its place
set start_cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set start_cells [$inst getName] 1
  }
}
remove_fillers
global_route -start_incremental

# new cells
# the new registers take the scan twin of their flop, as the flow's scan swap
# does, and their names the escaped brackets that the netlist reader gives the
# others: a plain bracket reads as a bus bit in the SPEF and the timer
set added {}
foreach entry $eco_registers {
  lassign $entry name master
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
    set master SDFHx${size}_ASAP7_75t_$vt
  }
  lappend added [odb::dbInst_create $block [$db findMaster $master] [string map {[ \\[ ] \\]} $name]]
}
foreach entry $eco_gates {
  lassign $entry name master
  lappend added [odb::dbInst_create $block [$db findMaster $master] $name]
}

# connections
# a changed register input leaves its old net, whose cone is swept below
set ties 0
set touched {}
set old_inputs {}
set deferred {}
foreach entry $eco_pins {
  lassign $entry inst_name pin kind net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  set iterm [$inst findITerm $pin]
  switch $kind {
    port {
      lappend deferred [list $iterm $net_name]
      continue
    }
    constant {
      set cell [expr {$net_name ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
      set tie [odb::dbInst_create $block [$db findMaster $cell] ${prefix}tie_[incr ties]]
      lappend added $tie
      set net [odb::dbNet_create $block ${prefix}tie_net_$ties]
      [lindex [$tie getITerms] [lsearch -exact [lmap term [$tie getITerms] {[$term getMTerm] getName}] [expr {$net_name ? "H" : "L"}]]] connect $net
    }
    layout {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        utl::error FLW 80 "the patch names $net_name, which the layout lacks"
      }
    }
    new {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
      }
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend old_inputs [[$iterm getNet] getName]
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}

# sweep of the cells that the changed inputs left without a load
set removed {}
set work $old_inputs
while {[llength $work]} {
  set net [$block findNet [lindex $work end]]
  set work [lrange $work 0 end-1]
  if {$net eq "NULL"} continue
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]] || $driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} continue
  set busy 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      foreach other [[$iterm getNet] getITerms] {
        if {![$other isOutputSignal]} {
          set busy 1
        }
      }
    }
  }
  if {$busy} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    set input_net [$iterm getNet]
    if {$input_net eq "NULL" || [$input_net getSigType] in {POWER GROUND}} continue
    dict set touched [$input_net getName] 1
    if {![$iterm isOutputSignal]} {
      lappend inputs [$input_net getName]
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
  lappend work {*}$inputs
}
utl::info FLW 81 "[llength $added] cells added, [llength $removed] cells of the old cones removed"
set removed_file [open $::env(REPORTS_DIR)/6_0_eco_removed.txt w]
puts $removed_file [join [lsort -dictionary $removed] \n]
close $removed_file

# cells that the change inserts from lists of its own, which place
# themselves and stay as they are through the repair
set inserted {}
set inserted_nets {}
if {[info exists ::env(ECO_INSERT)] && $::env(ECO_INSERT) ne ""} {
  source $::env(ECO_INSERT)
}

# first places
# each new cell starts at the mean place of the start cells that it reads or
# drives, and the new cells between them then settle at the mean of their
# neighbours
proc ::eco_neighbours {inst start_cells} {
  set fixed {}
  set free {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[dict exists $start_cells [$other_inst getName]]} {
        lappend fixed [$other_inst getLocation]
      } else {
        lappend free $other_inst
      }
    }
  }
  return [list $fixed $free]
}

set places {}
foreach inst $added {
  dict set places $inst [::eco_neighbours $inst $start_cells]
}
set position {}
set sum_x 0
set sum_y 0
set count 0
foreach inst $added {
  lassign [dict get $places $inst] fixed free
  if {[llength $fixed]} {
    set x 0
    set y 0
    foreach point $fixed {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set position $inst [list [expr {$x / [llength $fixed]}] [expr {$y / [llength $fixed]}]]
    set sum_x [expr {$sum_x + $x / [llength $fixed]}]
    set sum_y [expr {$sum_y + $y / [llength $fixed]}]
    incr count
  }
}
set centre [list [expr {$sum_x / max($count, 1)}] [expr {$sum_y / max($count, 1)}]]
foreach inst $added {
  if {![dict exists $position $inst]} {
    dict set position $inst $centre
  }
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $added {
    lassign [dict get $places $inst] fixed free
    set points $fixed
    foreach other $free {
      if {[dict exists $position $other]} {
        lappend points [dict get $position $other]
      }
    }
    if {![llength $points]} continue
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set position $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}
foreach inst $added {
  lassign [dict get $position $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# legal places for the new cells alone
# the new cells keep a site free on either side, so that the router finds
# room for their pins among the start layout's wires
proc ::eco_legalize {start_cells} {
  set block [ord::get_db_block]
  set locked {}
  set free {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } elseif {![[$inst getMaster] isFiller]} {
      lappend free [$inst getName]
    }
  }
  set_placement_padding -instances [get_cells $free] -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
::eco_legalize $start_cells

# clock
# the new registers and clock gates on core_clk join the nearest leaf of the
# tree that drives fewer than the tree's 32 sinks
proc ::eco_distance {a b} {
  set pa [$a getLocation]
  set pb [$b getLocation]
  return [expr {abs([lindex $pa 0] - [lindex $pb 0]) + abs([lindex $pa 1] - [lindex $pb 1])}]
}

set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_core_clk [$net getName]]} continue
  set driver NULL
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr sinks
    }
  }
  if {$driver ne "NULL"} {
    dict set leaves $net [list $driver $sinks]
  }
}

# scan enable
# new flops and clock gates take the scan enable of the nearest flop
set scan_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}

set gates {}
foreach entry $deferred {
  lassign $entry iterm port
  set inst [$iterm getInst]
  switch $port {
    core_clk {
      set best ""
      set best_distance 0
      dict for {net fields} $leaves {
        lassign $fields driver sinks
        if {$sinks >= 32} continue
        set distance [::eco_distance $inst $driver]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
      # a clock gate stands in for a leaf buffer: it hangs on the net above
      # the nearest leaf and drives a leaf buffer of its own, so that its
      # registers see about the insertion delay of the others
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set leaf_driver [lindex [dict get $leaves $best] 0]
        foreach term [$leaf_driver getITerms] {
          if {[$term isInputSignal]} {
            set parent [$term getNet]
          }
        }
        $iterm connect $parent
        dict set touched [$parent getName] 1
        lappend gates [list $inst $leaf_driver]
        utl::info FLW 82 [format "%s joins %s, above %s" [$inst getName] [$parent getName] [$best getName]]
        continue
      }
      $iterm connect $best
      dict set leaves $best [list [lindex [dict get $leaves $best] 0] [expr {[lindex [dict get $leaves $best] 1] + 1}]]
      dict set touched [$best getName] 1
      utl::info FLW 82 [format "%s joins %s, %.1f um from its buffer" [$inst getName] [$best getName] [expr {$best_distance / double($units)}]]
    }
    scan_en {
      set best ""
      set best_distance 0
      foreach flop $scan_flops {
        set distance [::eco_distance $inst $flop]
        if {$best eq "" || $distance < $best_distance} {
          set best $flop
          set best_distance $distance
        }
      }
      set net [[$best findITerm SE] getNet]
      $iterm connect $net
      dict set touched [$net getName] 1
    }
    default {
      utl::error FLW 83 "no rule for the port $port on [$inst getName]"
    }
  }
}
foreach inst $added {
  set se [$inst findITerm SE]
  if {[string match SDFH* [[$inst getMaster] getName]] && [$se getNet] eq "NULL"} {
    set best ""
    set best_distance 0
    foreach flop $scan_flops {
      set distance [::eco_distance $inst $flop]
      if {$best eq "" || $distance < $best_distance} {
        set best $flop
        set best_distance $distance
      }
    }
    set net [[$best findITerm SE] getNet]
    $se connect $net
    dict set touched [$net getName] 1
  }
}

# leaf buffer of each clock gate, of the master of the leaf it stands beside;
# gate and buffer go to the middle of their registers
set buffers 0
foreach entry $gates {
  lassign $entry gate leaf_driver
  set gated [[$gate findITerm GCLK] getNet]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] ${prefix}clkbuf_[incr buffers]]
  lappend added $buffer
  set leaf [odb::dbNet_create $block ${prefix}clknet_$buffers]
  set x 0
  set y 0
  set sinks 0
  foreach term [$gated getITerms] {
    if {[$term isOutputSignal]} continue
    set sink [$term getInst]
    set x [expr {$x + [lindex [$sink getLocation] 0]}]
    set y [expr {$y + [lindex [$sink getLocation] 1]}]
    incr sinks
    $term disconnect
    $term connect $leaf
  }
  foreach term [$buffer getITerms] {
    if {[$term isInputSignal]} {
      $term connect $gated
    } elseif {[$term isOutputSignal]} {
      $term connect $leaf
    }
  }
  set centre [list [expr {$x / $sinks}] [expr {$y / $sinks}]]
  foreach inst [list $gate $buffer] {
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  dict set touched [$gated getName] 1
  dict set touched [$leaf getName] 1
  utl::info FLW 88 "[$gate getName] drives [$buffer getName] ([[$buffer getMaster] getName]), $sinks registers"
}
::eco_legalize $start_cells

# scan chains
# the new flops join the core_clk chain that passes nearest to them; the
# flops that this puts over the specification's 1,000 a chain move on, as
# runs of neighbouring flops, into the chains of the next bands west and east
set max_length 1000
set chains {}
set order_file [open $::env(ECO_CHAINS_IN)]
while {[gets $order_file line] >= 0} {
  lassign $line chain index name
  dict lappend chains $chain $name
}
close $order_file
set core_chains {}
foreach chain [lsort -integer [dict keys $chains]] {
  set first [$block findInst [lindex [dict get $chains $chain] 0]]
  if {![string match *reg_clk* [[[$first findITerm CLK] getNet] getName]]} {
    lappend core_chains $chain
  }
}

# the flop of a chain nearest to an instance, the chain's last aside
proc ::eco_nearest {names inst} {
  set block [ord::get_db_block]
  set best -1
  set best_distance 0
  for {set index 0} {$index < [llength $names] - 1} {incr index} {
    set distance [::eco_distance $inst [$block findInst [lindex $names $index]]]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  return $best
}

# a run of linked flops goes in after position; its last flop's output, or
# the net behind it, feeds the flop that followed
proc ::eco_insert {chain position run tail} {
  global chains touched
  set block [ord::get_db_block]
  set names [dict get $chains $chain]
  set next_si [[$block findInst [lindex $names [expr {$position + 1}]]] findITerm SI]
  set feed [$next_si getNet]
  $next_si disconnect
  [[$block findInst [lindex $run 0]] findITerm SI] connect $feed
  $next_si connect $tail
  dict set touched [$feed getName] 1
  dict set touched [$tail getName] 1
  dict set chains $chain [linsert $names [expr {$position + 1}] {*}$run]
}

# a run leaves its chain, whose flop after it takes the run's input; returns
# the net that fed that flop
proc ::eco_cut {chain first count} {
  global chains touched
  set block [ord::get_db_block]
  set names [dict get $chains $chain]
  set last [expr {$first + $count - 1}]
  set head_si [[$block findInst [lindex $names $first]] findITerm SI]
  set next_si [[$block findInst [lindex $names [expr {$last + 1}]]] findITerm SI]
  set feed [$head_si getNet]
  set tail [$next_si getNet]
  $head_si disconnect
  $next_si disconnect
  $next_si connect $feed
  dict set touched [$feed getName] 1
  dict set touched [$tail getName] 1
  dict set chains $chain [lreplace $names $first $last]
  return $tail
}

set new_flops [lsort -dictionary [lmap inst $added {
  expr {[string match SDFH* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
set previous ""
foreach name $new_flops {
  set inst [$block findInst $name]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${prefix}scan_[string map {[ _ ] _ . _ $ _} $name]]
    [$inst findITerm QN] connect $output
  }
  if {$previous ne ""} {
    [$inst findITerm SI] connect $previous
  }
  set previous $output
}

if {[llength $new_flops]} {
  set first [$block findInst [lindex $new_flops 0]]
  set home ""
  set home_distance 0
  foreach chain $core_chains {
    set names [dict get $chains $chain]
    set index [::eco_nearest $names $first]
    set distance [::eco_distance $first [$block findInst [lindex $names $index]]]
    if {$home eq "" || $distance < $home_distance} {
      set home $chain
      set home_distance $distance
      set home_index $index
    }
  }
  ::eco_insert $home $home_index $new_flops $previous
  utl::info FLW 85 "chain $home takes [llength $new_flops] new flops after [lindex [dict get $chains $home] $home_index]"

  set excess [expr {[llength [dict get $chains $home]] - $max_length}]
  set position [lsearch $core_chains $home]
  set west [expr {min($excess / 2, $position * 10)}]
  set shares [list -1 $west 1 [expr {$excess - $west}]]
  foreach {step share} $shares {
    set from $position
    while {$share > 0} {
      set to [expr {$from + $step}]
      if {$to < 0 || $to >= [llength $core_chains]} {
        utl::error FLW 84 "no chain left to take $share flops"
      }
      set source [lindex $core_chains $from]
      set target [lindex $core_chains $to]
      set target_names [dict get $chains $target]
      set x 0
      foreach name $target_names {
        set x [expr {$x + [lindex [[$block findInst $name] getLocation] 0]}]
      }
      set x [expr {$x / [llength $target_names]}]

      # the run of the source chain nearest to the target band, new flops aside
      set names [dict get $chains $source]
      set best -1
      set best_distance 0
      for {set index 0} {$index < [llength $names] - $share - 1} {incr index} {
        set inst [$block findInst [lindex $names $index]]
        if {[lsearch -exact $new_flops [lindex $names $index]] >= 0} continue
        set distance [expr {abs([lindex [$inst getLocation] 0] - $x)}]
        if {$best < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      set first_index [expr {max(0, $best - $share / 2)}]
      set run [lrange $names $first_index [expr {$first_index + $share - 1}]]
      if {[llength [lmap name $run {expr {[lsearch -exact $new_flops $name] >= 0 ? $name : [continue]}}]]} {
        utl::error FLW 84 "a run of chain $source to move holds new flops"
      }
      set tail [::eco_cut $source $first_index $share]
      set index [::eco_nearest [dict get $chains $target] [$block findInst [lindex $run 0]]]
      ::eco_insert $target $index $run $tail
      utl::info FLW 85 "chain $source gives $share flops from [lindex $run 0] to chain $target"
      set share [expr {[llength [dict get $chains $target]] - $max_length}]
      set from $to
    }
  }
  foreach chain $core_chains {
    if {[llength [dict get $chains $chain]] > $max_length} {
      utl::error FLW 84 "chain $chain has [llength [dict get $chains $chain]] flops"
    }
  }
}
utl::info FLW 85 "chain lengths [lmap chain [lsort -integer [dict keys $chains]] {llength [dict get $chains $chain]}]"
set order_file [open $::env(ECO_CHAINS_OUT) w]
dict for {chain names} $chains {
  set index 0
  foreach name $names {
    puts $order_file "$chain $index [string map {\\[ [ \\] ]} $name]"
    incr index
  }
}
close $order_file

# global routes of every net whose pins changed
set wires 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
utl::info FLW 86 "[dict size $touched] nets touched, $wires wires removed"
global_route -end_incremental

# repair of the new logic on global routes
# synthesis left the new cones unbuffered and timed them without wires, so
# slew, setup and hold are repaired as the flow does after placement; every
# start cell and every net that the patch did not touch is kept as it is
if {[llength [info procs ::global_route_estimates]]} {
  ::global_route_estimates
}
if {[llength [info procs ::eco_repair_settings]]} {
  ::eco_repair_settings
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
utl::info FLW 87 [format "after the patch, on global routes: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

set patched_nets $touched
set keep_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    lappend keep_cells [$inst getName]
  }
}
foreach inst $inserted {
  lappend keep_cells [$inst getName]
}
set keep_nets [lmap net $inserted_nets {$net getName}]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $patched_nets [$net getName]] && ![string match ${prefix}* [$net getName]]} {
    lappend keep_nets [$net getName]
  }
}
set_dont_touch [get_cells $keep_cells]
set_dont_touch [get_nets $keep_nets]

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# the start cells are locked through the repair too, which otherwise shifts
# neighbours by a site or two to make room for its buffers
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin 20 -verbose {*}$::eco_setup_options
repair_timing -hold -hold_margin 10 -verbose {*}$::eco_hold_options
::eco_legalize $start_cells
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  if {[dict exists $start_cells $name]} {
    incr moved
    utl::warn FLW 91 "start cell $name changed in the repair: [dict get $before $name] to [list [[$inst getMaster] getName] [$inst getLocation]]"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
utl::info FLW 91 "$moved start cells changed in the repair"
set wires 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
utl::info FLW 89 "repair: [dict size $touched] nets touched, $wires wires removed"
global_route -end_incremental
estimate_parasitics -global_routing
utl::info FLW 89 [format "after the repair, on global routes: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
unset_dont_touch [get_cells $keep_cells]
unset_dont_touch [get_nets $keep_nets]

# routing
# a call that stops while the count still falls is called again, from its wires
for {set call 1} {$call <= 4} {incr call} {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
  set report [open $::env(REPORTS_DIR)/6_0_eco_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
  utl::info FLW 92 "detailed route, call $call: $violations violations"
  if {$violations == 0} break
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
read_spef $::env(RESULTS_DIR)/6_0_eco.spef
report_worst_slack -max
report_worst_slack -min
utl::info FLW 90 [format "routed: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
report_check_types -max_slew -max_capacitance -max_fanout -violators

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
