#!/usr/bin/env tclsh
# usage: tclsh scripts/check_floorplan.tcl PLACED.def FLOORPLAN.def flow/config.mk
# holds a layout and the flow's settings to the floorplan and scan targets
lassign $argv placed_def floorplan_def config_file

set target_utilization 0.46
set utilization_tolerance 0.02
set aspect_low 4.0
set aspect_high 5.0
set west_strip_least 15.0
set channel_low 16.0
set channel_high 20.0
set central_least 180.0
set south_span 216.0
set keep_out 1.0
set chains 12
set chain_limit 1000
set core_chains 11

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

# settings of the flow
set settings {}
set file [open $config_file]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $file
foreach key {CORE_AREA DIE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![dict exists $settings $key]} {
    fail "$config_file sets no $key"
  }
}
if {[llength $failures]} {
  exit 1
}
lassign [dict get $settings CORE_AREA] core_left core_bottom core_right core_top
set min_layer [dict get $settings MIN_ROUTING_LAYER]
set max_layer [dict get $settings MAX_ROUTING_LAYER]
if {![regexp {^M([1-7])$} $min_layer] || $max_layer ne "M7"} {
  fail "signal layers are $min_layer to $max_layer, not within M1 to M7 up to M7"
}

# cell sizes from the LEF files
set platform [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/lef
set sizes {}
foreach lef [glob $platform/asap7sc7p5t_28_*_1x_220121a.lef $platform/fakeram7_64x256.lef $platform/fakeregfile_64x64.lef] {
  set file [open $lef]
  set macro ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
    if {$macro ne "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      dict set sizes $macro [list $width $height]
      set macro ""
    }
  }
  close $file
}

# DEF reader: components, pins, nets with their pins and layers, blockages
proc read_def {name} {
  set def [dict create units 1000 components {} pins {} nets {} blockages {} die {} layers {}]
  set file [open $name]
  set section ""
  set statement {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      dict set def units $units
      continue
    }
    if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x1 y1 x2 y2]} {
      dict set def die [list $x1 $y1 $x2 $y2]
      continue
    }
    if {[regexp {^\s*(COMPONENTS|PINS|NETS|BLOCKAGES|SPECIALNETS)\s+\d+\s*;} $line -> section]} continue
    if {[regexp {^\s*END\s+(COMPONENTS|PINS|NETS|BLOCKAGES|SPECIALNETS)} $line]} {
      set section ""
      continue
    }
    if {$section eq "" || $section eq "SPECIALNETS"} continue
    lappend statement {*}[regexp -all -inline {\S+} $line]
    if {[lindex $statement end] ne ";"} continue
    switch $section {
      COMPONENTS {
        set item [dict create master [lindex $statement 2] status UNPLACED]
        set at [lsearch -regexp $statement {^(PLACED|FIXED|FIRM|COVER)$}]
        if {$at >= 0} {
          dict set item status [lindex $statement $at]
          dict set item x [lindex $statement $at+2]
          dict set item y [lindex $statement $at+3]
          dict set item orient [lindex $statement $at+5]
        }
        dict set def components [lindex $statement 1] $item
      }
      PINS {
        set item [dict create]
        set at [lsearch -exact $statement LAYER]
        if {$at >= 0} {
          dict set item layer [lindex $statement $at+1]
        }
        set at [lsearch -regexp $statement {^(PLACED|FIXED|COVER)$}]
        if {$at >= 0} {
          dict set item x [lindex $statement $at+2]
          dict set item y [lindex $statement $at+3]
        }
        set at [lsearch -exact $statement NET]
        dict set item net [lindex $statement $at+1]
        dict set def pins [lindex $statement 1] $item
      }
      NETS {
        set connections {}
        set index 2
        while {[lindex $statement $index] eq "("} {
          lappend connections [list [lindex $statement $index+1] [lindex $statement $index+2]]
          incr index 4
        }
        dict set def nets [lindex $statement 1] $connections
        foreach token [lrange $statement $index end] {
          if {[regexp {^M(\d+)$} $token -> level]} {
            dict set def layers $token 1
          }
        }
      }
      BLOCKAGES {
        if {[lindex $statement 1] eq "PLACEMENT"} {
          set at [lsearch -exact $statement RECT]
          dict lappend def blockages [list [lindex $statement $at+2] [lindex $statement $at+3] [lindex $statement $at+6] [lindex $statement $at+7]]
        }
      }
    }
    set statement {}
  }
  close $file
  return $def
}

proc bbox {def name} {
  global sizes
  set item [dict get $def components $name]
  set units [dict get $def units]
  lassign [dict get $sizes [dict get $item master]] width height
  if {[dict get $item orient] in {E W FE FW}} {
    lassign [list $height $width] width height
  }
  set x [expr {[dict get $item x] / double($units)}]
  set y [expr {[dict get $item y] / double($units)}]
  list $x $y [expr {$x + $width}] [expr {$y + $height}]
}

