module tnr_pix_in
  import tnr_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst,

  input  logic [39:0] s_axis_pix_tdata,
  input  logic        s_axis_pix_tvalid,
  output logic        s_axis_pix_tready,
  input  logic        s_axis_pix_tlast,
  input  logic [4:0]  s_axis_pix_tuser,

  input  cfg_t        cfg_copy [2],

  output logic        frame_start_valid,
  output logic [3:0]  frame_start_num,
  input  logic        frame_resp_valid,
  input  logic        frame_resp_warp,
  input  logic        frame_resp_slot,

  output logic        frm_valid,
  output logic        frm_warp,
  output logic        frm_slot,
  output cfg_t        frm_cfg,

  output logic        smp_valid [LANES],
  input  logic        smp_ready [LANES],
  output logic [9:0]  smp_data [LANES],

  output logic        meta_valid,
  input  logic        meta_ready,
  output logic        meta_last,
  output logic [4:0]  meta_user,
  output logic        meta_frame_end,
  output logic        meta_first,

  output logic        active
);

  localparam int BEAT_W = 46;
  localparam int FIFO_DEPTH = 5;
  localparam int META_DEPTH = 17;
  localparam int LANE_W = LANES > 1 ? $clog2(LANES) : 1;

  // ungated input register
  logic [BEAT_W-1:0] hold [2];
  logic [1:0]        hold_count;
  logic              hold_pop;
  logic              fifo_room;
  logic              accept;
  logic [1:0]        hold_next;
  logic [BEAT_W-1:0] beat_in;

  assign beat_in = {s_axis_pix_tuser, s_axis_pix_tlast, s_axis_pix_tdata};
  assign accept = s_axis_pix_tvalid && s_axis_pix_tready;
  assign hold_pop = hold_count != 2'd0 && fifo_room;
  assign hold_next = hold_count + 2'(accept) - 2'(hold_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_count <= '0;
      s_axis_pix_tready <= 1'b0;
    end else begin
      hold_count <= hold_next;
      s_axis_pix_tready <= hold_next != 2'd2;
    end
  end

  // a held beat raised active a cycle before it arrived, so the pix clock has an
  // edge at the end of every cycle in which the register holds a beat
  always_ff @(posedge clk) begin
    if (hold_pop) begin
      hold[0] <= hold_count == 2'd2 ? hold[1] : beat_in;
    end else if (accept && hold_count == 2'd0) begin
      hold[0] <= beat_in;
    end
    if (accept && hold_next == 2'd2) begin
      hold[1] <= beat_in;
    end
  end

  // input FIFO
  logic              head_valid;
  logic [BEAT_W-1:0] head;
  logic              head_pop;
  logic [$clog2(FIFO_DEPTH+1)-1:0] fifo_count;
  logic [39:0]       head_data;
  logic              head_last;
  logic [4:0]        head_user;

  tnr_lane_fifo #(.WIDTH(BEAT_W), .DEPTH(FIFO_DEPTH)) u_fifo (
    .clk        (gclk),
    .rst        (rst),
    .flush      (1'b0),
    .push       (hold_pop),
    .push_data  (hold[0]),
    .pop        (head_pop),
    .head_valid (head_valid),
    .head       (head),
    .count      (fifo_count)
  );

  assign fifo_room = fifo_count != FIFO_DEPTH[$clog2(FIFO_DEPTH+1)-1:0];
  assign head_data = head[39:0];
  assign head_last = head[40];
  assign head_user = head[45:41];

  // a first beat waits at the head until its answer has come and the lanes hold
  // nothing of the previous frame, so frm_cfg never changes under a sample
  logic        dropping;
  logic        start_sent;
  logic        resp_seen;
  logic        resp_warp;
  logic        resp_slot;
  logic        sof_open;
  logic        drained;
  logic        meta_was_idle;
  logic [13:0] rows_left;
  logic        head_sof;
  logic        start;
  logic        broadcast;
  logic        slots_empty;

  // tuser[0] starts a frame only outside one, so later beats may carry any tuser
  logic        in_frame;
  logic        frame_last;
  logic        meta_push;

  assign head_sof = head_valid && head_user[0] && !in_frame;
  assign start = head_sof && !sof_open && !start_sent;
  assign broadcast = head_sof && !sof_open && start_sent && resp_seen && drained;

  // pix_out holds no beat when meta_ready is high after an idle meta cycle
  assign drained = slots_empty && !meta_valid && meta_was_idle && meta_ready;

  always_ff @(posedge gclk) begin
    if (rst) begin
      dropping <= 1'b1;
      start_sent <= 1'b0;
      resp_seen <= 1'b0;
      sof_open <= 1'b0;
      frame_start_valid <= 1'b0;
      frm_valid <= 1'b0;
      frm_warp <= 1'b0;
      frm_slot <= 1'b0;
      meta_was_idle <= 1'b0;
    end else begin
      frame_start_valid <= start;
      frm_valid <= broadcast;
      meta_was_idle <= !meta_valid;
      if (start) begin
        dropping <= 1'b0;
        start_sent <= 1'b1;
      end
      // beats between a frame's last beat and the next frame start belong to no frame
      if (meta_push && frame_last) begin
        dropping <= 1'b1;
      end
      if (frame_resp_valid && start_sent) begin
        resp_seen <= 1'b1;
        resp_warp <= frame_resp_warp;
        resp_slot <= frame_resp_slot;
      end
      if (broadcast) begin
        start_sent <= 1'b0;
        resp_seen <= 1'b0;
        sof_open <= 1'b1;
        frm_warp <= resp_warp;
        frm_slot <= resp_slot;
      end else if (head_pop) begin
        sof_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      frame_start_num <= head_user[4:1];
    end
    if (broadcast) begin
      frm_cfg <= cfg_copy[resp_slot];
      rows_left <= {1'b0, cfg_copy[resp_slot].height} +
                   {1'b0, cfg_copy[resp_slot].height[12:1], 1'b0};
    end else if (head_pop && head_last && rows_left != '0) begin
      rows_left <= rows_left - 14'd1;
    end
  end

  // distributor
  logic [LANE_W-1:0] lane_ptr;
  logic [1:0]        sub;
  logic              meta_room;
  logic              send;
  logic [3:0]        go;
  logic [LANE_W-1:0] target [4];
  logic [LANES-1:0]  taken;
  logic [2:0]        sent;
  logic              slot_free [LANES];
  logic [$clog2(META_DEPTH+1)-1:0] meta_count;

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

  for (genvar lane = 0; lane < LANES; lane++) begin : g_free
    assign slot_free[lane] = !smp_valid[lane] || smp_ready[lane];
  end

  assign meta_room = meta_count != META_DEPTH[$clog2(META_DEPTH+1)-1:0];
  assign send = head_valid && !dropping && meta_room && (!head_sof || sof_open);

  always_comb begin
    logic chain;
    logic open_slot;
    chain = send;
    taken = '0;
    sent = '0;
    for (int k = 0; k < 4; k++) begin
      target[k] = lane_of(lane_ptr, k);
      go[k] = 1'b0;
      // lanes by constant index, since lane_ptr is not known to stay below LANES
      open_slot = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (target[k] == LANE_W'(lane)) open_slot = slot_free[lane] && !taken[lane];
      end
      if (k >= int'(sub) && chain) begin
        if (k - int'(sub) < LANES && open_slot) begin
          go[k] = 1'b1;
          for (int lane = 0; lane < LANES; lane++) begin
            if (target[k] == LANE_W'(lane)) taken[lane] = 1'b1;
          end
          sent = sent + 3'd1;
        end else begin
          chain = 1'b0;
        end
      end
    end
  end

  assign head_pop = (head_valid && dropping && !head_user[0]) ||
                    (send && (3'(sub) + sent == 3'd4));

  always_ff @(posedge gclk) begin
    if (rst) begin
      lane_ptr <= '0;
      sub <= '0;
    end else if (head_pop && !dropping) begin
      sub <= '0;
      lane_ptr <= head_last ? '0 : lane_of(lane_ptr, 4);
    end else if (send) begin
      sub <= sub + 2'(sent);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_slot
    logic [9:0] sample;

    always_comb begin
      sample = '0;
      for (int k = 0; k < 4; k++) begin
        if (go[k] && target[k] == LANE_W'(lane)) begin
          sample = head_data[10*k +: 10];
        end
      end
    end

    always_ff @(posedge gclk) begin
      if (rst) begin
        smp_valid[lane] <= 1'b0;
      end else if (taken[lane]) begin
        smp_valid[lane] <= 1'b1;
      end else if (smp_ready[lane]) begin
        smp_valid[lane] <= 1'b0;
      end
    end

    always_ff @(posedge gclk) begin
      if (taken[lane]) begin
        smp_data[lane] <= sample;
      end
    end
  end

  always_comb begin
    slots_empty = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      slots_empty = slots_empty && !smp_valid[lane];
    end
  end

  // meta entries
  logic [7:0] meta_head;

  assign meta_push = head_pop && !dropping;

  // frame extent: the luma rows are those as long as the first row, and the frame
  // ends with the row that brings its chroma rows to the same number
  logic        first_row;
  logic        chroma;
  logic [10:0] row_beats;
  logic [10:0] luma_beats;
  logic [12:0] rows_open;
  logic        frame_first;
  logic [10:0] beats_before;
  logic [10:0] row_length;
  logic [12:0] rows_before;
  logic        luma_row;

  assign frame_first = head_sof;
  assign beats_before = frame_first ? '0 : row_beats;
  assign row_length = beats_before + 11'd1;
  assign rows_before = frame_first ? '0 : rows_open;
  assign luma_row = frame_first || first_row ||
                    (!chroma && row_length == luma_beats);
  assign frame_last = head_last && !luma_row && rows_before == 13'd1;

  always_ff @(posedge gclk) begin
    if (rst) begin
      in_frame <= 1'b0;
    end else if (meta_push) begin
      if (frame_first) begin
        in_frame <= 1'b1;
      end
      if (frame_last) begin
        in_frame <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (meta_push) begin
      if (frame_first) begin
        first_row <= 1'b1;
        chroma <= 1'b0;
      end
      if (head_last) begin
        row_beats <= '0;
        first_row <= 1'b0;
        if (frame_first || first_row) begin
          luma_beats <= row_length;
        end
        if (luma_row) begin
          rows_open <= rows_before + 13'd1;
        end else begin
          chroma <= 1'b1;
          rows_open <= rows_before - 13'd1;
        end
      end else begin
        row_beats <= row_length;
        if (frame_first) begin
          rows_open <= '0;
        end
      end
    end
  end

  tnr_lane_fifo #(.WIDTH(8), .DEPTH(META_DEPTH)) u_meta (
    .clk        (gclk),
    .rst        (rst),
    .flush      (1'b0),
    .push       (meta_push),
    .push_data  ({frame_first, frm_warp && head_last && rows_left == 14'd1, head_user, head_last}),
    .pop        (meta_valid && meta_ready),
    .head_valid (meta_valid),
    .head       (meta_head),
    .count      (meta_count)
  );

  assign meta_last = meta_head[0];
  assign meta_user = meta_head[5:1];
  assign meta_frame_end = meta_head[6];
  assign meta_first = meta_head[7];

  assign active = s_axis_pix_tvalid || hold_count != 2'd0 || head_valid || !slots_empty ||
                  meta_valid || start_sent || frame_start_valid || frm_valid;

endmodule
