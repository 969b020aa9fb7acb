# usage: run by the layout tool with -exit, with STAGE_DB, REPORT_DIR and REPORT_LIBS set
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# timing at SS in the functional mode
report_worst_slack -max > $report_dir/wns.rpt
report_tns >> $report_dir/wns.rpt
report_wns >> $report_dir/wns.rpt
report_checks -path_delay max -path_group core_clk -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout input_pins} -digits 1 > $report_dir/worst_paths.rpt
report_checks -path_delay max -path_group core_clk -group_path_count 200 -endpoint_path_count 1 -format end > $report_dir/worst_endpoints.rpt

# the SRAM read path first
set read_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_64x256"] -filter "direction == output"]
report_checks -path_delay max -through $read_pins -to [get_cells {u_read_xbar.g_port*.port_q*}] -group_path_count 5 -fields {slew cap fanout input_pins} -digits 1 > $report_dir/sram_read_path.rpt
report_checks -path_delay max -through $read_pins -group_path_count 5 -fields {slew cap fanout input_pins} -digits 1 > $report_dir/sram_out_path.rpt
set write_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_64x256"] -filter "direction == input"]
report_checks -path_delay max -to $write_pins -group_path_count 3 -fields {slew cap fanout input_pins} -digits 1 > $report_dir/sram_input_path.rpt

# every SRAM path against the 45 ps margin
source flow/sram_paths.tcl
set sram_failures [sram_check setup 45 $report_dir/sram_setup.rpt]

# size
set block [ord::get_db_block]
set cells 0
set flops 0
set slvt 0
set area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {[string match "TAPCELL*" [$master getName]]} continue
  incr cells
  set area [expr {$area + $size}]
  if {[regexp {^(SDFH|DFFHQN|DFFHQ)} [$master getName]]} {
    incr flops
  }
  if {[string match "*_75t_SL" [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set summary [open $report_dir/size.rpt w]
puts $summary [format "cells %d (taps aside), flops %d, SLVT %.1f%%" $cells $flops [expr {100.0 * $slvt / $cells}]]
puts $summary [format "cell area %.0f um2, macro area %.0f um2, core %.0f um2 (%.2f x %.2f um)" $area $macro_area $core_area [expr {[$core dx] / 1e3}] [expr {[$core dy] / 1e3}]]
puts $summary [format "utilization %.1f%%, macros included" [expr {100 * ($area + $macro_area) / $core_area}]]
close $summary

# congestion by a global route estimate, which takes minutes
if {[info exists ::env(CONGESTION)] && $::env(CONGESTION)} {
  set_global_routing_layer_adjustment M2-M7 0.3
  set_routing_layers -signal M2-M7
  global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt
}

if {$sram_failures} {
  utl::error FLW 30 "$sram_failures SRAM pin groups under 45 ps of setup slack"
}
