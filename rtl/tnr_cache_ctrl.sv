module tnr_cache_ctrl
  import tnr_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  cfg_t                  cfg_copy [2],

  input  logic                  walk_offer_valid,
  input  logic                  walk_offer_slot,
  output logic                  walk_offer_take,
  input  logic                  walk_abort,
  output logic                  walk_frame,

  output logic                  xf_req_valid,
  input  logic                  xf_req_ready,
  output logic                  xf_req_slot,
  output logic [8:0]            xf_req_cell,
  input  logic                  xf_rsp_valid,
  input  logic [255:0]          xf_rsp_data,

  input  logic [PART_W-1:0]     lane_progress [LANES],
  input  logic                  lane_frame_toggle [LANES],
  output logic [PART_W-1:0]     part_ready,
  output logic                  part_ready_any,
  output logic [PASS_DEPTH-1:0] walk_pass,

  output logic                  fill_valid,
  output logic [1:0][3:0]       fill_bank,
  output logic [7:0]            fill_addr,
  output logic [1:0][63:0]      fill_data,
  input  logic                  fill_written,

  output logic                  m_axi_arvalid,
  input  logic                  m_axi_arready,
  output logic [39:0]           m_axi_araddr,
  output logic [7:0]            m_axi_arlen,
  input  logic                  m_axi_rvalid,
  output logic                  m_axi_rready,
  input  logic [127:0]          m_axi_rdata,
  input  logic [1:0]            m_axi_rresp,
  input  logic                  m_axi_rlast,

  output logic                  axi_error,
  output logic                  active
);

  localparam int AHEAD_GROUPS = MAX_LEAD_SAMPLES / LANES;
  localparam int BOX_DEPTH = 4;

  typedef enum logic [2:0] {
    IDLE,
    WALK,
    FINISH,
    ABORT,
    CLEAR
  } state_t;

  state_t state;
  logic   slot;
  logic   walked;
  logic   start;
  logic   flushing;
  logic   clearing;
  logic   take;
  logic   lanes_idle;
  logic   lanes_done;

  // frame configuration
  logic [12:0] width;
  logic [12:0] height;
  logic [RCP_CW_W-1:0] rcp_cw;
  logic [RCP_CH_W-1:0] rcp_ch;
  logic [31:0] base_y;
  logic [31:0] base_cb;
  logic [31:0] base_cr;
  logic [15:0] stride_y;
  logic [15:0] stride_c;

  // the slot is taken first and its copy read one cycle later, to keep the take narrow
  logic latch;

  always_ff @(posedge clk) begin
    if (take) begin
      slot <= walk_offer_slot;
    end
    if (latch) begin
      width <= cfg_copy[slot].width;
      height <= cfg_copy[slot].height;
      rcp_cw <= cfg_copy[slot].rcp_cw;
      rcp_ch <= cfg_copy[slot].rcp_ch;
      base_y <= cfg_copy[slot].base_y;
      base_cb <= cfg_copy[slot].base_cb;
      base_cr <= cfg_copy[slot].base_cr;
      stride_y <= cfg_copy[slot].stride_y;
      stride_c <= cfg_copy[slot].stride_c;
    end
  end

  // parts in frame order
  logic        part_valid;
  logic        part_take;
  logic [1:0]  part_plane;
  logic [8:0]  part_cell;
  logic [15:0] part_u_first;
  logic [15:0] part_u_last;
  logic [15:0] part_v;
  logic [11:0] part_number;
  logic        part_last;
  logic        part_new_cell;
  logic        parts_busy;

  tnr_walk_parts #(.LANES(LANES)) u_parts (
    .clk           (clk),
    .rst           (rst),
    .start         (start),
    .stop          (flushing),
    .width         (width),
    .height        (height),
    .rcp_cw        (rcp_cw),
    .rcp_ch        (rcp_ch),
    .part_valid    (part_valid),
    .part_take     (part_take),
    .part_plane    (part_plane),
    .part_cell     (part_cell),
    .part_u_first  (part_u_first),
    .part_u_last   (part_u_last),
    .part_v        (part_v),
    .part_number   (part_number),
    .part_last     (part_last),
    .part_new_cell (part_new_cell),
    .busy          (parts_busy)
  );

  typedef struct packed {
    logic [1:0]  plane;
    logic [15:0] u_first;
    logic [15:0] u_last;
    logic [15:0] v;
    logic [11:0] number;
    logic        last;
    logic        new_cell;
  } part_t;

  part_t      part_in;
  part_t      part_head;
  logic       part_head_valid;
  logic [3:0] part_count;
  logic       part_pop;
  logic       cell_room;

  assign part_in = '{plane: part_plane, u_first: part_u_first, u_last: part_u_last, v: part_v,
                     number: part_number, last: part_last, new_cell: part_new_cell};
  // room for a cell is asked of every part, so that the take needs no compare
  assign part_take = part_valid && part_count != 4'd8 && cell_room && !flushing;

  tnr_walk_fifo #(.WIDTH($bits(part_t)), .DEPTH(8)) u_part_fifo (
    .clk        (clk),
    .rst        (rst),
    .flush      (flushing),
    .push       (part_take),
    .push_data  (part_in),
    .pop        (part_pop),
    .head_valid (part_head_valid),
    .head       (part_head),
    .count      (part_count)
  );

  // coefficients, fetched ahead at every cell change
  logic         coeff_valid;
  logic [255:0] coeff_head;
  logic         coeff_busy;

  tnr_walk_coeff u_coeff (
    .clk          (clk),
    .rst          (rst),
    .flush        (flushing),
    .slot         (slot),
    .cell_push    (part_take && part_new_cell),
    .cell_number  (part_cell),
    .cell_room    (cell_room),
    .xf_req_valid (xf_req_valid),
    .xf_req_ready (xf_req_ready),
    .xf_req_slot  (xf_req_slot),
    .xf_req_cell  (xf_req_cell),
    .xf_rsp_valid (xf_rsp_valid),
    .xf_rsp_data  (xf_rsp_data),
    .coeff_pop    (part_pop && part_head.new_cell),
    .coeff_valid  (coeff_valid),
    .coeff        (coeff_head),
    .busy         (coeff_busy)
  );

  // position of the first and last sample of each part
  logic         advance;
  logic [2:0]   box_count;
  logic         map_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  part_t        map_part;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [255:0] map_coeff;
  logic [4:0]   map_inflight;
  logic         map_out_valid;
  logic [19:0]  first_x;
  logic [19:0]  first_y;
  logic [19:0]  last_x;
  logic [19:0]  last_y;
  logic [15:0]  map_tag;
  logic [15:0]  box_tag;
  logic         box_in;

  // the map pipelines and the box stages move as one, so a free slot at the end is enough
  assign advance = rst || flushing || box_count != 3'(BOX_DEPTH);
  assign part_pop = part_head_valid && (!map_valid || advance) &&
                    (!part_head.new_cell || coeff_valid) && !flushing;

  always_ff @(posedge clk) begin
    if (rst || flushing) begin
      map_valid <= 1'b0;
    end else if (part_pop) begin
      map_valid <= 1'b1;
    end else if (advance) begin
      map_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (part_pop) begin
      map_part <= part_head;
      if (part_head.new_cell) map_coeff <= coeff_head;
    end
  end

  assign map_tag = {map_part.plane, map_part.number, map_part.last, map_coeff[255]};

  tnr_warp_map #(.TAG_W(16)) u_map_first (
    .clk       (clk),
    .advance   (advance),
    .in_valid  (map_valid && !flushing),
    .coeff     (map_coeff),
    .u         (map_part.u_first),
    .v         (map_part.v),
    .chroma    (map_part.plane != 2'd0),
    .in_tag    (map_tag),
    .out_valid (map_out_valid),
    .x         (first_x),
    .y         (first_y),
    .out_tag   (box_tag)
  );

  // at one lane a part is one sample, so its last position is its first
  if (LANES > 1) begin : g_map_last
    /* verilator lint_off UNUSEDSIGNAL */
    logic last_out_valid;
    logic last_out_tag;
    /* verilator lint_on UNUSEDSIGNAL */

    tnr_warp_map #(.TAG_W(1)) u_map_last (
      .clk       (clk),
      .advance   (advance),
      .in_valid  (map_valid && !flushing),
      .coeff     (map_coeff),
      .u         (map_part.u_last),
      .v         (map_part.v),
      .chroma    (map_part.plane != 2'd0),
      .in_tag    (1'b0),
      .out_valid (last_out_valid),
      .x         (last_x),
      .y         (last_y),
      .out_tag   (last_out_tag)
    );
  end else begin : g_map_shared
    assign last_x = first_x;
    assign last_y = first_y;

    part_ends_equal: assert property (@(posedge clk)
      map_valid |-> map_part.u_first == map_part.u_last);
  end

  // the map has no reset, so its outputs count only against what went in
  assign box_in = map_out_valid && map_inflight != 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      map_inflight <= '0;
    end else if (advance) begin
      map_inflight <= map_inflight + 5'(map_valid && !flushing) - 5'(box_in);
    end
  end

  // bounding box and lines of each part
  logic        box_valid;
  logic [11:0] box_part;
  logic [1:0]  box_plane;
  logic        box_last;
  logic        box_pass;
  logic [8:0]  box_bx_lo;
  logic [8:0]  box_bx_hi;
  logic [11:0] box_by_lo;
  logic        box_two_rows;
  logic        box_row1;
  logic        box_row3;

  tnr_walk_box u_box (
    .clk          (clk),
    .rst          (rst),
    .flush        (flushing),
    .advance      (advance),
    .width        (width),
    .height       (height),
    .in_valid     (box_in && !flushing),
    .first_x      (first_x),
    .first_y      (first_y),
    .last_x       (last_x),
    .last_y       (last_y),
    .in_plane     (box_tag[15:14]),
    .in_part      (box_tag[13:2]),
    .in_last      (box_tag[1]),
    .in_flagged   (box_tag[0]),
    .out_valid    (box_valid),
    .out_part     (box_part),
    .out_plane    (box_plane),
    .out_last     (box_last),
    .out_pass     (box_pass),
    .out_bx_lo    (box_bx_lo),
    .out_bx_hi    (box_bx_hi),
    .out_by_lo    (box_by_lo),
    .out_two_rows (box_two_rows),
    .out_row1     (box_row1),
    .out_row3     (box_row3)
  );

  typedef struct packed {
    logic [11:0] part;
    logic [1:0]  plane;
    logic        last;
    logic        pass;
    logic [8:0]  bx_lo;
    logic [8:0]  bx_hi;
    logic [11:0] by_lo;
    logic        two_rows;
    logic        row1;
    logic        row3;
  } box_t;

  box_t box_in_entry;
  box_t box_head;
  logic box_head_valid;
  logic box_pop;

  assign box_in_entry = '{part: box_part, plane: box_plane, last: box_last, pass: box_pass,
                          bx_lo: box_bx_lo, bx_hi: box_bx_hi, by_lo: box_by_lo,
                          two_rows: box_two_rows, row1: box_row1, row3: box_row3};

  tnr_walk_fifo #(.WIDTH($bits(box_t)), .DEPTH(BOX_DEPTH)) u_box_fifo (
    .clk        (clk),
    .rst        (rst),
    .flush      (flushing),
    .push       (box_valid && advance && !flushing),
    .push_data  (box_in_entry),
    .pop        (box_pop),
    .head_valid (box_head_valid),
    .head       (box_head),
    .count      (box_count)
  );

  // tag lookups and replacement
  logic [11:0] min_part;
  logic        kill;
  logic [1:0]  kill_epoch;
  logic        resources_ok;
  logic        miss_valid;
  logic [1:0]  miss_plane;
  logic [8:0]  miss_bx;
  logic [11:0] miss_by;
  logic [3:0]  miss_rows;
  logic [2:0]  miss_count;
  logic        confirm_valid;
  logic [11:0] confirm_part;
  logic        confirm_pass;
  logic        confirm_last;
  logic        lookup_busy;
  logic [6:0]  outstanding_beats;
  logic [4:0]  ready_entries;
  logic [3:0]  queue_count;
  logic [11:0] last_part;

  always_ff @(posedge clk) begin
    resources_ok <= 7'(outstanding_beats) + (miss_valid ? 7'({miss_count, 1'b0}) : 7'd0) <= 7'd48 &&
                    ready_entries + 5'(miss_valid) <= 5'd14 && queue_count + 4'(miss_valid) <= 4'd6;
  end

  tnr_walk_lookup #(.AHEAD_PARTS(PASS_DEPTH), .AHEAD_GROUPS(AHEAD_GROUPS)) u_lookup (
    .clk           (clk),
    .rst           (rst),
    .clear         (clearing),
    .flush         (flushing),
    .in_valid      (box_head_valid),
    .in_take       (box_pop),
    .in_part       (box_head.part),
    .in_plane      (box_head.plane),
    .in_pass       (box_head.pass),
    .in_last       (box_head.last),
    .in_bx_lo      (box_head.bx_lo),
    .in_bx_hi      (box_head.bx_hi),
    .in_by_lo      (box_head.by_lo),
    .in_two_rows   (box_head.two_rows),
    .in_row1       (box_head.row1),
    .in_row3       (box_head.row3),
    .min_part      (min_part),
    .lanes_done    (lanes_done),
    .kill          (kill),
    .kill_epoch    (kill_epoch),
    .resources_ok  (resources_ok),
    .miss_valid    (miss_valid),
    .miss_plane    (miss_plane),
    .miss_bx       (miss_bx),
    .miss_by       (miss_by),
    .miss_rows     (miss_rows),
    .miss_count    (miss_count),
    .confirm_valid (confirm_valid),
    .confirm_part  (confirm_part),
    .confirm_pass  (confirm_pass),
    .confirm_last  (confirm_last),
    .busy          (lookup_busy)
  );

  // slowest lane
  tnr_walk_slowest #(.LANES(LANES)) u_slowest (
    .clk               (clk),
    .rst               (rst),
    .restart           (latch),
    .lane_progress     (lane_progress),
    .lane_frame_toggle (lane_frame_toggle),
    .walked            (walked),
    .anchor            (last_part + 12'd8),
    .min_part          (min_part),
    .lanes_done        (lanes_done),
    .lanes_idle        (lanes_idle),
    .kill              (kill),
    .kill_epoch        (kill_epoch)
  );

  // ready watermark
  logic written;

  // fill_written crosses the die from the crossbar, so it is registered here
  always_ff @(posedge clk) begin
    if (rst) begin
      written <= 1'b0;
    end else begin
      written <= fill_written;
    end
  end

  tnr_walk_ready u_ready (
    .clk               (clk),
    .rst               (rst),
    .restart           (latch || clearing),
    .enable            (state == WALK || state == FINISH),
    .push              (miss_valid),
    .push_count        (miss_count),
    .confirm_valid     (confirm_valid),
    .confirm_part      (confirm_part),
    .fill_written      (written),
    .part_ready        (part_ready),
    .part_ready_any    (part_ready_any),
    .last_part         (last_part),
    .outstanding_beats (outstanding_beats),
    .entries           (ready_entries)
  );

  always_ff @(posedge clk) begin
    if (confirm_valid) begin
      walk_pass[confirm_part[7:0]] <= confirm_pass;
    end
  end

  // read bursts and fill beats
  logic       fetch_idle;
  logic [3:0] fills_pending;

  tnr_walk_fetch u_fetch (
    .clk           (clk),
    .rst           (rst),
    .flush         (flushing),
    .miss_valid    (miss_valid && !flushing),
    .miss_plane    (miss_plane),
    .miss_bx       (miss_bx),
    .miss_by       (miss_by),
    .miss_rows     (miss_rows),
    .queue_count   (queue_count),
    .base_y        (base_y),
    .base_cb       (base_cb),
    .base_cr       (base_cr),
    .stride_y      (stride_y),
    .stride_c      (stride_c),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .fill_valid    (fill_valid),
    .fill_bank     (fill_bank),
    .fill_addr     (fill_addr),
    .fill_data     (fill_data),
    .axi_error     (axi_error),
    .idle          (fetch_idle)
  );

  // beats handed to the crossbar and not yet written
  always_ff @(posedge clk) begin
    if (rst) begin
      fills_pending <= '0;
    end else begin
      fills_pending <= fills_pending + 4'(fill_valid) - 4'(written);
    end
  end

  // frames
  logic   drained;
  logic   stopped;
  state_t state_next;

  assign take = state == IDLE && walk_offer_valid && lanes_idle && !walk_offer_take;
  assign drained = fetch_idle && fills_pending == 4'd0 && ready_entries == 5'd0 && !miss_valid;
  assign stopped = fetch_idle && fills_pending == 4'd0 && !coeff_busy && map_inflight == 5'd0;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (take) state_next = WALK;
      end
      WALK: begin
        if (walk_abort) state_next = ABORT;
        else if (confirm_valid && confirm_last) state_next = FINISH;
      end
      FINISH: begin
        if (walk_abort) state_next = ABORT;
        else if (lanes_done && drained && !lookup_busy) state_next = CLEAR;
      end
      ABORT: begin
        if (stopped) state_next = CLEAR;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // flush and clear have flops of their own, since they fan out to most of the unit
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      flushing <= 1'b0;
      clearing <= 1'b0;
      walked <= 1'b0;
      latch <= 1'b0;
      start <= 1'b0;
      walk_offer_take <= 1'b0;
    end else begin
      state <= state_next;
      flushing <= state_next == ABORT;
      clearing <= state_next == CLEAR;
      if (state == FINISH && state_next == CLEAR) walked <= !walked;
      latch <= take;
      start <= latch;
      walk_offer_take <= take;
    end
  end

  // walk_frame counts taken walks, and an abort takes its walk back at once so
  // that no lane trusts part_ready while the aborted walk drains
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_frame <= 1'b0;
    end else if (take || (walk_abort && (state == WALK || state == FINISH))) begin
      walk_frame <= !walk_frame;
    end
  end

  assign active = state != IDLE || walk_offer_valid || walk_offer_take || !fetch_idle ||
                  fills_pending != 4'd0 || coeff_busy || parts_busy;

endmodule
