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
