source tests/cases/checks2/tiny_sram.sdc

# the clock reaches the port at 400 ps, so every register's clock arrives
# later than release 1.2's 365 ps of insertion at the port registers
set_clock_latency -source 400 [get_clocks core_clk]
