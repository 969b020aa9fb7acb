# port budgets of the functional modes, counted from the mean clock arrival
source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# vertex write
set_input_delay {*}$core_outside -max 400 [get_ports {vw_valid vw_slot[*] vw_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {vw_valid vw_slot[*] vw_data[*]}]
set_output_delay {*}$core_outside -max 400 [get_ports vw_ready]
set_output_delay {*}$core_outside -min 0 [get_ports vw_ready]

# reference stream
set rs_inputs [get_ports {rs_valid rs_slot[*] rs_count[*] rs_restart[*] rs_topology[*] rs_end_of_draw}]
set_input_delay {*}$core_outside -max 355 $rs_inputs
set_input_delay {*}$core_outside -min 0 $rs_inputs
set_output_delay {*}$core_outside -max 355 [get_ports rs_ready]
set_output_delay {*}$core_outside -min 0 [get_ports rs_ready]

# slot allocation
set_input_delay {*}$core_outside -max 400 [get_ports sa_ready]
set_input_delay {*}$core_outside -min 0 [get_ports sa_ready]
set_output_delay {*}$core_outside -max 400 [get_ports {sa_valid sa_slot[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {sa_valid sa_slot[*]}]

# primitive port
set pp_outputs [get_ports {pp_valid pp_tri_valid[*] pp_vertex[*] pp_winding[*] pp_provoking[*] pp_end_of_draw}]
set_input_delay {*}$core_outside -max 320 [get_ports pp_ready]
set_input_delay {*}$core_outside -min 0 [get_ports pp_ready]
set_output_delay {*}$core_outside -max 320 $pp_outputs
set_output_delay {*}$core_outside -min 0 $pp_outputs

# register port
set_input_delay {*}$reg_outside -max 2500 [get_ports {rp_req rp_write rp_addr[*] rp_wdata[*]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {rp_req rp_write rp_addr[*] rp_wdata[*]}]
set_output_delay {*}$reg_outside -max 2500 [get_ports {rp_ack rp_rdata[*]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {rp_ack rp_rdata[*]}]
