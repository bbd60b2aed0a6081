`timescale 1ns/1ps

module tb;

  `include "chains.svh"

  localparam time PERIOD = 10ns;
  localparam int  EXTRA = 256;

  function automatic int longest();
    int result = 0;
    foreach (CHAIN_LENGTH[k]) begin
      result = CHAIN_LENGTH[k] > result ? CHAIN_LENGTH[k] : result;
    end
    return result;
  endfunction

  localparam int SHIFTS = longest() + EXTRA;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // shift mode: both resets held, every other input idle
  tnr dut (
    .clk                (clk),
    .rst_n              (1'b0),
    .ring_clk           (ring_clk),
    .ring_rst_n         (1'b0),
    .s_axis_pix_tdata   (40'd0),
    .s_axis_pix_tvalid  (1'b0),
    .s_axis_pix_tready  (),
    .s_axis_pix_tlast   (1'b0),
    .s_axis_pix_tuser   (5'd0),
    .s_axis_feat_tdata  (64'd0),
    .s_axis_feat_tvalid (1'b0),
    .s_axis_feat_tready (),
    .s_axis_feat_tlast  (1'b0),
    .s_axis_feat_tuser  (5'd0),
    .m_axis_pix_tdata   (),
    .m_axis_pix_tvalid  (),
    .m_axis_pix_tready  (1'b0),
    .m_axis_pix_tlast   (),
    .m_axis_pix_tuser   (),
    .m_axi_arvalid      (),
    .m_axi_arready      (1'b0),
    .m_axi_araddr       (),
    .m_axi_arlen        (),
    .m_axi_rvalid       (1'b0),
    .m_axi_rready       (),
    .m_axi_rdata        (128'd0),
    .m_axi_rresp        (2'd0),
    .m_axi_rlast        (1'b0),
    .ring_in_valid      (1'b0),
    .ring_in_first      (1'b0),
    .ring_in_data       (32'd0),
    .ring_out_valid     (),
    .ring_out_first     (),
    .ring_out_data      (),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // pattern, results
  bit pattern [CHAINS][SHIFTS];
  int first_known [CHAINS];
  int matched [CHAINS];
  int mismatched [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    int failed;
    string failing;

    foreach (pattern[k, t]) begin
      pattern[k][t] = 1'($urandom);
    end
    foreach (first_known[k]) begin
      first_known[k] = -1;
      first_mismatch[k] = -1;
    end

    // inputs change and outputs are read on the falling edge, half a period from either rising edge
    for (int t = 0; t < SHIFTS; t++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = pattern[k][t];
      end
      #(PERIOD / 2) clk = 1'b1;
      ring_clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
      ring_clk = 1'b0;

      // after t + 1 shifts, chain k of length n shows bit t + 1 - n, inverted n times
      for (int k = 0; k < CHAINS; k++) begin
        int n;
        logic seen;
        n = CHAIN_LENGTH[k];
        seen = scan_out[k];
        if (first_known[k] < 0 && !$isunknown(seen)) begin
          first_known[k] = t + 1;
        end
        if (t + 1 >= n) begin
          if (seen === (pattern[k][t + 1 - n] ^ n[0])) begin
            matched[k]++;
          end else begin
            mismatched[k]++;
            if (first_mismatch[k] < 0) begin
              first_mismatch[k] = t + 1;
            end
          end
        end
      end
    end

    failed = 0;
    failing = "";
    for (int k = 0; k < CHAINS; k++) begin
      int n;
      bit pass;
      n = CHAIN_LENGTH[k];
      pass = first_known[k] == n && mismatched[k] == 0 && matched[k] == SHIFTS + 1 - n;
      $display("chain %2d: %4d flip-flops, %s, first known bit after %0d shifts, %0d of %0d bits matched%s",
               k, n, n[0] ? "inverting" : "non-inverting", first_known[k], matched[k], SHIFTS + 1 - n,
               pass ? "" : $sformatf(", first mismatch after %0d shifts  FAIL", first_mismatch[k]));
      if (!pass) begin
        failed++;
        failing = {failing, $sformatf(" %0d", k)};
      end
    end

    $display("scan: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed > 0) begin
      $error("chains that do not shift:%s", failing);
    end
    $finish;
  end

endmodule
