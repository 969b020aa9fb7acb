# usage: openroad -no_init -exit sram_paths_session.tcl, with CHECK_DEF, CHECK_SDC,
# CHECK_CORNER (SS or FF), CHECK_CHECKS (setup, hold or both), CHECK_RESULT and
# optionally CHECK_SPEF set; one mode and one corner per session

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

# macros are the block masters of the layout
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}

# a clock port that still drives more than a few pins has no tree yet, and
# its clock stays ideal
set tree_built 1
foreach port {core_clk reg_clk} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm ne "NULL" && [llength [[$bterm getNet] getITerms]] > 16} {
    set tree_built 0
  }
}
set ::clock_tree_built $tree_built
read_sdc $::env(CHECK_SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# parasitics from extraction where given, else from placement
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
report_worst_slack -max

# worst slack of each pin group of each macro; a pin that no path reaches
# fails unless it is held constant
set result [open $::env(CHECK_RESULT) w]
puts $result "# clocks [expr {$tree_built ? "propagated" : "ideal, no clock tree"}], parasitics $parasitics"
foreach check $::env(CHECK_CHECKS) {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  foreach master $macro_masters {
    foreach inst [get_cells -quiet -filter "ref_name == $master" *] {
      set groups {}
      foreach pin [get_pins -of_objects $inst] {
        set direction [get_property $pin direction]
        if {$direction ni {input output}} continue
        if {[sta::is_clock $pin]} continue
        set name [get_property $pin lib_pin_name]
        set group [regsub {\[\d+\]$} $name ""]
        set slack [get_property $pin slack_$side]
        if {$slack ne "" && $slack ne "INF" && abs($slack) < 1e29} {
          dict lappend groups $group [list $slack $name]
        } elseif {$direction eq "input" && [sta::pin_sim_logic_value $pin] in {0 1}} {
          dict lappend groups $group [list constant $name]
        } else {
          dict lappend groups $group [list untimed $name]
        }
      }
      dict for {group values} $groups {
        set timed [lsearch -all -inline -not -regexp -index 0 $values {^(untimed|constant)$}]
        set untimed [lsearch -all -inline -index 0 $values untimed]
        if {[llength $untimed]} {
          lassign [lindex $untimed 0] worst pin
        } elseif {[llength $timed]} {
          lassign [lindex [lsort -real -index 0 $timed] 0] worst pin
        } else {
          lassign [lindex $values 0] worst pin
        }
        puts $result [join [list $check $corner [get_full_name $inst] $group [llength $values] $worst $pin] \t]
      }
    }
  }
}
close $result
