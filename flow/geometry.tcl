# floorplan geometry in um, derived from the core box and the macro masters
namespace eval floorplan {
  variable west_strip 15.12
  variable bank_channel 18.0
  variable back_gap 3.24
  variable site 0.054

  proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
  }

  proc dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
  }

  proc core {} {
    set box [[ord::get_db_block] getCoreArea]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
  }

  proc die {} {
    set box [[ord::get_db_block] getDieArea]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
  }

  proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    list [um [$master getWidth]] [um [$master getHeight]]
  }

  proc snap {x} {
    variable site
    expr {round($x / $site) * $site}
  }

  # left edge and orientation of each bank column; pins face the pair's channel
  proc bank_column {bank} {
    variable west_strip
    variable bank_channel
    variable back_gap
    lassign [core] left bottom right top
    lassign [master_size fakeram7_64x256] width height
    set pair [expr {2 * $width + $bank_channel}]
    set side [expr {2 * $pair + $back_gap}]
    if {$bank < 4} {
      set start [expr {$left + $west_strip}]
      set column $bank
    } else {
      set start [expr {$right - $west_strip - $side}]
      set column [expr {$bank - 4}]
    }
    set x [expr {$start + ($column / 2) * ($pair + $back_gap) + ($column % 2) * ($width + $bank_channel)}]
    list [snap $x] [expr {$column % 2 ? "R0" : "MY"}]
  }

  # x range of the central region between the bank groups
  proc central_region {} {
    lassign [bank_column 3] west
    lassign [bank_column 4] east
    lassign [master_size fakeram7_64x256] width
    list [expr {$west + $width}] $east
  }
}
