set core_period 888.9
set reg_period 5000
source constraints/clocks.sdc

# layout constraints
# scan_en and test_mode stay free, so that repair sees the shift paths as well
# as the functional ones; the sign-off modes hold them by case analysis
source constraints/environment.sdc
source constraints/budgets.sdc

source constraints/scan_ports.sdc
set_input_delay {*}$core_outside -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]

source constraints/crossings.sdc
source constraints/collar_select.sdc
