# routing resources
# M2 gives up half its tracks to pin access, and the layers above are nearly
# free of it
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.1

# hold repair pads with the hold cell; the router's own settings come with it
source [file join [file dirname [info script]] hold_cell.tcl]

# estimates on global routes foretell the extraction from the platform's
# rules, where the router offers that (LAYOUT_HOOKS), rather than the
# platform's values per layer: the repair on global routes then resized 8,000
# cells up where it had resized 12,400, and standard-cell power fell by
# 0.2 mW (runs/power-02.rst)
if {[info commands ::global_route_estimates] ne ""} {
  ::global_route_estimates
}
source [file join [file dirname [info script]] hold_probe.tcl]
set ::hold_probe_stage global_route
