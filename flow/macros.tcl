source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
lassign [floorplan::core] core_left core_bottom core_right core_top

# vertex memories
# macro 0 of each bank in the north row, macro 1 in the south row
lassign [floorplan::master_size fakeram7_64x256] ram_width ram_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set name [$inst getName]
  if {![regexp {g_bank\\?\[(\d+)\\?\]\..*u_mem(\d+)} $name -> bank macro]} {
    utl::error FLW 1 "no bank and macro index in $name"
  }
  lassign [floorplan::bank_column $bank] x orientation
  set y [expr {$macro % 2 ? $core_bottom : $core_top - $ram_height}]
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
set y [expr {$core_top - 12.0 - $table_height}]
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
