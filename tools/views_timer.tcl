# Timer settings for the views read-back (flow/views/readback.tcl), sourced
# through VIEWS_TIMER_HOOK from tools/views.mk.
#
# Sign-off times each arc of a cell alone, as the Liberty tables are made,
# also where two inputs of one cell carry the same net (synthesis ties some,
# such as A2 and A3 of an AO32 and A1 and A2 of an AO221). laypnr by default
# lets such inputs switch together (set_joint_inputs 1), which on layout-03
# put the shift-mode register-port crossing path 17 ps later than sign-off's
# timer read it on the same netlist and SPEF. With 0 it reads them one by
# one, as sign-off does.
set_joint_inputs 0
