set core_period 10000
set reg_period 10000
source constraints/clocks.sdc

# shift holds scan_en and test_mode high, so the chains are connected, the
# clock gates are open and the macro enables are low
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/environment.sdc

# ports at 3 ns from either clock
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# chains 0 to 10 shift on core_clk and chain 11 on reg_clk
set core_inputs [get_ports {vw_valid vw_slot[*] vw_data[*] rs_valid rs_slot[*] rs_count[*] rs_restart[*] rs_topology[*] rs_end_of_draw sa_ready pp_ready scan_in[10] scan_in[9] scan_in[8] scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1] scan_in[0]}]
set core_outputs [get_ports {vw_ready rs_ready sa_valid sa_slot[*] pp_valid pp_tri_valid[*] pp_vertex[*] pp_winding[*] pp_provoking[*] pp_end_of_draw scan_out[10] scan_out[9] scan_out[8] scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1] scan_out[0]}]
set reg_inputs [get_ports {rp_req rp_write rp_addr[*] rp_wdata[*] scan_in[11]}]
set reg_outputs [get_ports {rp_ack rp_rdata[*] scan_out[11]}]

set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$reg_outside -max 3000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 3000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

source constraints/crossings.sdc
