#!/usr/bin/env tclsh
# usage: tclsh tools/drop_ports.tcl IN.v OUT.v PORT..
# copies a flat netlist without the named outputs of its top, for an
# equivalence check whose reference lacks them; their nets become wires
set ports [lrange $argv 2 end]
set in [open [lindex $argv 0]]
set text [read $in]
close $in

# port list of the top, the module header that names the ports; a netlist
# with kept modules writes them before the top
set list {}
foreach {header ports_range} [regexp -all -indices -inline {module\s+[\w$]+\s*\(([^;]*)\)\s*;} $text] {
  set names [regexp -all -inline {[^\s,]+} [string range $text {*}$ports_range]]
  set kept [lmap name $names {expr {$name in $ports ? [continue] : $name}}]
  if {[llength $kept] == [llength $names] - [llength $ports]} {
    set list $ports_range
    break
  }
}
if {$list eq {}} {
  puts stderr "no module header in [lindex $argv 0] names every port of $ports"
  exit 1
}
lassign $list first last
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
