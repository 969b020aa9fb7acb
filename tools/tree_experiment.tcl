# The tree experiment of runs/tree-02.rst: from the placed database
# (3_place.odb), the clock tree as the flow builds it (cts_pre.tcl and
# CTS_ARGS), the port registers' core_clk arrivals and the macro clock lead
# on estimates from the extraction rules; then, where EXP_REPAIR holds its
# options, the router's repair_clock_tree and the same figures again. Run
# through the flow's run target with RUN_SCRIPT set to this file, EXP_FLOW to
# the flow folder and the flow's DONT_USE_CELLS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set flow $::env(EXP_FLOW)
source $flow/cts_pre.tcl
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis {*}$::env(CTS_ARGS)
estimate_parasitics -placement
detailed_placement
source $flow/sram_clocks.tcl
source $flow/hold_cell.tcl
set_wire_rc -clock -layer M5
::global_route_estimates
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
proc arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp {\((core_clk|reg_clk) \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2.0}]]
  }
  return ""
}
set inputs {}; set outputs {}
foreach port [get_ports {vw_* rs_* sa_* pp_* rp_*}] {
  if {[get_property $port direction] eq "input"} {lappend inputs $port} else {lappend outputs $port}
}
set ::port_cells {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] [get_fanin -to $outputs -startpoints_only -only_cells]] {
  if {[string match ICG* [get_property $cell ref_name]]} continue
  if {[get_property $cell ref_name] eq ""} continue
  dict set ::port_cells [get_full_name $cell] 1
}
proc spread {label} {
  estimate_parasitics -placement
  foreach scene {slow fast} {
    set times {}
    foreach name [dict keys $::port_cells] {
      set pin [get_pins -quiet $name/CLK]
      if {$pin eq ""} continue
      set a [arrival $pin $scene]
      if {[lindex $a 0] ne "core_clk"} continue
      lappend times [lindex $a 1]
    }
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "SPREAD %s %s: %d port registers, %.1f to %.1f, mean %.1f, range %.1f, worst from mean %.1f" $label $scene [llength $times] [lindex $times 0] [lindex $times end] $mean [expr {[lindex $times end]-[lindex $times 0]}] [expr {max([lindex $times end]-$mean, $mean-[lindex $times 0])}]]
  }
  ::macro_clock_lead
  puts "SPREAD $label worst setup [worst_slack -max] hold [worst_slack -min]"
}
spread tree
if {[info exists ::env(EXP_REPAIR)] && $::env(EXP_REPAIR) ne ""} {
  repair_clock_tree {*}$::env(EXP_REPAIR)
  detailed_placement
  spread repaired
}
