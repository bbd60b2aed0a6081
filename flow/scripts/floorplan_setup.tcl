# the floorplan step repairs timing before any other step bars the platform's cells
set_dont_use $::env(DONT_USE_CELLS)
