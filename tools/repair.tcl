# setup repair at placement, in laypnr's own settings
# the RTL still misses the clock on a few paths, so the repair takes 1% of the
# period to be worth 10% of area and goes on to close every end within reach
set_opt_config -area_per_period 10 -close_reachable 1

# a repeater behind each port stays: sign-off wants a buffer at every port that switches,
# and a rebuilt cone once took the one of m_axis_pix_tready
set_opt_config -keep_port_buffers 1
