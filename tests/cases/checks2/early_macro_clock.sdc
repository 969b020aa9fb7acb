source tests/cases/checks2/tiny_sram.sdc

# the macro clock is stated 400 ps ahead of its registers, far past the
# specification's 40 to 80 ps, which takes the input paths below setup and
# the read paths below hold
set_clock_latency -400 [get_pins memory/clk]
