# routing resources
# M2 gives up half its tracks to pin access, and the layers above are nearly
# free of it
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.1

# hold repair pads with the hold cell
source [file join [file dirname [info script]] hold_cell.tcl]
source [file join [file dirname [info script]] hold_probe.tcl]
set ::hold_probe_stage global_route
