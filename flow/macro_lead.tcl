# SRAM clock lead repair on the routed database
# The specification asks each SRAM clock pin to lead the registers that drive
# the macro by 40 to 80 ps at SS. The tree builder meets the lead on its own
# estimates, and each macro gets a leaf buffer of its own; once routed, the
# branches of some macros come later than the tree step estimated (on
# layout-10, g_bank[7].u_bank/u_mem1's lead fell from 53.1 ps after the tree
# to 37.5 ps routed, while the macros of banks 0 to 3 lost 0 to 4 ps).
# The builder feeds the leaves of neighbouring macros from a buffer that a
# buffer with no other load drives. For a macro that leads by less than the
# floor, that single-load buffer skips a level: it joins the net that feeds
# the buffer above it, takes that buffer's size and place, and so drives the
# wire that the buffer above drove towards it. The move stands where no
# register is below it and every macro below leads by more than before and
# by no more than the ceiling, timed at once with estimates for the changed
# nets. Where registers are below that buffer too, the macros' leaves
# under the buffer above their leaf buffers move instead to a new buffer of
# that one's size, fed one level higher and placed beside the buffer that fed
# the old one. Three earlier trials, which removed buffers or moved leaf
# buffers, are in runs/layout-11.rst.

namespace eval ::macro_lead {
  variable launch {}
}

# macro clock pins whose lead at the slow scene (from the last
# ::macro_clock_lead) is under floor ps, the lowest first
proc ::macro_lead::below {floor} {
  set pins {}
  dict for {pin lead} [dict get $::macro_leads slow] {
    if {$lead < $floor} {
      lappend pins [list $pin $lead]
    }
  }
  return [lmap entry [lsort -real -index 1 $pins] {lindex $entry 0}]
}

# lead of one macro clock pin at slow over the mean of the registers that
# drive its macro, as ::macro_clock_lead measures it
proc ::macro_lead::lead {pin_name} {
  variable launch
  set pin [get_pins $pin_name]
  set cell [get_cells -of_objects $pin]
  set key [get_full_name $cell]
  if {![dict exists $launch $key]} {
    set starts {}
    foreach start [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -flat] {
      if {[get_property $start is_register_clock]} {
        lappend starts $start
      }
    }
    dict set launch $key $starts
  }
  set total 0.0
  set count 0
  foreach start [dict get $launch $key] {
    set latency [::clock_arrival_at $start slow]
    if {$latency ne ""} {
      set total [expr {$total + $latency}]
      incr count
    }
  }
  set clock [::clock_arrival_at $pin slow]
  if {!$count || $clock eq ""} {
    return ""
  }
  return [expr {$total / $count - $clock}]
}

# the output pin that drives a net, or "" for none
proc ::macro_lead::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# macro clock pins below a net, through buffers; any other sink counts as
# "register"
proc ::macro_lead::macro_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set out [$inst findITerm Y]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend pins {*}[::macro_lead::macro_pins [$out getNet]]
      }
    } elseif {[string match fake* $master]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    } else {
      lappend pins "register"
    }
  }
  return $pins
}

