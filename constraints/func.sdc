set core_period 888.9
set reg_period 5000
source constraints/clocks.sdc

# scan and the test controls are held off in operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/environment.sdc
source constraints/budgets.sdc
source constraints/scan_ports.sdc
source constraints/crossings.sdc
source constraints/collar_select.sdc
