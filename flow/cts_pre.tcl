# clock wires
# the tree routes on M5, whose resistance is less than half the platform's
# default clock wire
set_wire_rc -clock -layer M5

# macro clock pins
# the macros are sinks of the register tree; their pins are asked 62 ps
# early, so that they lead the registers that drive them by 40 to 80 ps at
# SS, and the tree builder turns that latency into skew and removes it
set macro_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "lib_pin_name =~ *clk"]
if {[llength $macro_clocks] != 24} {
  utl::error FLW 20 "[llength $macro_clocks] macro clock pins found, 24 expected"
}
set_clock_latency -62 $macro_clocks

# clock gates at the tree's threshold (CLOCK_GATE_VT=SL)
# The design's clock gates come as ICGx1 at the regular threshold, and the
# tree's buffers at the super-low one. The builder balances the gated
# branches at SS; at FF the regular-threshold gate gains more than the
# buffers, and on layout-08 the gated port registers arrived up to 17 ps
# before the others there (they lay within 10 ps at SS). With the gates at
# the super-low threshold, layout-09's port registers spanned 13.5 ps at FF
# against 27.1, but the builder made a tree 88 ps later (378 ps at the port
# registers, over the 365 ps target), as it did on layout-07 for a 4 ps
# change of the macro lead; so the gates stay at the regular threshold by
# default until the builder's deep trees are understood.
set gate_vt [expr {[info exists ::env(CLOCK_GATE_VT)] ? $::env(CLOCK_GATE_VT) : "R"}]
if {$gate_vt ne "R"} {
  set db [ord::get_db]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(ICGx[0-9a-zA-Z]+)_ASAP7_75t_R$} $name -> base]} {
      set master [$db findMaster ${base}_ASAP7_75t_$gate_vt]
      if {$master eq "NULL"} {
        utl::error FLW 24 "no ${base}_ASAP7_75t_$gate_vt for [$inst getName]"
      }
      $inst swapMaster $master
      incr swapped
    }
  }
  utl::info FLW 25 "$swapped clock gates at the $gate_vt threshold"
}