set floorplan [read_def $floorplan_def]
set placed [read_def $placed_def]
set units [dict get $placed units]

# outline
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set aspect [expr {$core_width / $core_height}]
puts [format "outline: core %.2f x %.2f um, aspect %.2f:1" $core_width $core_height $aspect]
if {$aspect < $aspect_low || $aspect > $aspect_high} {
  fail [format "aspect %.2f:1 is outside %.1f to %.1f with long edges north and south" $aspect $aspect_low $aspect_high]
}

# utilization at the floorplan, macros and taps included
set area 0.0
dict for {name item} [dict get $floorplan components] {
  set master [dict get $item master]
  if {![dict exists $sizes $master]} {
    fail "no size for $master"
    continue
  }
  lassign [dict get $sizes $master] width height
  set area [expr {$area + $width * $height}]
}
set utilization [expr {$area / ($core_width * $core_height)}]
puts [format "utilization at the floorplan: %.1f%%" [expr {100 * $utilization}]]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  fail [format "utilization %.1f%% is not within %.0f points of %.0f%%" [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}] [expr {100 * $target_utilization}]]
}

# vertex memories
set columns {}
set column_box {}
set memories {}
dict for {name item} [dict get $placed components] {
  set master [dict get $item master]
  if {$master ni {fakeram7_64x256 fakeregfile_64x64}} continue
  if {[dict get $item status] ni {FIXED FIRM PLACED COVER}} {
    fail "macro $name is not placed"
    continue
  }
  if {$master eq "fakeregfile_64x64"} {
    dict lappend memories table $name
    continue
  }
  if {![regexp {g_bank\\?\[(\d+)\\?\]\..*u_mem(\d+)} $name -> bank macro]} {
    fail "no bank and macro index in $name"
    continue
  }
  dict set columns $bank $macro $name
}
if {[dict size $columns] != 8} {
  fail "[dict size $columns] banks found, not 8"
}
set tolerance 0.01
# a macro sits up to one M4 track pitch off the core edge, so that its pins lie on tracks
set flush_tolerance 0.048
foreach bank [lsort -integer [dict keys $columns]] {
  set names [dict get $columns $bank]
  if {[dict size $names] != 2} {
    fail "bank $bank has [dict size $names] macros, not 2"
    continue
  }
  set boxes {}
  set orients {}
  foreach macro {0 1} {
    set name [dict get $names $macro]
    lappend boxes [bbox $placed $name]
    lappend orients [dict get $placed components $name orient]
  }
  lassign $boxes north south
  if {[lindex $orients 0] ne [lindex $orients 1]} {
    fail "bank $bank macros differ in orientation: $orients"
  }
  if {abs([lindex $north 0] - [lindex $south 0]) > $tolerance} {
    fail "bank $bank macros are not in one column"
  }
  if {abs([lindex $north 3] - $core_top) > $flush_tolerance} {
    fail "bank $bank north macro is not flush with the core's north edge"
  }
  if {abs([lindex $south 1] - $core_bottom) > $flush_tolerance} {
    fail "bank $bank south macro is not flush with the core's south edge"
  }
  set expected [expr {$bank % 2 ? "N" : "FN"}]
  if {[lindex $orients 0] ne $expected} {
    fail "bank $bank is [lindex $orients 0], not $expected (pairs mirrored MY, R0)"
  }
  dict set column_box $bank $north
}

if {[dict size $columns] == 8} {
  set channels {}
  foreach pair {{0 1} {2 3} {4 5} {6 7}} {
    lassign $pair west east
    set channel [expr {[lindex [dict get $column_box $east] 0] - [lindex [dict get $column_box $west] 2]}]
    lappend channels [format %.2f $channel]
    if {$channel < $channel_low || $channel > $channel_high} {
      fail [format "channel between banks %d and %d is %.2f um" $west $east $channel]
    }
  }
  set west_strip [expr {[lindex [dict get $column_box 0] 0] - $core_left}]
  set east_strip [expr {$core_right - [lindex [dict get $column_box 7] 2]}]
  set central_left [lindex [dict get $column_box 3] 2]
  set central_right [lindex [dict get $column_box 4] 0]
  set central [expr {$central_right - $central_left}]
  puts [format "banks: channels %s um, west strip %.2f um, central region %.2f um" $channels $west_strip $central]
  if {$west_strip < $west_strip_least} {
    fail [format "west strip %.2f um is under %.0f um" $west_strip $west_strip_least]
  }
  if {$central < $central_least} {
    fail [format "central region %.2f um is under %.0f um" $central $central_least]
  }
  for {set bank 1} {$bank < 8} {incr bank} {
    if {[lindex [dict get $column_box $bank] 0] <= [lindex [dict get $column_box [expr {$bank - 1}]] 0]} {
      fail "bank $bank is not east of bank [expr {$bank - 1}]"
    }
  }
  foreach name [expr {[dict exists $memories table] ? [dict get $memories table] : {}}] {
    lassign [bbox $placed $name] x1 y1 x2 y2
    if {$x1 < $central_left || $x2 > $central_right} {
      fail "slot table macro $name is outside the central region"
    }
  }
}
if {![dict exists $memories table] || [llength [dict get $memories table]] != 4} {
  fail "four slot table macros expected"
}

