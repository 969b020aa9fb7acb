# after the tree
# the tree is built, so the port budgets now count from the mean register
# clock arrival; the constraints are read again for that
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
estimate_parasitics -placement

# latency of the core_clk edge at a pin, midway between early and late
proc ::clock_arrival_at {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp {\(core_clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# lead of each macro clock pin over the registers that drive the macro
proc ::macro_clock_lead {} {
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set low 1e9
    set high -1e9
    foreach cell [get_cells -filter "ref_name =~ fake*"] {
      set total 0.0
      set count 0
      foreach start [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -flat] {
        if {![get_property $start is_register_clock]} continue
        set latency [::clock_arrival_at $start $scene]
        if {$latency ne ""} {
          set total [expr {$total + $latency}]
          incr count
        }
      }
      foreach pin [get_pins -of_objects $cell -filter "lib_pin_name =~ *clk"] {
        set clock [::clock_arrival_at $pin $scene]
        if {!$count || $clock eq ""} {
          utl::error FLW 22 "no latency for [get_full_name $pin] or its launch registers"
        }
        set lead [expr {$total / $count - $clock}]
        set low [expr {min($low, $lead)}]
        set high [expr {max($high, $lead)}]
        puts [format "macro clock lead %-6s %-48s %6.1f ps" $scene [get_full_name $pin] $lead]
      }
    }
    utl::info FLW 23 [format "macro clock lead at %s: %.1f to %.1f ps" $scene $low $high]
  }
}
::macro_clock_lead

# repair
repair_timing_helper
detailed_placement
estimate_parasitics -placement
::macro_clock_lead
