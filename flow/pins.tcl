source [file join [file dirname [info script]] geometry.tcl]

lassign [floorplan::die] die_left die_bottom die_right die_top
lassign [floorplan::central_region] central_left central_right
set centre [expr {($die_left + $die_right) / 2}]

proc track {x offset pitch} {
  expr {$offset + round(($x - $offset) / $pitch) * $pitch}
}

proc ports {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]
}

# north edge on M5
# core_clk at the centre, the vertex write port west of it and the
# reference stream and slot allocation east of it
set pitch 0.288
set x $centre
place_pin -pin_name core_clk -layer M5 -location [list [track $x 0.012 0.048] $die_top] -force_to_die_boundary
set x [expr {$centre + $pitch}]
foreach name [concat core_rst_n [ports rs_*] [ports sa_*]] {
  place_pin -pin_name $name -layer M5 -location [list [track $x 0.012 0.048] $die_top] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
set x [expr {$centre - $pitch}]
foreach name [ports vw_*] {
  place_pin -pin_name $name -layer M5 -location [list [track $x 0.012 0.048] $die_top] -force_to_die_boundary
  set x [expr {$x - $pitch}]
}
if {$x < $central_left} {
  utl::error FLW 2 "north pins reach past the central region"
}

# south edge from the pin order handed to setup
# alternate pins on M5 and M7 over the middle 216 um
set order {}
set file [open [file join [file dirname [info script]] south_pins.txt]]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line]} continue
  lappend order $line
}
close $file
set span 216.0
set step [expr {$span / [llength $order]}]
set x [expr {$centre - $span / 2 + $step / 2}]
foreach entry $order {
  lassign $entry name layer
  set snapped [expr {$layer eq "M5" ? [track $x 0.012 0.048] : [track $x 0.016 0.064]}]
  place_pin -pin_name $name -layer $layer -location [list $snapped $die_bottom] -force_to_die_boundary
  set x [expr {$x + $step}]
}

# west edge on M4
# register port and test pins, centred on the edge
set west [concat reg_clk reg_rst_n [ports rp_*] scan_en test_mode [ports scan_in*] [ports scan_out*]]
set pitch 0.960
set y [expr {($die_bottom + $die_top) / 2 + $pitch * ([llength $west] - 1) / 2}]
foreach name $west {
  place_pin -pin_name $name -layer M4 -location [list $die_left [track $y 0.012 0.048]] -force_to_die_boundary
  set y [expr {$y - $pitch}]
}
