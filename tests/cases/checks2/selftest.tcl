# usage: tclsh tests/cases/checks2/selftest.tcl [OUT_DIR]
# each check must pass on its good input and fail, with its figure, on its bad one

set out [expr {[llength $argv] ? [lindex $argv 0] : "build/checks/checks2"}]
set cases_dir [file dirname [info script]]
file mkdir $out

# tiny layouts: the macro clock 48 to 75 ps ahead, or about 120 ps with two more clock stages
exec tclsh $cases_dir/tiny_sram_def.tcl $out/tiny_sram.def 0 2
exec tclsh $cases_dir/tiny_sram_def.tcl $out/late_registers.def 2 2

set tiny_options [list -ports data_*]
set cases [list \
  sram_paths pass [list tclsh scripts/checks/sram_paths.tcl -def $out/tiny_sram.def -mode func=$cases_dir/tiny_sram.sdc -out $out/sram_good -jobs 2] \
  sram_paths fail [list tclsh scripts/checks/sram_paths.tcl -def $out/tiny_sram.def -mode func=$cases_dir/early_macro_clock.sdc -out $out/sram_bad -jobs 2] \
  clock_insertion pass [list tclsh scripts/checks/clock_insertion.tcl -def $out/tiny_sram.def -sdc $cases_dir/tiny_sram.sdc -out $out/clock_good {*}$tiny_options] \
  clock_insertion fail [list tclsh scripts/checks/clock_insertion.tcl -def $out/late_registers.def -sdc $cases_dir/tiny_sram.sdc -out $out/clock_bad {*}$tiny_options] \
  clock_insertion fail [list tclsh scripts/checks/clock_insertion.tcl -def $out/tiny_sram.def -sdc $cases_dir/late_tree.sdc -out $out/clock_late {*}$tiny_options] \
  reset_unknown pass [list make --no-print-directory reset-unknown RESET_UNKNOWN_DIR=$out/reset_unknown] \
  reset_unknown_netlist fail [list make --no-print-directory reset-unknown NETLIST=$cases_dir/unknown_ready_netlist.v RESET_UNKNOWN_DIR=$out/reset_unknown]]

set wrong 0
foreach {key expected command} $cases {
  set status 0
  if {[catch {exec {*}$command 2>@1} output options]} {
    set status 1
    set output [regsub {\nchild process exited abnormally$} $output ""]
  }
  set figure [lsearch -inline -glob [split $output \n] "$key *"]
  set outcome [expr {$status ? "fail" : "pass"}]
  if {$figure eq "" || $outcome ne $expected} {
    incr wrong
    puts "selftest $key: expected $expected, got $outcome [expr {$figure eq "" ? "without a figure" : ""}]"
    puts [join [lrange [split $output \n] end-10 end] \n]
    continue
  }
  puts "selftest $key $expected as expected: $figure"
}
puts [expr {$wrong ? "selftest FAIL, $wrong cases wrong" : "selftest PASS"}]
exit [expr {$wrong != 0}]
