# a port that the block lacks
set_input_delay -clock core_clk -max 500 [get_ports vw_strobe]
