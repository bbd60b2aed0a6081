# Raiatea-TNR: the specification's limits for the flat level tnr
kind = "block"
kit = "asap7"
cells = 164000                 # ceiling: twice the estimate of 82,000 placed cells

[limits]
ir_drop_pct = 3.0              # static drop on each supply net

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw = { fakeram_256x64 = 2.5, fakeram_256x128 = 4.0 }

# clocks: 1.5 GHz core, 200 MHz ring, 100 MHz scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.6667
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# port budgets in the functional mode
[[timing.port]]
name = ["s_axis_pix_*", "m_axis_pix_*"]
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name = ["s_axis_feat_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# sustained throughput of the 1024 x 32 workload rotated 2 degrees
[[goal]]
figure = "bench_samples_per_lane_cycle"
min = 0.5

# outline fixed at RTL freeze: die 357.48 x 180.36 um (core 355.32 x 178.20 um, 2:1 at 56%)
[[goal]]
figure = "die_area_um2"
max = 64476
