module tnr_tb_port_checker
  import tnr_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        pix_tready,
  input  logic        feat_tready,
  input  logic        out_tvalid,
  input  logic [39:0] out_tdata,
  input  logic        out_tlast,
  input  logic [4:0]  out_tuser,
  input  logic        arvalid,
  input  logic [39:0] araddr,
  input  logic [7:0]  arlen,
  input  logic        rready,
  input  logic        ring_out_valid,
  input  logic        ring_out_first,
  input  logic [31:0] ring_out_data,
  output logic        core_armed,
  output logic        ring_armed
);

  // synchronizer, gate enable and output register
  localparam int SETTLE = 6;
  localparam int READY_WITHIN = 8;

  int  core_low;
  int  core_high;
  int  ring_low;
  int  ring_high;
  bit  pix_seen;
  bit  feat_seen;
  int  pix_ready_cycle;
  int  feat_ready_cycle;
  int  releases;

  initial begin
    core_low = 0;
    core_high = 0;
    ring_low = 0;
    ring_high = 0;
    pix_seen = 1'b0;
    feat_seen = 1'b0;
    pix_ready_cycle = -1;
    feat_ready_cycle = -1;
    releases = 0;
    core_armed = 1'b0;
    ring_armed = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      core_low++;
      if (core_high > 0) begin
        core_high = 0;
      end
      if (core_low >= SETTLE) begin
        core_armed <= 1'b1;
        if (pix_tready !== 1'b0 || feat_tready !== 1'b0) begin
          fail("reset: a stream tready is high during core reset");
        end
        if (out_tvalid !== 1'b0) begin
          fail("reset: m_axis_pix_tvalid is high during core reset");
        end
        if (arvalid !== 1'b0 || rready !== 1'b0) begin
          fail("reset: m_axi arvalid or rready is high during core reset");
        end
      end
    end else begin
      if (core_low > 0) begin
        releases++;
        pix_seen = 1'b0;
        feat_seen = 1'b0;
        pix_ready_cycle = -1;
        feat_ready_cycle = -1;
      end
      core_low = 0;
      core_high++;

      if (core_armed) begin
        if (!pix_seen && pix_tready === 1'b1) begin
          pix_seen = 1'b1;
          pix_ready_cycle = core_high;
        end
        if (!feat_seen && feat_tready === 1'b1) begin
          feat_seen = 1'b1;
          feat_ready_cycle = core_high;
        end
        if (core_high == READY_WITHIN + 1 && (!pix_seen || !feat_seen)) begin
          fail($sformatf("reset: streams not ready %0d cycles after core reset (pixels %b, features %b)",
                         READY_WITHIN, pix_seen, feat_seen));
        end
        if (core_high > READY_WITHIN && rready !== 1'b1) begin
          fail("m_axi: rready is low outside reset");
        end
        if ($isunknown({pix_tready, feat_tready, out_tvalid, arvalid, rready})) begin
          fail("reset: a control output is unknown after core reset");
        end
        if (out_tvalid === 1'b1 && $isunknown({out_tdata, out_tlast, out_tuser})) begin
          fail("m_axis_pix: unknown data on a valid beat");
        end
        if (arvalid === 1'b1 && $isunknown({araddr, arlen})) begin
          fail("m_axi: unknown address on a valid request");
        end
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0) begin
      ring_low++;
      ring_high = 0;
      if (ring_low >= SETTLE) begin
        ring_armed <= 1'b1;
        if (ring_out_valid !== 1'b0) begin
          fail("reset: ring_out_valid is high during ring reset");
        end
      end
    end else begin
      ring_low = 0;
      ring_high++;
      if (ring_armed && $isunknown(ring_out_valid)) begin
        fail("ring: ring_out_valid is unknown after ring reset");
      end
      if (ring_armed && ring_out_valid === 1'b1 && $isunknown({ring_out_first, ring_out_data})) begin
        fail("ring: unknown flit on ring_out");
      end
    end
  end

endmodule
