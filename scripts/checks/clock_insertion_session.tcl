# usage: openroad -no_init -exit clock_insertion_session.tcl, with CHECK_DEF,
# CHECK_SDC, CHECK_CORNER (SS or FF), CHECK_PORTS, CHECK_RESULT and optionally
# CHECK_SPEF set

set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set corner $::env(CHECK_CORNER)
set dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

# layout and libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeregfile_64x64.lef
foreach vt {RVT LVT SLVT} {
  dict for {group date} $dates {
    set lib [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
    if {[llength $lib] != 1} {
      error "no $group $vt library at $corner"
    }
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_def $::env(CHECK_DEF)

set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}

# an ideal clock gives no figure, so a layout without a tree stops here
set tree_built 1
foreach port {core_clk reg_clk} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm ne "NULL" && [llength [[$bterm getNet] getITerms]] > 16} {
    set tree_built 0
  }
}
if {!$tree_built} {
  set result [open $::env(CHECK_RESULT) w]
  puts $result "# no clock tree"
  close $result
  exit
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  set divider [lindex [exec grep -m1 DIVIDER $::env(CHECK_SPEF)] 1]
  sta::set_path_divider $divider
  read_spef $::env(CHECK_SPEF)
  sta::set_path_divider /
  with_output_to_variable annotation {report_parasitic_annotation}
  set unannotated unknown
  regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
  set parasitics "extracted, $unannotated drivers without parasitics"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
worst_slack -max

# rising-edge clock arrival at a pin in ps, midway between early and late
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      return ""
    }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# clock pin of every register, macros aside
set register_clock {}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_full_name [$pin instance]]
    if {[get_property [$pin instance] ref_name] in $macro_masters} continue
    dict set register_clock $cell [list [get_name $clock] $pin]
  }
}

set result [open $::env(CHECK_RESULT) w]
puts $result "# clocks propagated, parasitics $parasitics"

# port registers: those that launch or capture a path of a functional port
set inputs {}
set outputs {}
foreach port [get_ports -quiet $::env(CHECK_PORTS)] {
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } elseif {[get_property $port direction] eq "output"} {
    lappend outputs $port
  }
}
set port_cells {}
if {[llength $inputs]} {
  lappend port_cells {*}[get_fanout -from $inputs -endpoints_only -only_cells]
}
if {[llength $outputs]} {
  lappend port_cells {*}[get_fanin -to $outputs -startpoints_only -only_cells]
}
set port_arrivals {}
foreach cell $port_cells {
  set name [get_full_name $cell]
  if {![dict exists $register_clock $name]} continue
  lassign [dict get $register_clock $name] clock pin
  dict set port_arrivals $clock $name [arrival $pin]
}
foreach clock [all_clocks] {
  set clock [get_name $clock]
  if {![dict exists $port_arrivals $clock]} {
    puts $result [join [list ports $clock 0] \t]
    continue
  }
  set times [dict values [dict get $port_arrivals $clock]]
  if {"" in $times} {
    puts $result [join [list ports $clock [llength $times] unknown] \t]
    continue
  }
  set times [lsort -real $times]
  set first [lindex $times 0]
  set last [lindex $times end]
  puts $result [join [list ports $clock [llength $times] $first [mean $times] $last [expr {$last - $first}]] \t]
}

# advance of each macro clock pin over the registers that drive the inputs it samples
foreach master $macro_masters {
  foreach inst [get_cells -quiet -filter "ref_name == $master" *] {
    set clock_pins {}
    set data_pins {}
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin direction] ne "input"} continue
      if {[sta::is_clock $pin]} {
        lappend clock_pins $pin
      } else {
        lappend data_pins $pin
      }
    }
    if {![llength $clock_pins]} {
      puts $result [join [list sram "[get_full_name $inst] (no clock)" 0 unknown] \t]
    }
    foreach clock_pin $clock_pins {
      set sampled [lmap pin $data_pins { if {![llength [get_timing_edges -from $clock_pin -to $pin]]} continue; set pin }]
      set drivers {}
      if {[llength $sampled]} {
        foreach cell [get_fanin -to $sampled -startpoints_only -only_cells] {
          set name [get_full_name $cell]
          if {[dict exists $register_clock $name]} {
            lappend drivers [arrival [lindex [dict get $register_clock $name] 1]]
          }
        }
      }
      set macro_arrival [arrival $clock_pin]
      if {![llength $drivers] || "" in $drivers || $macro_arrival eq ""} {
        puts $result [join [list sram [get_full_name $clock_pin] [llength $drivers] unknown] \t]
        continue
      }
      set driver_mean [mean $drivers]
      puts $result [join [list sram [get_full_name $clock_pin] [llength $drivers] [expr {$driver_mean - $macro_arrival}] $macro_arrival $driver_mean] \t]
    }
  }
}
close $result
