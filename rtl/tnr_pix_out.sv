module tnr_pix_out
  import tnr_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        out_valid [LANES],
  output logic        out_ready [LANES],
  input  logic [9:0]  out_data [LANES],

  input  logic        meta_valid,
  output logic        meta_ready,
  input  logic        meta_last,
  input  logic [4:0]  meta_user,
  input  logic        meta_frame_end,
  input  logic        meta_first,
  input  logic        frm_slot,

  output logic [39:0] m_axis_pix_tdata,
  output logic        m_axis_pix_tvalid,
  input  logic        m_axis_pix_tready,
  output logic        m_axis_pix_tlast,
  output logic [4:0]  m_axis_pix_tuser,

  output logic        out_first,
  output logic        frame_done_valid,
  output logic        frame_done_slot,
  output logic [11:0] frame_count,
  output logic        active
);

  localparam int LANE_W = LANES > 1 ? $clog2(LANES) : 1;
  localparam int BEAT_W = 49;

  function automatic logic [LANE_W-1:0] lane_of(logic [LANE_W-1:0] base, int offset);
    int sum;
    sum = int'(base) + offset;
    for (int step = 0; step < 4; step++) begin
      if (sum >= LANES) begin
        sum = sum - LANES;
      end
    end
    return LANE_W'(sum);
  endfunction

  // below four lanes a beat takes several samples from one lane, four at one lane
  localparam int PER_BEAT = (4 + LANES - 1) / LANES;
  localparam int STAGE_DEPTH = PER_BEAT > 2 ? PER_BEAT : 2;

  // at one lane the serial samples cost three cycles of the latency budget, so
  // there the beat takes the lane's arriving sample directly as its last one
  localparam bit DIRECT = LANES == 1;
  localparam int COUNT_W = $clog2(STAGE_DEPTH + 2);
  localparam int INDEX_W = $clog2(STAGE_DEPTH);

  logic [9:0]         stage [LANES][STAGE_DEPTH];
  logic [COUNT_W-1:0] stage_count [LANES];
  logic [COUNT_W-1:0] take [LANES];
  logic               arrive [LANES];
  logic               fire;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_stage
    logic               direct;
    logic [COUNT_W-1:0] kept;
    logic [COUNT_W-1:0] count_next;

    assign arrive[lane] = out_valid[lane] && out_ready[lane];
    assign direct = DIRECT && fire && stage_count[lane] < take[lane];
    assign kept = stage_count[lane] - (fire ? take[lane] : '0);
    assign count_next = direct ? '0 : kept + COUNT_W'(arrive[lane]);

    always_ff @(posedge clk) begin
      if (rst) begin
        stage_count[lane] <= '0;
        out_ready[lane] <= 1'b0;
      end else begin
        stage_count[lane] <= count_next;
        out_ready[lane] <= count_next != COUNT_W'(STAGE_DEPTH);
      end
    end

    // samples left after a beat move to the front, then the new one goes behind them
    always_ff @(posedge clk) begin
      if (fire) begin
        for (int index = 0; index + 1 < STAGE_DEPTH; index++) begin
          for (int count = 1; index + count < STAGE_DEPTH; count++) begin
            if (take[lane] == COUNT_W'(count)) stage[lane][index] <= stage[lane][index + count];
          end
        end
      end
      if (arrive[lane] && !direct) begin
        stage[lane][kept[INDEX_W-1:0]] <= out_data[lane];
      end
    end
  end

  // after a cycle without meta_valid, meta_ready high means no beat is held here
  logic [7:0] meta_stage [2];
  logic [1:0] meta_count;
  logic [1:0] meta_kept;
  logic [1:0] meta_next;
  logic       meta_push;

  assign meta_push = meta_valid && meta_ready;
  assign meta_kept = meta_count - 2'(fire);
  assign meta_next = meta_kept + 2'(meta_push);

  always_ff @(posedge clk) begin
    if (rst) begin
      meta_count <= '0;
      meta_ready <= 1'b0;
    end else begin
      meta_count <= meta_next;
      meta_ready <= meta_valid ? meta_next != 2'd2 : meta_next == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (fire && meta_count == 2'd2) begin
      meta_stage[0] <= meta_stage[1];
    end
    if (meta_push) begin
      meta_stage[meta_kept[0]] <= {meta_first, meta_frame_end, meta_user, meta_last};
    end
  end

  // beat assembly
  logic [LANE_W-1:0] lane_ptr;
  logic [39:0]       beat;
  logic              samples_here;
  logic [1:0]        out_count;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      take[lane] = '0;
    end
    beat = '0;
    // lanes by constant index, since lane_ptr is not known to stay below LANES
    for (int k = 0; k < 4; k++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_of(lane_ptr, k) == LANE_W'(lane)) begin
          beat[10*k +: 10] = !DIRECT || COUNT_W'(k / LANES) < stage_count[lane] ?
                             stage[lane][k / LANES] : out_data[lane];
          take[lane] = take[lane] + COUNT_W'(1);
        end
      end
    end
    samples_here = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      samples_here = samples_here &&
                     stage_count[lane] + COUNT_W'(DIRECT && arrive[lane]) >= take[lane];
    end
  end

  assign fire = meta_count != 2'd0 && samples_here && out_count != 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_ptr <= '0;
    end else if (fire) begin
      lane_ptr <= meta_stage[0][0] ? '0 : lane_of(lane_ptr, 4);
    end
  end

  // output buffer
  logic [BEAT_W-1:0] out_head;
  logic              out_pop;

  assign out_pop = m_axis_pix_tvalid && m_axis_pix_tready;

  tnr_lane_fifo #(.WIDTH(BEAT_W), .DEPTH(2)) u_out (
    .clk        (clk),
    .rst        (rst),
    .flush      (1'b0),
    .push       (fire),
    .push_data  ({meta_stage[0][7], frm_slot, meta_stage[0][6:0], beat}),
    .pop        (out_pop),
    .head_valid (m_axis_pix_tvalid),
    .head       (out_head),
    .count      (out_count)
  );

  assign m_axis_pix_tdata = out_head[39:0];
  // the head register has no reset, so the control bits are held low while no beat is offered
  assign m_axis_pix_tlast = m_axis_pix_tvalid && out_head[40];
  assign m_axis_pix_tuser = {5{m_axis_pix_tvalid}} & out_head[45:41];
  assign out_first = m_axis_pix_tvalid && out_head[48];

  // frame end and frame count
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_done_valid <= 1'b0;
      frame_count <= '0;
    end else begin
      frame_done_valid <= out_pop && out_head[46];
      if (out_pop && out_head[48]) begin
        frame_count <= frame_count + 12'd1;
      end
    end
    if (out_pop && out_head[46]) begin
      frame_done_slot <= out_head[47];
    end
  end

  always_comb begin
    active = meta_count != 2'd0 || m_axis_pix_tvalid || frame_done_valid;
    for (int lane = 0; lane < LANES; lane++) begin
      active = active || stage_count[lane] != '0;
    end
  end

endmodule
