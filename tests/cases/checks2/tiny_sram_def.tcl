# usage: tclsh tests/cases/checks2/tiny_sram_def.tcl FILE CLOCK_BUFFERS HOLD_DELAYS
# the macro takes its clock from the port and the flops from leaf buffers
# behind CLOCK_BUFFERS more stages, which set the macro clock's advance

lassign $argv file_name clock_buffers hold_delays
set components {}
set nets {}

lappend components "memory fakeram7_64x256 + FIXED ( 40000 10000 ) N"

# clock, a chain and then one leaf buffer for each row of flops
set clock core_clk
set clock_loads [list "( PIN core_clk )" "( memory clk )"]
for {set stage 0} {$stage < $clock_buffers} {incr stage} {
  lappend components [format "clock_buffer%d BUFx16f_ASAP7_75t_R + PLACED ( %d 62000 ) N" $stage [expr {2000 + 2000 * $stage}]]
  lappend clock_loads "( clock_buffer$stage A )"
  lappend nets "- $clock [join $clock_loads] + USE CLOCK"
  set clock clock_stage$stage
  set clock_loads [list "( clock_buffer$stage Y )"]
}
set leaf_loads {}
for {set row 0} {$row < 8} {incr row} {
  lappend components [format "leaf_buffer%d BUFx6f_ASAP7_75t_R + PLACED ( 1000 %d ) N" $row [expr {2000 + 4000 * $row}]]
  lappend clock_loads "( leaf_buffer$row A )"
  dict set leaf_loads $row [list "( leaf_buffer$row Y )"]
}
lappend nets "- $clock [join $clock_loads] + USE CLOCK"

# command flop and hold delays into the macro inputs
lappend components "command_q DFFHQNx1_ASAP7_75t_R + PLACED ( 34000 30000 ) N"
dict lappend leaf_loads 7 "( command_q CLK )"
lappend nets "- data_in ( PIN data_in ) ( command_q D )"
set command command_n
set command_driver "( command_q QN )"
for {set stage 0} {$stage < $hold_delays} {incr stage} {
  lappend components [format "hold_delay%d HB4xp67_ASAP7_75t_R + PLACED ( %d 30000 ) N" $stage [expr {35000 + 1000 * $stage}]]
  lappend nets "- $command $command_driver ( hold_delay$stage A )"
  set command command_delay$stage
  set command_driver "( hold_delay$stage Y )"
}
lappend components "command_buffer BUFx12f_ASAP7_75t_R + PLACED ( 38000 40000 ) N"
lappend nets "- $command $command_driver ( command_buffer A )"
set command_loads [list "( command_buffer Y )" "( memory ce_in )" "( memory we_in )"]
for {set bit 0} {$bit < 6} {incr bit} {
  lappend command_loads "( memory addr_in\[$bit\] )"
}
lappend nets "- command [join $command_loads]"

# write data tied low
lappend components "tie_low TIELOx1_ASAP7_75t_R + PLACED ( 36000 30000 ) N"
set tie_loads [list "( tie_low L )"]
for {set bit 0} {$bit < 256} {incr bit} {
  lappend tie_loads "( memory wd_in\[$bit\] )"
}
lappend nets "- tie [join $tie_loads]"

# capture flops, bit 0 on the output port
for {set bit 0} {$bit < 256} {incr bit} {
  lappend components [format "read_q%d DFFHQNx1_ASAP7_75t_R + PLACED ( %d %d ) N" $bit [expr {2000 + 1000 * ($bit % 32)}] [expr {2000 + 4000 * ($bit / 32)}]]
  dict lappend leaf_loads [expr {$bit / 32}] "( read_q$bit CLK )"
  lappend nets "- read_data$bit ( memory rd_out\[$bit\] ) ( read_q$bit D )"
}
lappend nets "- data_out ( read_q0 QN ) ( PIN data_out )"
dict for {row loads} $leaf_loads {
  lappend nets "- leaf_clock$row [join $loads] + USE CLOCK"
}

set file [open $file_name w]
puts $file "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN tiny_sram ;"
puts $file "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 80000 70000 ) ;"
puts $file "COMPONENTS [llength $components] ;"
foreach component $components {
  puts $file "    - $component ;"
}
puts $file "END COMPONENTS\nPINS 3 ;"
foreach {pin direction x y} {core_clk INPUT 20000 69988 data_in INPUT 12 50000 data_out OUTPUT 12 40000} {
  puts $file "    - $pin + NET $pin + DIRECTION $direction + USE SIGNAL\n      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( $x $y ) N ;"
}
puts $file "END PINS\nNETS [llength $nets] ;"
foreach net $nets {
  puts $file "    $net ;"
}
puts $file "END NETS\nEND DESIGN"
close $file