# keep-outs: a blockage around each macro, and no cell inside it
set halos {}
dict for {name item} [dict get $placed components] {
  if {[dict get $item master] ni {fakeram7_64x256 fakeregfile_64x64}} continue
  lassign [bbox $placed $name] x1 y1 x2 y2
  set covered 0
  foreach blockage [dict get $placed blockages] {
    lassign [lmap value $blockage {expr {$value / double($units)}}] b1 b2 b3 b4
    if {$b1 <= $x1 - $keep_out + $tolerance && $b2 <= $y1 - $keep_out + $tolerance && $b3 >= $x2 + $keep_out - $tolerance && $b4 >= $y2 + $keep_out - $tolerance} {
      set covered 1
    }
    if {$b1 <= $x1 - $keep_out + $tolerance && $b3 >= $x2 + $keep_out - $tolerance && ($b2 <= $core_bottom + $tolerance || $b4 >= $core_top - $tolerance) && $b2 <= $y1 + $tolerance && $b4 >= $y2 - $tolerance} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "macro $name has no keep-out of $keep_out um"
  }
  lappend halos [list [expr {$x1 - $keep_out + $tolerance}] [expr {$y1 - $keep_out + $tolerance}] [expr {$x2 + $keep_out - $tolerance}] [expr {$y2 + $keep_out - $tolerance}]]
}
# cells stay out of the keep-outs only once they are legalized on the rows
set row_height 0.27
set site 0.054
set legal 1
dict for {name item} [dict get $placed components] {
  if {[dict get $item master] in {fakeram7_64x256 fakeregfile_64x64} || [dict get $item status] eq "UNPLACED"} continue
  set row [expr {([dict get $item y] / double($units) - $core_bottom) / $row_height}]
  set column [expr {([dict get $item x] / double($units) - $core_left) / $site}]
  if {abs($row - round($row)) > 0.01 || abs($column - round($column)) > 0.01} {
    set legal 0
    break
  }
}
set intruders 0
dict for {name item} [dict get $placed components] {
  set master [dict get $item master]
  if {!$legal} break
  if {$master in {fakeram7_64x256 fakeregfile_64x64} || [dict get $item status] eq "UNPLACED"} continue
  lassign [bbox $placed $name] x1 y1 x2 y2
  foreach halo $halos {
    lassign $halo h1 h2 h3 h4
    if {$x1 < $h3 && $h1 < $x2 && $y1 < $h4 && $h2 < $y2} {
      incr intruders
      if {$intruders <= 5} {
        puts "cell $name lies in a macro keep-out"
      }
    }
  }
}
if {$intruders} {
  fail "$intruders cells lie in macro keep-outs"
}
puts [expr {$legal ? "keep-outs: [llength $halos] macros, $intruders cells inside" : "keep-outs: [llength $halos] macros with blockages; cells not legalized yet, so their occupancy is judged after detailed placement"}]

