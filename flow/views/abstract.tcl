read_db $::env(VIEWS_DB)

# abstract
# every layer that the block uses is blocked over the die, apart from the pins
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

# obstructions on the signal layers only
# M8 and M9 hold nothing but the supply straps, which are the block's pins, so
# the top joins them anywhere; the threshold implants are no routing layers
set routing {M1 M2 M3 M4 M5 M6 M7}
set lef [open $::env(VIEWS_LEF)]
set lines [split [read $lef] \n]
close $lef
set kept {}
set inside 0
set keep 1
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
    set inside 0
    set keep 1
  } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set keep [expr {$layer in $routing}]
  }
  if {$keep} {
    lappend kept $line
  }
}
set lef [open $::env(VIEWS_LEF) w]
puts -nonewline $lef [join $kept \n]
close $lef

# netlists
# a master without a signal pin has no logic function (taps, fill and decap);
# tie cells drive constants and stay in the logical netlist
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lmap terminal [$master getMTerms] {
      if {[$terminal getSigType] in {POWER GROUND}} continue
      set terminal
    }]
    if {![llength $signals]} {
      lappend physical_only [$master getName]
    }
  }
}
puts "physical-only masters: [llength $physical_only]"
write_verilog -remove_cells $physical_only $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEWS_PHYSICAL_NETLIST)
