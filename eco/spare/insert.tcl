# revision bits and spare modules, inserted from the lists below apart from
# the copied cones; sourced by eco/eco.tcl with block, db, units, prefix,
# touched and the patch's eco_exported in scope

# revision bits
# ID[7:0] reads the tie that each gate's A2 pin is on, so a metal change sets
# the revision; the value must be the RTL's METAL_REVISION
set metal_revision 0x00
set select_nets [lsort -unique [lmap entry $eco_exported {lindex $entry 3}]]
if {[llength $select_nets] != 1} {
  utl::error FLW 93 "the revision gates need one select net, the patch gives [llength $select_nets]"
}
set select [$block findNet [lindex $select_nets 0]]
if {$select eq "NULL"} {
  utl::error FLW 93 "the select net [lindex $select_nets 0] is not in the layout"
}

proc ::eco_new_cell {master name} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 94 "no cell $name of $master can be made; the name may be taken"
  }
  return $inst
}

proc ::eco_new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    utl::error FLW 94 "no net $name can be made; the name may be taken"
  }
  return $net
}

set inserted {}
set inserted_nets {}
for {set index 0} {$index < 8} {incr index} {
  set stem [string map {[ \\[ ] \\]} "u_reg_bridge.core_rdata_q\[$index\]"]
  set flops [lmap inst [$block getInsts] {expr {[string first $stem [$inst getName]] == 0 ? [$inst getName] : [continue]}}]
  if {[llength $flops] != 1} {
    utl::error FLW 93 "read-data bit $index has [llength $flops] registers in the layout"
  }
  set flop [$block findInst [lindex $flops 0]]
  set base [string map {[ \\[ ] \\]} "u_reg_bridge.g_revision\[$index\].u_revision"]
  set high [::eco_new_cell TIEHIx1_ASAP7_75t_R $base.u_tie_high]
  set low [::eco_new_cell TIELOx1_ASAP7_75t_R $base.u_tie_low]
  set gate [::eco_new_cell AO21x1_ASAP7_75t_R $base.u_gate]
  set high_net [::eco_new_net ${prefix}revision_high_$index]
  set low_net [::eco_new_net ${prefix}revision_low_$index]
  set out_net [::eco_new_net ${prefix}revision_$index]
  [$high findITerm H] connect $high_net
  [$low findITerm L] connect $low_net
  set data [$flop findITerm D]
  set old [$data getNet]
  $data disconnect
  [$gate findITerm B] connect $old
  [$gate findITerm A1] connect $select
  [$gate findITerm A2] connect [expr {($metal_revision >> $index) & 1 ? $high_net : $low_net}]
  [$gate findITerm Y] connect $out_net
  $data connect $out_net
  foreach net [list $old $select $high_net $low_net $out_net] {
    dict set touched [$net getName] 1
  }
  foreach inst [list $high $low $gate] {
    $inst setLocation {*}[$flop getLocation]
    $inst setPlacementStatus PLACED
    lappend inserted $inst
  }
  utl::info FLW 95 [format "revision bit %d: %s drives %s/D from %s and A2 on %s" $index [$gate getName] [$flop getName] [$old getName] [[[$gate findITerm A2] getNet] getName]]
}

# spare modules
# one module for each point of a grid of about 40 um over the core; a point
# on a macro moves sideways out of its halo into the channel beside it, and
# one that comes within 12 um of another is dropped
set spare_cells {
  inverter INVx1_ASAP7_75t_R
  inverter_strong INVx3_ASAP7_75t_R
  buffer BUFx2_ASAP7_75t_R
  buffer_strong BUFx4_ASAP7_75t_R
  nand NAND2x1_ASAP7_75t_R
  nor NOR2x1_ASAP7_75t_R
  and_or AO21x1_ASAP7_75t_R
  or_and OA21x2_ASAP7_75t_R
  and_or_invert AOI22x1_ASAP7_75t_R
  or_and_invert OAI22x1_ASAP7_75t_R
  xor XOR2x1_ASAP7_75t_R
  mux AO22x1_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_R
  clock_gate ICGx1_ASAP7_75t_R
}
set columns 16
set rows 3
set halo [expr {4 * $units}]
set spacing [expr {12 * $units}]

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc ::spare_blocked {x y macros halo core} {
  if {$x < [$core xMin] + $halo || $x > [$core xMax] - $halo || $y < [$core yMin] + $halo || $y > [$core yMax] - $halo} {
    return 1
  }
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $halo && $x < $x1 + $halo && $y > $y0 - $halo && $y < $y1 + $halo} {
      return 1
    }
  }
  return 0
}

set points {}
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / double($rows)}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {int([$core xMin] + $pitch_x * ($column + 0.5))}]
    set y [expr {int([$core yMin] + $pitch_y * ($row + 0.5))}]
    if {[::spare_blocked $x $y $macros $halo $core]} {
      set moves {}
      foreach box $macros {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $halo && $x < $x1 + $halo && $y > $y0 - $halo && $y < $y1 + $halo} {
          lappend moves [list [expr {$x - ($x0 - $halo - $units)}] [expr {$x0 - $halo - $units}]]
          lappend moves [list [expr {$x1 + $halo + $units - $x}] [expr {$x1 + $halo + $units}]]
        }
      }
      set moved ""
      foreach move [lsort -integer -index 0 $moves] {
        if {![::spare_blocked [lindex $move 1] $y $macros $halo $core]} {
          set moved [lindex $move 1]
          break
        }
      }
      if {$moved eq ""} continue
      set x $moved
    }
    set near 0
    foreach point $points {
      if {abs([lindex $point 0] - $x) < $spacing && abs([lindex $point 1] - $y) < $spacing} {
        set near 1
      }
    }
    if {!$near} {
      lappend points [list $x $y]
    }
  }
}

set module 0
foreach point $points {
  set name [format "%sspare_%02d" $prefix $module]
  set high [::eco_new_cell TIEHIx1_ASAP7_75t_R ${name}_tie_high]
  set low [::eco_new_cell TIELOx1_ASAP7_75t_R ${name}_tie_low]
  set high_net [::eco_new_net ${name}_high]
  set low_net [::eco_new_net ${name}_low]
  [$high findITerm H] connect $high_net
  [$low findITerm L] connect $low_net
  set cells [list $high $low]
  foreach {role master} $spare_cells {
    set inst [::eco_new_cell $master ${name}_$role]
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        $iterm connect $low_net
      }
    }
    lappend cells $inst
  }
  foreach inst $cells {
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
    lappend inserted $inst
  }
  lappend inserted_nets $high_net $low_net
  dict set touched [$low_net getName] 1
  utl::info FLW 96 [format "%s: %d cells at (%.1f, %.1f) um" $name [llength $cells] [expr {[lindex $point 0] / double($units)}] [expr {[lindex $point 1] / double($units)}]]
  incr module
}
utl::info FLW 96 "$module spare modules, [llength $inserted] cells inserted with the revision bits"
