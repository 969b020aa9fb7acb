set core_period 888.9
set reg_period 5000
source constraints/clocks.sdc

# the memory test runs at speed with scan and the test controls held off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# the BIST controller owns every macro pin for the whole run, so the collar
# select register holds 1 (its QN output 0) and only the test paths into the
# macros are timed
set_case_analysis 0 [get_pins {u_mbist_ctrl.select_q*/QN}]

source constraints/environment.sdc
source constraints/budgets.sdc
source constraints/scan_ports.sdc
source constraints/crossings.sdc
