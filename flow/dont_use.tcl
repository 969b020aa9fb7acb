# the floorplan's early repair also keeps to the cell list
set_dont_use $::env(DONT_USE_CELLS)
