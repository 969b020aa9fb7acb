# memory collar select
# the select register changes only while every macro enable has been low for
# four cycles and stays low four more, which the BIST controller's bench
# assertion proves, so its paths into the macros get four cycles
set collar_select [get_cells {u_mbist_ctrl.select_q*}]
set macro_inputs [get_pins {*/ce_in */we_in */addr_in[*] */wd_in[*] */wen_in */ren_in */waddr_in[*] */raddr_in[*] */wdata_in[*] */wmask_in[*]}]
set_multicycle_path 4 -setup -from $collar_select -to $macro_inputs
set_multicycle_path 3 -hold -from $collar_select -to $macro_inputs
