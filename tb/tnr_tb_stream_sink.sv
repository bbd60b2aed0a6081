module tnr_tb_stream_sink
  import tnr_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        armed,
  input  logic [39:0] tdata,
  input  logic        tvalid,
  output logic        tready,
  input  logic        tlast,
  input  logic [4:0]  tuser
);

  int           ready_percent;
  bit           waiting;
  stream_beat_t offered;
  longint       transfers;
  longint       refused_cycles;

  initial begin
    ready_percent = 100;
    waiting = 1'b0;
    offered = '0;
    transfers = 0;
    refused_cycles = 0;
    tready = 1'b0;
  end

  always @(posedge clk) begin
    stream_beat_t beat;
    beat.data = {24'd0, tdata};
    beat.last = tlast;
    beat.user = tuser;

    // a beat that was offered and not taken must be offered again unchanged
    if (armed && rst_n && waiting) begin
      if (tvalid !== 1'b1) begin
        fail("m_axis_pix: tvalid fell before the beat was taken");
      end else if (beat !== offered) begin
        fail($sformatf("m_axis_pix: beat changed while waiting (%h, was %h)", beat, offered));
      end
    end
    if (armed && rst_n && $isunknown(tvalid)) begin
      fail("m_axis_pix: tvalid is unknown after reset");
    end

    waiting = armed && rst_n && tvalid === 1'b1 && !tready;
    offered = beat;
    if (tvalid === 1'b1 && tready) begin
      transfers++;
    end else if (tvalid === 1'b1) begin
      refused_cycles++;
    end

    tready <= ready_percent >= 100 || $urandom_range(99) < ready_percent;
  end

endmodule
