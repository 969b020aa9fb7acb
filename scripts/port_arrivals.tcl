# clock arrival at each port register of the routed layout (6_final.odb and
# its SPEF), at the slow and fast corners: `make port-arrivals`, which writes
# PORT_ARRIVALS (a tab-separated table) and sums it up with
# scripts/port_arrivals.py. Port registers are those that capture a path from
# an input or launch one to an output of the functional ports, as the own
# check clock_insertion takes them; clock gates are left out.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# clock and rising-edge arrival at a pin, midway between early and late
proc arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp {\((core_clk|reg_clk) \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2.0}]]
  }
  return [list unknown ""]
}

set inputs {}
set outputs {}
foreach port [get_ports {vw_* rs_* sa_* pp_* rp_*}] {
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}
set cells [concat [get_fanout -from $inputs -endpoints_only -only_cells] [get_fanin -to $outputs -startpoints_only -only_cells]]
set seen {}
set out [open $::env(PORT_ARRIVALS) w]
puts $out "# register\tmaster\tx_um\ty_um\tleaf_driver\tclock\tslow_ps\tfast_ps\tleaf_net"
foreach cell $cells {
  set name [get_full_name $cell]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
  set ck [$inst findITerm CLK]
  if {$ck eq "NULL"} continue
  set net [$ck getNet]
  set driver "none"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  set box [$inst getBBox]
  lassign [arrival [sta::db_to_sta_pin $ck] slow] clock slow
  lassign [arrival [sta::db_to_sta_pin $ck] fast] - fast
  puts $out [join [list $name [[$inst getMaster] getName] \
    [format %.2f [expr {[$box xMin] / double($units)}]] [format %.2f [expr {[$box yMin] / double($units)}]] \
    $driver $clock $slow $fast [$net getName]] \t]
}
close $out