# pin sides
lassign [lmap value [dict get $placed die] {expr {$value / double($units)}}] die_left die_bottom die_right die_top
set die_centre [expr {($die_left + $die_right) / 2}]
set south_order {}
set order_file [file join [file dirname $config_file] south_pins.txt]
set file [open $order_file]
while {[gets $file line] >= 0} {
  if {![string match "#*" $line]} {
    lappend south_order [lindex $line 0] [lindex $line 1]
  }
}
close $file
set side_errors 0
set south_x {}
dict for {name item} [dict get $placed pins] {
  if {$name in {VDD VSS}} continue
  if {![dict exists $item x]} {
    fail "pin $name is not placed"
    continue
  }
  set x [expr {[dict get $item x] / double($units)}]
  set y [expr {[dict get $item y] / double($units)}]
  set side [expr {abs($y - $die_top) < 1 ? "north" : abs($y - $die_bottom) < 1 ? "south" : abs($x - $die_left) < 1 ? "west" : "east"}]
  switch -regexp -- $name {
    {^(vw_|rs_|sa_|core_)} { set expected north }
    {^pp_} { set expected south }
    default { set expected west }
  }
  if {$side ne $expected} {
    incr side_errors
    if {$side_errors <= 5} {
      puts "pin $name is on the $side edge, not $expected"
    }
  }
  if {$name eq "core_clk" && abs($x - $die_centre) > 1.0} {
    fail [format "core_clk is %.2f um from the centre of the north edge" [expr {$x - $die_centre}]]
  }
  if {$expected eq "south"} {
    dict set south_x $name [list $x [dict get $item layer]]
  }
}
if {$side_errors} {
  fail "$side_errors pins on the wrong edge"
}
set previous -1e9
set order_errors 0
foreach {name layer} $south_order {
  if {![dict exists $south_x $name]} {
    fail "south pin $name is missing"
    continue
  }
  lassign [dict get $south_x $name] x placed_layer
  if {$x <= $previous || $placed_layer ne $layer || abs($x - $die_centre) > $south_span / 2} {
    incr order_errors
  }
  set previous $x
}
if {$order_errors} {
  fail "$order_errors south pins out of the handed-over order, layer or middle span"
}

# signal routing layers
foreach layer [dict keys [dict get $placed layers]] {
  if {[string range $layer 1 end] > 7} {
    fail "signal wires on $layer"
  }
}

# scan: chains where they exist, else flops per clock domain
set drivers {}
set readers {}
dict for {net connections} [dict get $placed nets] {
  foreach connection $connections {
    lassign $connection inst pin
    if {$inst eq "PIN"} {
      dict set drivers $net [list PIN $pin]
    } elseif {$pin in {Y GCLK QN Q}} {
      dict set drivers $net [list $inst $pin]
    }
    dict set net_of $inst/$pin $net
  }
}
proc clock_root {net} {
  global drivers net_of placed
  for {set depth 0} {$depth < 64} {incr depth} {
    if {![dict exists $drivers $net]} {
      return ""
    }
    lassign [dict get $drivers $net] inst pin
    if {$inst eq "PIN"} {
      return $pin
    }
    set input [expr {$pin eq "GCLK" ? "CLK" : "A"}]
    if {![dict exists $net_of $inst/$input]} {
      return ""
    }
    set net [dict get $net_of $inst/$input]
  }
  return ""
}
set flops {}
dict for {name item} [dict get $placed components] {
  if {[regexp {^(SDFH|DFFHQN)} [dict get $item master]]} {
    lappend flops $name
  }
}
set domains {}
foreach flop $flops {
  set root ""
  if {[dict exists $net_of $flop/CLK]} {
    set root [clock_root [dict get $net_of $flop/CLK]]
  }
  dict incr domains [expr {$root eq "" ? "none" : $root}]
}
puts "flops: [llength $flops], by clock: $domains"
set stitched 0
dict for {name item} [dict get $placed pins] {
  if {[string match "scan_in*" $name]} {
    foreach connection [dict get $placed nets [dict get $item net]] {
      if {[lindex $connection 1] eq "SI"} {
        set stitched 1
      }
    }
  }
}
if {$stitched} {
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [expr {[dict exists $placed pins "scan_in\[$chain\]"] ? [dict get $placed pins "scan_in\[$chain\]" net] : ""}]
    set length 0
    while {$net ne "" && $length <= 20000} {
      set next ""
      foreach connection [dict get $placed nets $net] {
        lassign $connection inst pin
        if {$pin eq "SI"} {
          set next $inst
        }
      }
      if {$next eq ""} break
      incr length
      set net [expr {[dict exists $net_of $next/QN] ? [dict get $net_of $next/QN] : ""}]
    }
    lappend lengths $length
    if {$length > $chain_limit} {
      fail "chain $chain has $length flops"
    }
  }
  puts "chains: $lengths"
  if {[tcl::mathop::+ {*}$lengths] != [llength $flops]} {
    fail "chains hold [tcl::mathop::+ {*}$lengths] of [llength $flops] flops"
  }
} else {
  puts "chains: not stitched yet"
  set core_flops [expr {[dict exists $domains core_clk] ? [dict get $domains core_clk] : 0}]
  set reg_flops [expr {[dict exists $domains reg_clk] ? [dict get $domains reg_clk] : 0}]
  if {$core_flops > $core_chains * $chain_limit} {
    fail "$core_flops core_clk flops need more than $core_chains chains of $chain_limit"
  }
  if {$reg_flops > ($chains - $core_chains) * $chain_limit} {
    fail "$reg_flops reg_clk flops need more than [expr {$chains - $core_chains}] chain of $chain_limit"
  }
  if {[dict exists $domains none]} {
    fail "[dict get $domains none] flops with no clock from a port"
  }
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: pass"
