# the hold cell
# Hold repair pads with the kit's weakest buffer, HB1xp67 at the regular
# threshold: it gives the most delay for its area and power, and its pins lie
# on M1 as those of the other buffers (the router reached all of them in
# runs/hold-01.rst). The platform's list keeps the *xp* cells out of every
# other step. Setup repair comes first with the whole list, then hold repair
# with no other buffer to choose from, and with the router's options from
# LAYOUT_HOOKS (there: pad only the ends that miss the margin, as the
# repair by default also padded ends that met it, over a thousand cells on
# global routes; runs/hold-01.rst). HOLD_CELL names another cell, or none
# for the repair's own choice.
set ::hold_cell HB1xp67_ASAP7_75t_R
set ::hold_repair_options {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
if {[info exists ::env(HOLD_CELL)]} {
  set ::hold_cell $::env(HOLD_CELL)
}

proc ::hold_cell_buffers {} {
  set others {}
  foreach cell [get_lib_cells */*] {
    set name [get_name $cell]
    if {$name eq $::hold_cell} continue
    if {[string match BUF* $name] || [string match HB* $name]} {
      lappend others $cell
    }
  }
  return $others
}

# runs a hold repair (its arguments) with the hold cell as the only buffer
proc ::hold_repair {args} {
  if {$::hold_cell eq ""} {
    repair_timing -hold {*}$::hold_repair_options {*}$args
    return
  }
  set others [::hold_cell_buffers]
  set_dont_use $others
  unset_dont_use [get_lib_cells */$::hold_cell]
  set status [catch {repair_timing -hold {*}$::hold_repair_options {*}$args} message]
  unset_dont_use $others
  set_dont_use [get_lib_cells */$::hold_cell]
  if {[info exists ::env(DONT_USE_CELLS)]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  if {$status} {
    error $message
  }
}

# the flow's repair helper, setup and then hold
if {[info commands ::flow_repair_timing_helper] eq "" && [info commands ::repair_timing_helper] ne ""} {
  rename ::repair_timing_helper ::flow_repair_timing_helper
}
proc ::repair_timing_helper {args} {
  ::flow_repair_timing_helper -setup {*}$args
  # the hold paths that the repair will pad, by origin
  if {[info commands ::hold_probe] ne "" && [info exists ::hold_probe_stage]} {
    ::hold_probe $::env(HOLD_SLACK_MARGIN) [file join $::env(REPORTS_DIR) hold_before_repair_$::hold_probe_stage.rpt]
  }
  set hold_args {}
  if {[info exists ::env(HOLD_SLACK_MARGIN)]} {
    lappend hold_args -hold_margin $::env(HOLD_SLACK_MARGIN)
  }
  ::hold_repair {*}$hold_args -verbose {*}$args
}
