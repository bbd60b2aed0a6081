# functional mode, times in ps and loads in fF

# core clock
create_clock -name clk -period 666.7 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring clock
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# scan_en is tied low outside the shift mode
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the fakeram macros have a typical view only, so they get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

source /opt/signoff/sdc.tcl

# core clock: pixel streams
set core [at_mean_arrival clk]
set pixel_in [get_ports {s_axis_pix_tdata* s_axis_pix_tvalid s_axis_pix_tlast s_axis_pix_tuser* m_axis_pix_tready}]
set pixel_out [get_ports {s_axis_pix_tready m_axis_pix_tdata* m_axis_pix_tvalid m_axis_pix_tlast m_axis_pix_tuser*}]
set_input_delay {*}$core -max 270 $pixel_in
set_input_delay {*}$core -min 0 $pixel_in
set_output_delay {*}$core -max 270 $pixel_out
set_output_delay {*}$core -min 0 $pixel_out

# core clock: feature stream
set feature_in [get_ports {s_axis_feat_tdata* s_axis_feat_tvalid s_axis_feat_tlast s_axis_feat_tuser*}]
set feature_out [get_ports s_axis_feat_tready]
set_input_delay {*}$core -max 300 $feature_in
set_input_delay {*}$core -min 0 $feature_in
set_output_delay {*}$core -max 300 $feature_out
set_output_delay {*}$core -min 0 $feature_out

# core clock: previous frame reads
set axi_in [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rresp* m_axi_rlast}]
set axi_out [get_ports {m_axi_arvalid m_axi_araddr* m_axi_arlen* m_axi_rready}]
set_input_delay {*}$core -max 330 $axi_in
set_input_delay {*}$core -min 0 $axi_in
set_output_delay {*}$core -max 330 $axi_out
set_output_delay {*}$core -min 0 $axi_out

# core clock: scan chains 0 to 14 at 30% of the period
set scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                        scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                         scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 200 $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max 200 $scan_out
set_output_delay {*}$core -min 0 $scan_out

# ring clock: configuration ring
set ring [at_mean_arrival ring_clk]
set ring_in [get_ports {ring_in_valid ring_in_first ring_in_data*}]
set ring_out [get_ports {ring_out_valid ring_out_first ring_out_data*}]
set_input_delay {*}$ring -max 2500 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 2500 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# ring clock: scan chain 15 at 30% of the period
set_input_delay {*}$ring -max 1500 [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max 1500 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]

# clk and ring_clk are asynchronous. Every crossing goes through tnr_sync or is a
# configuration or status word held stable by the snapshot handshake, so hold is
# not checked and setup is bounded to one core period to keep the wires short.
set_max_delay 666.7 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 666.7 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# rst_n and ring_rst_n are asynchronous and enter only the first stage of their
# reset synchronizer, so hold is not checked and the wire is bounded by the period
set_max_delay 666.7 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
