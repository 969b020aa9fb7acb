# hold paths after the tree and before repair, by origin
# For each scene, every endpoint under the repair's hold target is put in one
# class (scan input, input port, SRAM output, register) and counted; the worst
# paths of each class are listed with the clock arrival at launch and capture.
# Written to hold_before_repair.rpt in the reports folder.

proc ::probe_rise_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp {\((core_clk|reg_clk) \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc ::probe_clock_pin {inst} {
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
    if {[sta::is_clock $pin]} { return $pin }
  }
  return ""
}

proc ::hold_probe {target file} {
  # the port budgets' own procedures, which a written SDC leaves out
  if {[info commands ::clock_arrival::sinks] eq ""} {
    set ::clock_tree_built 1
    uplevel #0 {source /opt/signoff/sdc.tcl}
  }
  set out [open $file w]
  # a port's data is launched at the mean register arrival, as the port
  # budgets count it
  set found {}
  foreach clock {core_clk reg_clk} {
    dict set found $clock [::clock_arrival::sinks $clock]
  }
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set means {}
    foreach clock {core_clk reg_clk} {
      dict set means $clock [::clock_arrival::mean [dict get $found $clock $scene]]
    }
    set ends [find_timing_paths -path_delay min -scene $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max [sta::time_sta_ui [expr {$target * 1e-12}]] -sort_by_slack]
    set classes {}
    foreach pe $ends {
      set start [get_property $pe startpoint]
      set end [get_property $pe endpoint]
      set slack [expr {[$pe slack] * 1e12}]
      set end_inst [$end instance]
      set end_pin [get_property $end lib_pin_name]
      set end_name [get_full_name $end_inst]
      if {[llength [get_ports -quiet [get_full_name $start]]]} {
        set class "input port"
        set launch [dict get $means core_clk]
        if {[string match rp_* [get_full_name $start]] || [get_full_name $start] eq "scan_in\[11\]"} {
          set launch [dict get $means reg_clk]
        }
      } else {
        set start_inst [$start instance]
        set master [get_property $start_inst ref_name]
        if {[string match fake* $master]} {
          set class "SRAM output"
        } elseif {$end_pin eq "SI"} {
          set class "scan input"
        } else {
          set class "register"
        }
        set launch_pin [::probe_clock_pin $start_inst]
        set launch [expr {$launch_pin eq "" ? "" : [::probe_rise_arrival $launch_pin $scene]}]
      }
      if {[string match *skid* $end_name]} {
        append class " (skid)"
      }
      set capture_pin [::probe_clock_pin $end_inst]
      set capture [expr {$capture_pin eq "" ? "" : [::probe_rise_arrival $capture_pin $scene]}]
      dict lappend classes $class [list $slack [get_full_name $start] [get_full_name $end] $launch $capture]
    }
    puts $out "scene $scene: [llength $ends] endpoints under ${target} ps of hold slack"
    dict for {class paths} $classes {
      set skews {}
      foreach path $paths {
        lassign $path slack start end launch capture
        if {[string is double -strict $launch] && [string is double -strict $capture]} {
          lappend skews [expr {$capture - $launch}]
        }
      }
      set mean_skew [expr {[llength $skews] ? [format %.1f [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}]] : "n/a"}]
      puts $out [format "  %-24s %6d endpoints, capture minus launch clock %s ps on average (a port launches at the mean register arrival)" $class [llength $paths] $mean_skew]
      foreach path [lrange [lsort -real -index 0 $paths] 0 4] {
        lassign $path slack start end launch capture
        puts $out [format "    slack %7.1f  launch %-8s capture %-8s %s -> %s" $slack \
          [expr {[string is double -strict $launch] ? [format %.1f $launch] : $launch}] \
          [expr {[string is double -strict $capture] ? [format %.1f $capture] : $capture}] $start $end]
      }
    }
  }
  close $out
}
