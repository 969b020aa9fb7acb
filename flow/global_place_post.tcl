# after the first global placement
# the chains are stitched by location first, so that the layout checks see
# the final netlist
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] layout_checks.tcl]

# the bank pair fences have placed the banks' logic; they are lifted before
# repair, which adds no buffers while cells are fenced
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
