# routing resources
# M2 gives up half its tracks to pin access, and the layers above are nearly
# free of it
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.1
