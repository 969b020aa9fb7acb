# resets
# the reset pins are asynchronous and enter through two-flop synchronizers, so
# they keep a one-cycle bound on the wire to the first stage and no hold check;
# the delays only give the bounded paths a start
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay 888 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# register port crossing
# the request and acknowledge pass two-flop synchronizers and the address and
# data are held stable while sampled, so paths between the two clocks keep a
# one-cycle bound on their delay and have no hold check
set_max_delay 888 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 888 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
