#!/usr/bin/env tclsh
# usage: tclsh tools/drop_ports.tcl IN.v OUT.v PORT..
# copies a flat netlist without the named outputs of its top, for an
# equivalence check whose reference lacks them; their nets become wires
set ports [lrange $argv 2 end]
set in [open [lindex $argv 0]]
set text [read $in]
close $in

# port list of the module header
if {![regexp -indices {module\s+\w+\s*\(([^;]*)\)\s*;} $text -> list]} {
  puts stderr "no module header in [lindex $argv 0]"
  exit 1
}
lassign $list first last
set names [regexp -all -inline {[^\s,]+} [string range $text $first $last]]
set kept [lmap name $names {expr {$name in $ports ? [continue] : $name}}]
if {[llength $kept] != [llength $names] - [llength $ports]} {
  puts stderr "not every port of $ports is in the header"
  exit 1
}
set text [string replace $text $first $last [join $kept ", "]]

# declarations
foreach port $ports {
  if {![regsub -line "^(\\s*)output(\\s+\\\[\[^\\\]\]*\\\])?(\\s+$port\\s*;)" $text {\1wire\2\3} text]} {
    puts stderr "no output declaration of $port"
    exit 1
  }
}

set out [open [lindex $argv 1] w]
puts -nonewline $out $text
close $out
