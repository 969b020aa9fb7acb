# the specification's SRAM slack and lead, in ps
set ::sram_slack 45
set ::sram_lead_range {40 80}

proc ::macro_clock_pins {} {
  get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "lib_pin_name =~ *clk"
}

# hold and setup targets of the SRAM inputs
# repair aims at HOLD_SLACK_MARGIN everywhere; the macro clock pins get the
# SRAM slack on top of the clocks' 8 ps of hold uncertainty, so that repair
# pads the SRAM inputs alone that much further. Setup likewise: on top of the
# clocks' 25 ps, so that the repairs, which aim setup at 0, keep the SRAM
# inputs' setup margin as well (layout-06 left 24.3 ps at one write data pin
# without it)
proc ::sram_hold_target {} {
  set_clock_uncertainty -hold [expr {8 + $::sram_slack}] [::macro_clock_pins]
  set_clock_uncertainty -setup [expr {25 + $::sram_slack}] [::macro_clock_pins]
  # paths out of the SRAMs: the registers that capture the read data get the
  # same setup target at their clock pins. layout-08 left 30.8 ps out of one
  # macro's read data, a path that had 34.2 ps at the tree and was never a
  # target of the repairs; layout-10, with the target, passed every SRAM
  # path group at 55.0 ps or more (runs/layout-10.rst). SRAM_READ_TARGET=0
  # leaves it out, as before layout-11.
  if {[info exists ::env(SRAM_READ_TARGET)] && !$::env(SRAM_READ_TARGET)} {
    return
  }
  set macros [get_cells -filter "ref_name =~ fake*"]
  set outputs [get_pins -of_objects $macros -filter "direction == output"]
  set captures {}
  foreach cell [get_fanout -from $outputs -endpoints_only -only_cells -flat] {
    if {[string match fake* [get_property $cell ref_name]]} continue
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
      lappend captures $pin
    }
  }
  if {[llength $captures]} {
    set_clock_uncertainty -setup [expr {25 + $::sram_slack}] $captures
  }
  utl::info FLW 26 "[llength $captures] register clock pins capture SRAM read data"
}

# worst hold (or, with "max", setup) slack at the SRAM inputs, against the
# sign-off uncertainty
proc ::sram_hold_worst {{check min}} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "direction == input"] {
    if {[sta::is_clock $pin]} continue
    set slack [get_property $pin slack_$check]
    if {$slack ne "" && $slack ne "INF" && abs($slack) < 1e29} {
      set worst [expr {min($worst, $slack + $::sram_slack)}]
    }
  }
  return $worst
}

# the macro leaf nets and buffers stay as the tree builder left them during
# later repairs; detailed routing gets them back free
proc ::hold_macro_clock_leaves {hold} {
  foreach pin [::macro_clock_pins] {
    set net [get_nets -of_objects $pin]
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    if {$hold} {
      set_dont_touch $net
      set_dont_touch $driver
    } else {
      unset_dont_touch $net
      unset_dont_touch $driver
    }
  }
}

# latency of the core_clk edge at a pin, midway between early and late
proc ::clock_arrival_at {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp {\(core_clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# lead of each macro clock pin over the registers that drive the macro;
# returns the range of each scene, and keeps each pin's lead in ::macro_leads
# (scene, pin)
proc ::macro_clock_lead {} {
  set ranges {}
  set ::macro_leads {}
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
        dict set ::macro_leads $scene [get_full_name $pin] $lead
        puts [format "macro clock lead %-6s %-48s %6.1f ps" $scene [get_full_name $pin] $lead]
      }
    }
    utl::info FLW 23 [format "macro clock lead at %s: %.1f to %.1f ps" $scene $low $high]
    dict set ranges $scene [list $low $high]
  }
  return $ranges
}
