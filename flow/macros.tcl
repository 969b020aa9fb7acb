source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
lassign [floorplan::core] core_left core_bottom core_right core_top

# vertex memories
# macro 0 of each bank in the north row, macro 1 in the south row
lassign [floorplan::master_size fakeram7_64x256] ram_width ram_height

# the macros' pins are on M4, so each macro's y is a multiple of the M4 track
# pitch, which puts every pin centre on a track
set track_pitch 0.048
proc on_track {y pitch direction} {
  format %.3f [expr {$direction eq "up" ? ceil($y / $pitch - 1e-6) * $pitch : floor($y / $pitch + 1e-6) * $pitch}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set name [$inst getName]
  if {![regexp {g_bank\\?\[(\d+)\\?\]\..*u_mem(\d+)} $name -> bank macro]} {
    utl::error FLW 1 "no bank and macro index in $name"
  }
  lassign [floorplan::bank_column $bank] x orientation
  set y [expr {$macro % 2 ? [on_track $core_bottom $track_pitch up] : [on_track [expr {$core_top - $ram_height}] $track_pitch down]}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# slot table memories
# a row of four at the north side of the central region, near the reference ingress
lassign [floorplan::master_size fakeregfile_64x64] table_width table_height
lassign [floorplan::central_region] central_left central_right
set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend tables [$inst getName]
  }
}
set spacing 12.0
set row_width [expr {[llength $tables] * $table_width + ([llength $tables] - 1) * $spacing}]
set x [floorplan::snap [expr {($central_left + $central_right - $row_width) / 2}]]
set y [on_track [expr {$core_top - 12.0 - $table_height}] $track_pitch down]
foreach name [lsort -dictionary $tables] {
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  set x [floorplan::snap [expr {$x + $table_width + $spacing}]]
}

# keep-outs
# a hard blockage around every macro keeps cells off its pins and edges
set halo 1.5
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - [floorplan::dbu $halo]}] [expr {[$box yMin] - [floorplan::dbu $halo]}] \
    [expr {[$box xMax] + [floorplan::dbu $halo]}] [expr {[$box yMax] + [floorplan::dbu $halo]}]
}

# fences
# the logic of each bank pair stays in the pair's columns, and no other logic
# goes there, so that only the pair's own buses cross the macro columns
set fence_type EXCLUSIVE
set groups {}
foreach bank {0 1 2 3 4 5 6 7} {
  set pair [expr {$bank / 2}]
  lassign [floorplan::bank_column $bank] x
  if {$bank % 2 == 0} {
    set left($pair) $x
  } else {
    set right($pair) [expr {$x + $ram_width}]
  }
}
foreach pair {0 1 2 3} {
  set region [odb::dbRegion_create $block bank_pair_$pair]
  $region setRegionType $fence_type
  odb::dbBox_create $region [floorplan::dbu $left($pair)] [floorplan::dbu $core_bottom] \
    [floorplan::dbu $right($pair)] [floorplan::dbu $core_top]
  set group [odb::dbGroup_create $region bank_pair_$pair]
  dict set groups $pair $group
}
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^g_bank\\?\[(\d+)\\?\]\.u_bank/} [$inst getName] -> bank]} {
    [dict get $groups [expr {$bank / 2}]] addInst $inst
    incr members
  }
}
if {!$members} {
  utl::error FLW 4 "no bank cells found for the fences"
}
utl::info FLW 3 "$members cells in the bank pair fences"