# skips one level for the macros below a buffer that drives one buffer
# alone (above); returns the nets whose wires must go
proc ::macro_lead::skip {pin_names floor ceiling} {
  set changed {}
  foreach name $pin_names {
    set before [::macro_lead::lead $name]
    if {$before eq "" || $before >= $floor} continue
    # the first buffer on the way up that drives one buffer alone
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    set single ""
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
      set driver [::macro_lead::driver $net]
      if {$driver eq ""} break
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} break
      set sinks [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? "" : $iterm}}] ""]
      if {[llength $sinks] == 1 && [string match BUF* [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
        set single $inst
        break
      }
      set net [[$inst findITerm A] getNet]
    }
    if {$single eq ""} {
      utl::warn FLW 71 "$name: no buffer on its branch drives one buffer alone"
      continue
    }
    # the buffer above it, and the net that feeds that one
    set input [$single findITerm A]
    set home [$input getNet]
    set parent_driver [::macro_lead::driver $home]
    if {$parent_driver eq ""} continue
    set parent [$parent_driver getInst]
    if {![string match BUF* [[$parent getMaster] getName]]} {
      utl::warn FLW 71 "$name: [$single getName] is fed by [$parent getName], not a buffer"
      continue
    }
    set target [[$parent findITerm A] getNet]
    if {$target eq "NULL" || [llength [$target getBTerms]]} continue
    set below [::macro_lead::macro_pins [[$single findITerm Y] getNet]]
    if {[lsearch -exact $below register] >= 0} {
      utl::info FLW 72 "$name: [$single getName] also clocks registers"
      foreach net [::macro_lead::split $name $floor $ceiling] {
        dict set changed [$net getName] $net
      }
      continue
    }
    # the move: the buffer takes the level above's size and place
    set old_master [$single getMaster]
    set old_location [$single getLocation]
    $input disconnect
    $input connect $target
    $single swapMaster [$parent getMaster]
    $single setLocation {*}[$parent getLocation]
    set leads {}
    set worst_high -1e9
    set worst_low 1e9
    foreach pin_name $below {
      set lead [::macro_lead::lead [string map {\\ {}} $pin_name]]
      lappend leads [format "%s %.1f" $pin_name $lead]
      set worst_high [expr {max($worst_high, $lead)}]
      set worst_low [expr {min($worst_low, $lead)}]
    }
    if {$worst_high <= $ceiling && $worst_low > $before} {
      dict set changed [$home getName] $home
      dict set changed [$target getName] $target
      utl::info FLW 70 [format "%s (%s) moves from %s to %s beside %s: %s" [$single getName] [$old_master getName] \
        [$home getName] [$target getName] [$parent getName] [join $leads {, }]]
    } else {
      $input disconnect
      $input connect $home
      $single swapMaster $old_master
      $single setLocation {*}$old_location
      utl::warn FLW 71 [format "%s: moving %s would give %s" $name [$single getName] [join $leads {, }]]
    }
  }
  return [dict values $changed]
}

# the macro leaves under the buffer above a macro's leaf buffer move to a new
# buffer of that one's size, fed from one level higher and placed beside the
# buffer that fed the old one; the registers keep their branch. Returns the
# nets whose wires must go.
proc ::macro_lead::split {name floor ceiling} {
  set block [ord::get_db_block]
  set leaf_net [[sta::sta_to_db_pin [get_pins $name]] getNet]
  set leaf [::macro_lead::driver $leaf_net]
  if {$leaf eq ""} {return {}}
  set home [[[$leaf getInst] findITerm A] getNet]
  set parent [::macro_lead::driver $home]
  if {$parent eq ""} {return {}}
  set parent [$parent getInst]
  set feed [[$parent findITerm A] getNet]
  set grand [::macro_lead::driver $feed]
  if {$grand eq "" || ![string match BUF* [[[$grand getInst] getMaster] getName]]} {
    utl::warn FLW 71 "$name: no buffer feeds [$parent getName]"
    return {}
  }
  set grand [$grand getInst]
  set target [[$grand findITerm A] getNet]
  if {$target eq "NULL" || [llength [$target getBTerms]]} {return {}}
  # the leaves under the parent that clock macros alone, with their leads
  set leaves {}
  set pins {}
  foreach iterm [$home getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set below [::macro_lead::macro_pins [[$inst findITerm Y] getNet]]
    if {[llength $below] && [lsearch -exact $below register] < 0} {
      lappend leaves $iterm
      lappend pins {*}$below
    }
  }
  set before {}
  foreach pin $pins {
    lappend before [::macro_lead::lead [string map {\\ {}} $pin]]
  }
  # the new buffer and its net
  variable splits
  if {![info exists splits]} {
    set splits 0
  }
  incr splits
  set buffer [odb::dbInst_create $block [$parent getMaster] "clkbuf_lead_$splits"]
  $buffer setLocation {*}[$grand getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_lead_$splits"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $target
  [$buffer findITerm Y] connect $net
  foreach iterm $leaves {
    $iterm disconnect
    $iterm connect $net
  }
  set leads {}
  set high -1e9
  set gain 1e9
  foreach pin $pins old $before {
    set lead [::macro_lead::lead [string map {\\ {}} $pin]]
    lappend leads [format "%s %.1f to %.1f" $pin $old $lead]
    set high [expr {max($high, $lead)}]
    set gain [expr {min($gain, $lead - $old)}]
  }
  if {$high <= $ceiling && $gain > 0} {
    utl::info FLW 73 [format "clkbuf_lead_%d (%s) beside %s on %s takes %d leaves from %s: %s" $splits \
      [[$parent getMaster] getName] [$grand getName] [$target getName] [llength $leaves] [$home getName] [join $leads {, }]]
    return [list $home $target]
  }
  foreach iterm $leaves {
    $iterm disconnect
    $iterm connect $home
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  utl::warn FLW 71 [format "%s: a buffer beside %s would give %s" $name [$grand getName] [join $leads {, }]]
  return {}
}
