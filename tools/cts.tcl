# setup repair after the clock tree, in laypnr's own settings: the repair at placement
# already closed the ends within reach, so this one stops once the worst end stops
# improving (a tenth of the time); the flow then sources repair.tcl again
set_opt_config -close_reachable 0
