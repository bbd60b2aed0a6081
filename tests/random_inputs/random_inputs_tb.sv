// Probe, not a check: random inputs on every port from reset for 20,000 cycles of clk
// (scan_en held at 0, as in the rtl check of sign-off), counting how often the output of the
// lane's map stage loads and how many stream beats the block accepts. It prints the figures
// and asserts nothing.
module tb;
  logic clk = 0, ring_clk = 0, rst_n = 0, ring_rst_n = 0;
  always #1 clk = ~clk;
  always #7.5 ring_clk = ~ring_clk;
  logic [39:0] pix_d; logic pix_v, pix_l; logic [4:0] pix_u;
  logic [63:0] feat_d; logic feat_v, feat_l; logic [4:0] feat_u;
  logic out_rdy, arready, rvalid, rlast; logic [127:0] rdata; logic [1:0] rresp;
  logic rin_v, rin_f; logic [31:0] rin_d; logic [15:0] sin;
  tnr dut (.clk, .rst_n, .ring_clk, .ring_rst_n,
    .s_axis_pix_tdata(pix_d), .s_axis_pix_tvalid(pix_v), .s_axis_pix_tready(), .s_axis_pix_tlast(pix_l), .s_axis_pix_tuser(pix_u),
    .s_axis_feat_tdata(feat_d), .s_axis_feat_tvalid(feat_v), .s_axis_feat_tready(), .s_axis_feat_tlast(feat_l), .s_axis_feat_tuser(feat_u),
    .m_axis_pix_tdata(), .m_axis_pix_tvalid(), .m_axis_pix_tready(out_rdy), .m_axis_pix_tlast(), .m_axis_pix_tuser(),
    .m_axi_arvalid(), .m_axi_arready(arready), .m_axi_araddr(), .m_axi_arlen(), .m_axi_rvalid(rvalid), .m_axi_rready(),
    .m_axi_rdata(rdata), .m_axi_rresp(rresp), .m_axi_rlast(rlast),
    .ring_in_valid(rin_v), .ring_in_first(rin_f), .ring_in_data(rin_d), .ring_out_valid(), .ring_out_first(), .ring_out_data(),
    .scan_en(1'b0), .scan_in(sin), .scan_out());
  int changes = 0, xload = 0, lane_beats = 0, feats = 0;
  logic [19:0] last_x;
  always @(negedge clk) begin
    pix_d = {$urandom, $urandom}; pix_v = $urandom; pix_l = $urandom; pix_u = $urandom;
    feat_d = {$urandom, $urandom}; feat_v = $urandom; feat_l = $urandom; feat_u = $urandom;
    out_rdy = $urandom; arready = $urandom; rvalid = $urandom; rlast = $urandom;
    rdata = {$urandom, $urandom, $urandom, $urandom}; rresp = $urandom; sin = $urandom;
  end
  always @(negedge ring_clk) begin
    rin_v = $urandom; rin_f = $urandom; rin_d = $urandom;
  end
  initial begin
    repeat (10) @(posedge ring_clk);
    rst_n = 1; ring_rst_n = 1;
    last_x = dut.g_lane[0].u_warp_lane.u_map.x;
    repeat (20000) begin
      @(posedge clk);
      if (dut.g_lane[0].u_warp_lane.u_map.x !== last_x) changes++;
      last_x = dut.g_lane[0].u_warp_lane.u_map.x;
      if (dut.s_axis_feat_tvalid && dut.s_axis_feat_tready) feats++;
      if (dut.s_axis_pix_tvalid && dut.s_axis_pix_tready) lane_beats++;
    end
    $display("RANDOM_RUN x=%h x_changes=%0d feature_beats=%0d pixel_beats=%0d", dut.g_lane[0].u_warp_lane.u_map.x, changes, feats, lane_beats);
    $finish;
  end
endmodule
