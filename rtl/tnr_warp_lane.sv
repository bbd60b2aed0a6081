module tnr_warp_lane
  import tnr_pkg::*;
#(
  parameter int LANES = 4,
  parameter int LANE = 0
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  frm_valid,
  input  logic                  frm_warp,
  input  logic                  frm_slot,
  input  cfg_t                  frm_cfg,

  input  logic                  smp_valid,
  output logic                  smp_ready,
  input  logic [9:0]            smp_data,

  output logic                  xf_req_valid,
  input  logic                  xf_req_ready,
  output logic                  xf_req_slot,
  output logic [8:0]            xf_req_cell,
  input  logic                  xf_rsp_valid,
  input  logic [255:0]          xf_rsp_data,

  output logic                  tap_valid [4],
  input  logic                  tap_ready [4],
  output logic [3:0]            tap_bank [4],
  output logic [7:0]            tap_addr [4],
  input  logic                  tap_rvalid [4],
  input  logic [59:0]           tap_rdata [4],

  input  logic [PART_W-1:0]     part_ready,
  input  logic                  part_ready_any,
  input  logic [PASS_DEPTH-1:0] walk_pass,
  input  logic                  walk_frame,
  output logic [PART_W-1:0]     progress,
  output logic                  frame_toggle,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [9:0]            out_data,
  output logic                  active
);

  localparam int SAMPLE_DEPTH = 5;
  localparam int CELL_DEPTH = 5;
  localparam int FRONT_DEPTH = 5;
  localparam int FLIGHT_DEPTH = 9;
  localparam int RETURN_DEPTH = 9;
  localparam int OUT_DEPTH = 9;
  localparam int TAG_W = 5;

  // frame state
  logic       frame_warp;
  logic       frame_slot;
  logic       finished;
  logic       back_open;
  logic       front_pending;
  logic       flushing;
  logic [4:0] flush_count;
  logic       front_busy;
  logic       front_clear;
  logic       front_start;
  logic       retire_last;

  assign front_clear = frm_valid && front_busy;
  assign front_start = front_pending && !flushing && !frm_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_warp <= 1'b0;
      frame_slot <= 1'b0;
      finished <= 1'b1;
      front_pending <= 1'b0;
      frame_toggle <= 1'b0;
    end else if (frm_valid) begin
      frame_warp <= frm_warp;
      frame_slot <= frm_slot;
      front_pending <= frm_warp;
      finished <= !frm_warp;
      // a warped frame that ended early still hands its turn to the walker
      if (frame_warp && !finished) begin
        frame_toggle <= ~frame_toggle;
      end
    end else begin
      if (front_start) begin
        front_pending <= 1'b0;
      end
      if (retire_last) begin
        finished <= 1'b1;
        frame_toggle <= ~frame_toggle;
      end
    end
  end

  logic xf_outstanding;

  always_ff @(posedge clk) begin
    if (rst) begin
      flushing <= 1'b1;
      flush_count <= 5'(MAP_LATENCY);
    end else if (front_clear) begin
      flushing <= 1'b1;
      flush_count <= 5'(MAP_LATENCY);
    end else if (flushing) begin
      if (flush_count != 5'd0) begin
        flush_count <= flush_count - 5'd1;
      end else if (!xf_req_valid && !xf_outstanding) begin
        flushing <= 1'b0;
      end
    end
  end

  // plane constants
  logic [RCP_CW_W+2:0] k_ux_step;
  logic [RCP_CW_W+1:0] k_ux_start;
  logic [RCP_CH_W-1:0] k_vy_step;
  logic [13:0] k_row_end [2];
  logic [13:0] k_extra [2];
  logic [12:0] k_w_max [2];
  logic [12:0] k_h_max [2];

  always_ff @(posedge clk) begin
    logic [12:0] plane_w [2];
    logic [12:0] plane_h [2];
    plane_w[0] = frm_cfg.width;
    plane_w[1] = {1'b0, frm_cfg.width[12:1]};
    plane_h[0] = frm_cfg.height;
    plane_h[1] = {1'b0, frm_cfg.height[12:1]};
    k_ux_step <= (RCP_CW_W+3)'(LANES) * {3'd0, frm_cfg.rcp_cw};
    k_ux_start <= (RCP_CW_W+2)'(LANE) * {2'd0, frm_cfg.rcp_cw};
    k_vy_step <= frm_cfg.rcp_ch;
    for (int plane = 0; plane < 2; plane++) begin
      k_row_end[plane] <= {1'b0, plane_w[plane]} - 14'(LANES);
      k_extra[plane] <= {1'b0, plane_w[plane]} - 14'(LANES) + 14'(LANE);
      k_w_max[plane] <= plane_w[plane] - 13'd1;
      k_h_max[plane] <= plane_h[plane] - 13'd1;
    end
  end

  // position generator
  logic        pg_run;
  logic [1:0]  pg_plane;
  logic [12:0] pg_row;
  logic [12:0] pg_s;
  logic [UX_W-1:0] pg_ux;
  logic [UX_W-1:0] pg_ux0;
  logic [VY_W-1:0] pg_vy;
  logic        pg_first;
  logic [8:0]  prev_cell;
  logic        pg_go;

  logic        pg_chroma;
  logic [RCP_CW_W+3:0] ux_step;
  logic [RCP_CW_W+3:0] ux_start_luma;
  logic [RCP_CW_W+3:0] ux_start_chroma;
  logic [RCP_CH_W:0]   vy_step;
  logic        row_end;
  logic        last_row;

  assign pg_chroma = pg_plane != 2'd0;
  assign ux_step = pg_chroma ? {k_ux_step, 1'b0} : {1'b0, k_ux_step};
  assign ux_start_luma = {2'b00, k_ux_start};
  assign ux_start_chroma = {1'b0, k_ux_start, 1'b0};
  assign vy_step = pg_chroma ? {k_vy_step, 1'b0} : {1'b0, k_vy_step};
  assign row_end = $signed({1'b0, pg_s}) >= $signed(k_row_end[pg_chroma]);
  assign last_row = pg_row == k_h_max[pg_chroma];

  always_ff @(posedge clk) begin
    if (rst || front_clear) begin
      pg_run <= 1'b0;
    end else if (front_start) begin
      pg_run <= 1'b1;
      pg_plane <= 2'd0;
      pg_row <= '0;
      pg_s <= 13'(LANE);
      pg_ux <= UX_W'(ux_start_luma);
      pg_ux0 <= '0;
      pg_vy <= '0;
      pg_first <= 1'b1;
    end else if (pg_go) begin
      if (row_end) begin
        pg_s <= 13'(LANE);
        pg_ux0 <= '0;
        pg_first <= 1'b1;
        if (last_row) begin
          pg_row <= '0;
          pg_vy <= '0;
          pg_ux <= UX_W'(ux_start_chroma);
          if (pg_plane == 2'd2) begin
            pg_run <= 1'b0;
          end else begin
            pg_plane <= pg_plane + 2'd1;
          end
        end else begin
          pg_row <= pg_row + 13'd1;
          pg_vy <= pg_vy + VY_W'(vy_step);
          pg_ux <= pg_chroma ? UX_W'(ux_start_chroma) : UX_W'(ux_start_luma);
        end
      end else begin
        pg_s <= pg_s + 13'(LANES);
        pg_ux <= pg_ux + UX_W'(ux_step);
        pg_ux0 <= pg_ux0 + UX_W'(ux_step);
        pg_first <= 1'b0;
      end
    end
  end

  // cell and part
  logic        clamp_i;
  logic        clamp_i0;
  logic        clamp_j;
  logic [4:0]  cell_i;
  logic [4:0]  cell_i0;
  logic [3:0]  cell_j;
  logic [8:0]  cell_index;
  logic [15:0] cell_u;
  logic [15:0] cell_v;

  assign clamp_i = pg_ux[UX_W-1:RCP_FRAC] >= (UX_W-RCP_FRAC)'(24);
  assign clamp_i0 = pg_ux0[UX_W-1:RCP_FRAC] >= (UX_W-RCP_FRAC)'(24);
  assign clamp_j = pg_vy[VY_W-1:RCP_FRAC] >= (VY_W-RCP_FRAC)'(16);
  assign cell_i = clamp_i ? 5'd23 : pg_ux[RCP_FRAC+4:RCP_FRAC];
  assign cell_i0 = clamp_i0 ? 5'd23 : pg_ux0[RCP_FRAC+4:RCP_FRAC];
  assign cell_j = clamp_j ? 4'd15 : pg_vy[RCP_FRAC+3:RCP_FRAC];
  assign cell_u = clamp_i ? 16'hffff : pg_ux[RCP_FRAC-1:RCP_FRAC-16];
  assign cell_v = clamp_j ? 16'hffff : pg_vy[RCP_FRAC-1:RCP_FRAC-16];
  assign cell_index = {cell_j, 4'b0000} + {1'b0, cell_j, 3'b000} + {4'd0, cell_i};

  typedef struct packed {
    logic [15:0] u;
    logic [15:0] v;
    logic        new_cell;
    logic        second;
    logic        extra;
    logic        last;
    logic        chroma;
  } cell_entry_t;

  logic        cs_valid;
  cell_entry_t cs_entry;
  logic        cs_push;
  logic        cq_valid;
  cell_entry_t cq_head;
  logic [$clog2(CELL_DEPTH+1)-1:0] cq_count;
  logic        rq_valid;
  logic [8:0]  rq_head;
  logic [1:0]  rq_count;
  logic        mi_load;

  assign cs_push = cs_valid && cq_count != CELL_DEPTH[$clog2(CELL_DEPTH+1)-1:0];
  assign pg_go = pg_run && (!cs_valid || cs_push);

  always_ff @(posedge clk) begin
    if (rst || front_clear) begin
      cs_valid <= 1'b0;
    end else if (pg_go) begin
      cs_valid <= 1'b1;
    end else if (cs_push) begin
      cs_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pg_go) begin
      cs_entry.u <= cell_u;
      cs_entry.v <= cell_v;
      cs_entry.new_cell <= pg_first || cell_index != prev_cell;
      cs_entry.second <= cell_i != cell_i0;
      cs_entry.extra <= row_end && $signed({1'b0, pg_s}) < $signed(k_extra[pg_chroma]);
      cs_entry.last <= pg_plane == 2'd2 && last_row && row_end;
      cs_entry.chroma <= pg_chroma;
      prev_cell <= cell_index;
    end
  end

  tnr_lane_fifo #(.WIDTH($bits(cell_entry_t)), .DEPTH(CELL_DEPTH)) u_cell_queue (
    .clk        (clk),
    .rst        (rst),
    .flush      (front_clear),
    .push       (cs_push),
    .push_data  (cs_entry),
    .pop        (mi_load),
    .head_valid (cq_valid),
    .head       (cq_head),
    .count      (cq_count)
  );

  // the scout repeats the walk over cells alone, so a reload is requested before
  // the cell queue reaches its cell
  logic        sc_run;
  logic [1:0]  sc_plane;
  logic [12:0] sc_row;
  logic [12:0] sc_s;
  logic [UX_W-1:0] sc_ux;
  logic [VY_W-1:0] sc_vy;
  logic        sc_first;
  logic [8:0]  sc_prev;
  logic        sc_chroma;
  logic        sc_row_end;
  logic        sc_last_row;
  logic [4:0]  sc_i;
  logic [3:0]  sc_j;
  logic [8:0]  sc_cell;
  logic        sc_new;
  logic        sc_go;

  assign sc_chroma = sc_plane != 2'd0;
  assign sc_row_end = $signed({1'b0, sc_s}) >= $signed(k_row_end[sc_chroma]);
  assign sc_last_row = sc_row == k_h_max[sc_chroma];
  assign sc_i = sc_ux[UX_W-1:RCP_FRAC] >= (UX_W-RCP_FRAC)'(24) ? 5'd23 : sc_ux[RCP_FRAC+4:RCP_FRAC];
  assign sc_j = sc_vy[VY_W-1:RCP_FRAC] >= (VY_W-RCP_FRAC)'(16) ? 4'd15 : sc_vy[RCP_FRAC+3:RCP_FRAC];
  assign sc_cell = {sc_j, 4'b0000} + {1'b0, sc_j, 3'b000} + {4'd0, sc_i};
  assign sc_new = sc_first || sc_cell != sc_prev;
  assign sc_go = sc_run && (!sc_new || rq_count != 2'd2);

  always_ff @(posedge clk) begin
    if (rst || front_clear) begin
      sc_run <= 1'b0;
    end else if (front_start) begin
      sc_run <= 1'b1;
      sc_plane <= 2'd0;
      sc_row <= '0;
      sc_s <= 13'(LANE);
      sc_ux <= UX_W'(ux_start_luma);
      sc_vy <= '0;
      sc_first <= 1'b1;
    end else if (sc_go) begin
      sc_prev <= sc_cell;
      if (sc_row_end) begin
        sc_s <= 13'(LANE);
        sc_first <= 1'b1;
        if (sc_last_row) begin
          sc_row <= '0;
          sc_vy <= '0;
          sc_ux <= UX_W'(ux_start_chroma);
          if (sc_plane == 2'd2) begin
            sc_run <= 1'b0;
          end else begin
            sc_plane <= sc_plane + 2'd1;
          end
        end else begin
          sc_row <= sc_row + 13'd1;
          sc_vy <= sc_vy + (sc_chroma ? VY_W'({k_vy_step, 1'b0}) : VY_W'(k_vy_step));
          sc_ux <= sc_chroma ? UX_W'(ux_start_chroma) : UX_W'(ux_start_luma);
        end
      end else begin
        sc_s <= sc_s + 13'(LANES);
        sc_ux <= sc_ux + (sc_chroma ? UX_W'({k_ux_step, 1'b0}) : UX_W'(k_ux_step));
        sc_first <= 1'b0;
      end
    end
  end

  // coefficient requests
  logic rq_take;
  logic rsp_take;
  logic next_free;

  tnr_lane_fifo #(.WIDTH(9), .DEPTH(2)) u_request_queue (
    .clk        (clk),
    .rst        (rst),
    .flush      (front_clear),
    .push       (sc_go && sc_new),
    .push_data  (sc_cell),
    .pop        (rq_take),
    .head_valid (rq_valid),
    .head       (rq_head),
    .count      (rq_count)
  );

  logic         next_valid;
  logic [248:0] next_coeff;
  logic [248:0] current_coeff;

  // a response bypasses next_coeff when its cell is at the head
  assign rsp_take = xf_rsp_valid && xf_outstanding && !flushing;
  assign next_free = !next_valid || (mi_load && cq_head.new_cell);
  assign rq_take = rq_valid && !xf_req_valid && !xf_outstanding && next_free &&
                   !flushing && !front_clear;
  assign xf_req_slot = frame_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      xf_req_valid <= 1'b0;
      xf_outstanding <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (rq_take) begin
        xf_req_valid <= 1'b1;
      end else if (xf_req_ready) begin
        xf_req_valid <= 1'b0;
      end
      if (xf_req_valid && xf_req_ready) begin
        xf_outstanding <= 1'b1;
      end else if (xf_rsp_valid) begin
        xf_outstanding <= 1'b0;
      end
      if (front_clear || (mi_load && cq_head.new_cell)) begin
        next_valid <= 1'b0;
      end else if (rsp_take) begin
        next_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rq_take) begin
      xf_req_cell <= rq_head;
    end
    if (xf_rsp_valid && xf_outstanding) begin
      next_coeff <= {xf_rsp_data[255], xf_rsp_data[251:224], xf_rsp_data[219:0]};
    end
    if (mi_load && cq_head.new_cell) begin
      current_coeff <= next_valid ? next_coeff :
                       {xf_rsp_data[255], xf_rsp_data[251:224], xf_rsp_data[219:0]};
    end
  end

  // map input register
  logic        advance;
  logic        advance_held;
  logic        mi_valid;
  cell_entry_t mi_entry;

  assign advance = flushing || advance_held;
  assign mi_load = cq_valid && (!mi_valid || advance) &&
                   (!cq_head.new_cell || next_valid || rsp_take) && !flushing && !front_clear;

  always_ff @(posedge clk) begin
    if (rst || front_clear) begin
      mi_valid <= 1'b0;
    end else if (mi_load) begin
      mi_valid <= 1'b1;
    end else if (advance) begin
      mi_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (mi_load) begin
      mi_entry <= cq_head;
    end
  end

  logic [255:0]     map_coeff;
  logic [TAG_W-1:0] map_in_tag;
  logic             map_out_valid;
  logic [19:0]      map_x;
  logic [19:0]      map_y;
  logic [TAG_W-1:0] map_out_tag;

  assign map_coeff = {current_coeff[248], 3'd0, current_coeff[247:220], 4'd0, current_coeff[219:0]};
  assign map_in_tag = {mi_entry.second, mi_entry.extra, mi_entry.last, mi_entry.chroma,
                       current_coeff[248]};

  tnr_warp_map #(.TAG_W(TAG_W)) u_map (
    .clk       (clk),
    .advance   (advance),
    .in_valid  (mi_valid && !flushing),
    .coeff     (map_coeff),
    .u         (mi_entry.u),
    .v         (mi_entry.v),
    .chroma    (mi_entry.chroma),
    .in_tag    (map_in_tag),
    .out_valid (map_out_valid),
    .x         (map_x),
    .y         (map_y),
    .out_tag   (map_out_tag)
  );

  logic [4:0] map_count;

  always_ff @(posedge clk) begin
    if (rst || flushing) begin
      map_count <= '0;
    end else if (advance) begin
      map_count <= map_count + 5'(mi_valid) - 5'(map_out_valid);
    end
  end

  // edge clamps
  logic signed [14:0] x_whole;
  logic signed [14:0] y_whole;
  logic [12:0]        w_max;
  logic [12:0]        h_max;
  logic [12:0]        clamp_xa;
  logic [12:0]        clamp_ya;
  logic               x_step;
  logic               y_step;

  assign x_whole = $signed(map_x[19:5]);
  assign y_whole = $signed(map_y[19:5]);
  assign w_max = k_w_max[map_out_tag[1]];
  assign h_max = k_h_max[map_out_tag[1]];
  assign clamp_xa = x_whole < 0 ? 13'd0 :
                    x_whole > $signed({2'b00, w_max}) ? w_max : 13'(x_whole);
  assign clamp_ya = y_whole < 0 ? 13'd0 :
                    y_whole > $signed({2'b00, h_max}) ? h_max : 13'(y_whole);
  assign x_step = x_whole >= 0 && x_whole < $signed({2'b00, w_max});
  assign y_step = y_whole >= 0 && y_whole < $signed({2'b00, h_max});

  logic             t1_valid;
  logic [12:0]      t1_xa;
  logic             t1_x_step;
  logic [4:0]       t1_fx;
  logic [1:0]       t1_ya;
  logic             t1_y_step;
  logic [4:0]       t1_fy;
  logic [TAG_W-1:0] t1_tag;

  always_ff @(posedge clk) begin
    if (rst || front_clear) begin
      t1_valid <= 1'b0;
    end else if (advance) begin
      t1_valid <= map_out_valid && !flushing;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      t1_xa <= clamp_xa;
      t1_x_step <= x_step;
      t1_fx <= map_x[4:0];
      t1_ya <= clamp_ya[1:0];
      t1_y_step <= y_step;
      t1_fy <= map_y[4:0];
      t1_tag <= map_out_tag;
    end
  end

  // word and sample of xa
  function automatic logic [2:0] mod6(logic [12:0] value);
    logic [4:0] weight;
    logic [1:0] mod3;
    weight = '0;
    for (int k = 0; k < 13; k++) begin
      weight = weight + (k % 2 == 0 ? 5'(value[k]) : 5'({value[k], 1'b0}));
    end
    mod3 = 2'(weight % 5'd3);
    case ({value[0], mod3})
      3'b0_00: mod6 = 3'd0;
      3'b1_01: mod6 = 3'd1;
      3'b0_10: mod6 = 3'd2;
      3'b1_00: mod6 = 3'd3;
      3'b0_01: mod6 = 3'd4;
      default: mod6 = 3'd5;
    endcase
  endfunction

  logic [27:0] word_product;

  assign word_product = {15'd0, t1_xa} * 28'd5462;

  typedef struct packed {
    logic [9:0]  wa;
    logic [2:0]  ma;
    logic        x_step;
    logic [4:0]  fx;
    logic [1:0]  ya;
    logic        y_step;
    logic [4:0]  fy;
    logic [11:0] part;
    logic        flagged;
    logic        last;
    logic        extra;
  } front_entry_t;

  logic             t2_valid;
  front_entry_t     t2_entry;
  logic             t2_second;

  always_ff @(posedge clk) begin
    if (rst || front_clear) begin
      t2_valid <= 1'b0;
    end else if (advance) begin
      t2_valid <= t1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      t2_entry.wa <= word_product[24:15];
      t2_entry.ma <= mod6(t1_xa);
      t2_entry.x_step <= t1_x_step;
      t2_entry.fx <= t1_fx;
      t2_entry.ya <= t1_ya;
      t2_entry.y_step <= t1_y_step;
      t2_entry.fy <= t1_fy;
      t2_entry.part <= '0;
      t2_entry.flagged <= t1_tag[0];
      t2_entry.last <= t1_tag[2];
      t2_entry.extra <= t1_tag[3];
      t2_second <= t1_tag[4];
    end
  end

  // part numbers
  logic [10:0]  front_group;
  front_entry_t fq_push_entry;
  logic         fq_push;
  logic         fq_valid;
  front_entry_t fq_head;
  logic [$clog2(FRONT_DEPTH+1)-1:0] fq_count;
  logic         ck_load;

  assign fq_push = advance && t2_valid;

  always_comb begin
    fq_push_entry = t2_entry;
    fq_push_entry.part = {front_group, t2_second};
  end

  always_ff @(posedge clk) begin
    if (front_start) begin
      front_group <= '0;
    end else if (fq_push) begin
      front_group <= front_group + 11'd1 + 11'(t2_entry.extra);
    end
  end

  tnr_lane_fifo #(.WIDTH($bits(front_entry_t)), .DEPTH(FRONT_DEPTH)) u_front_queue (
    .clk        (clk),
    .rst        (rst),
    .flush      (front_clear),
    .push       (fq_push),
    .push_data  (fq_push_entry),
    .pop        (ck_load),
    .head_valid (fq_valid),
    .head       (fq_head),
    .count      (fq_count)
  );

  // front stall
  logic [$clog2(FRONT_DEPTH+1)-1:0] fq_count_next;

  assign fq_count_next = fq_count + ($clog2(FRONT_DEPTH+1))'(fq_push) -
                         ($clog2(FRONT_DEPTH+1))'(ck_load);

  always_ff @(posedge clk) begin
    if (rst || front_clear) begin
      advance_held <= 1'b1;
    end else begin
      advance_held <= fq_count_next != FRONT_DEPTH[$clog2(FRONT_DEPTH+1)-1:0];
    end
  end

  // part readiness
  logic [PART_W-1:0] ready_part;
  logic              ready_any;
  logic              ready_frame;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_any <= 1'b0;
      ready_frame <= 1'b0;
    end else begin
      ready_any <= part_ready_any;
      ready_frame <= walk_frame;
    end
    ready_part <= part_ready;
  end

  // the watermark and pass bits belong to this lane's frame only while the
  // walker's frame bit differs from the lane's own toggle
  function automatic logic part_is_ready(logic [PART_W-1:0] part);
    logic [PART_W-1:0] lead;
    lead = ready_part - part;
    return ready_any && ready_frame != frame_toggle && !lead[PART_W-1];
  endfunction

  logic         ck_valid;
  logic         ck_ready;
  logic         ck_pass;
  front_entry_t ck_entry;
  logic         issue;
  logic         issue_entry;

  assign ck_load = fq_valid && (!ck_valid || issue_entry) && !front_clear;

  always_ff @(posedge clk) begin
    if (rst || front_clear) begin
      ck_valid <= 1'b0;
    end else if (ck_load) begin
      ck_valid <= 1'b1;
    end else if (issue_entry) begin
      ck_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ck_load) begin
      ck_entry <= fq_head;
      ck_ready <= part_is_ready(fq_head.part);
      ck_pass <= walk_pass[fq_head.part[7:0]] | fq_head.flagged;
    end else if (!ck_ready) begin
      ck_ready <= part_is_ready(ck_entry.part);
      ck_pass <= walk_pass[ck_entry.part[7:0]] | ck_entry.flagged;
    end
  end

  // current samples
  logic       sf_valid;
  logic [9:0] sf_head;
  logic [$clog2(SAMPLE_DEPTH+1)-1:0] sf_count;
  logic [$clog2(SAMPLE_DEPTH+1)-1:0] sf_count_next;

  tnr_lane_fifo #(.WIDTH(10), .DEPTH(SAMPLE_DEPTH)) u_samples (
    .clk        (clk),
    .rst        (rst),
    .flush      (1'b0),
    .push       (smp_valid && smp_ready),
    .push_data  (smp_data),
    .pop        (issue),
    .head_valid (sf_valid),
    .head       (sf_head),
    .count      (sf_count)
  );

  assign sf_count_next = sf_count + ($clog2(SAMPLE_DEPTH+1))'(smp_valid && smp_ready) -
                         ($clog2(SAMPLE_DEPTH+1))'(issue);

  always_ff @(posedge clk) begin
    if (rst) begin
      smp_ready <= 1'b0;
    end else begin
      smp_ready <= sf_count_next != SAMPLE_DEPTH[$clog2(SAMPLE_DEPTH+1)-1:0];
    end
  end

  // tap issue
  typedef struct packed {
    logic [9:0] cur;
    logic [4:0] fx;
    logic [4:0] fy;
    logic       word_step;
    logic       y_step;
    logic       passed;
    logic       second;
    logic       extra;
    logic       last;
  } flight_t;

  logic       need_entry;
  logic       passed;
  logic       word_step;
  logic [3:0] use_channel;
  logic [3:0] channel_ok;
  logic [3:0] credit [4];
  logic       flight_valid;
  flight_t    flight_head;
  logic [$clog2(FLIGHT_DEPTH+1)-1:0] flight_count;
  logic [2:0] sample_b;
  logic [9:0] word_b;
  logic [1:0] row_b;

  assign need_entry = frame_warp && back_open;
  assign passed = !need_entry || ck_pass;
  assign word_step = ck_entry.x_step && ck_entry.ma == 3'd5;
  assign use_channel[0] = !passed;
  assign use_channel[1] = !passed && word_step;
  assign use_channel[2] = !passed && ck_entry.y_step;
  assign use_channel[3] = !passed && word_step && ck_entry.y_step;

  for (genvar c = 0; c < 4; c++) begin : g_channel_ok
    assign channel_ok[c] = !use_channel[c] ||
                           ((!tap_valid[c] || tap_ready[c]) && credit[c] != 4'd0);
  end

  assign issue = sf_valid && flight_count != FLIGHT_DEPTH[$clog2(FLIGHT_DEPTH+1)-1:0] &&
                 (!need_entry || (ck_valid && ck_ready)) && (&channel_ok);
  assign issue_entry = issue && need_entry;
  assign sample_b = !ck_entry.x_step ? ck_entry.ma :
                    ck_entry.ma == 3'd5 ? 3'd0 : ck_entry.ma + 3'd1;
  assign word_b = ck_entry.wa + 10'd1;
  assign row_b = ck_entry.ya + 2'd1;

  // entries of a warped frame
  always_ff @(posedge clk) begin
    if (rst) begin
      back_open <= 1'b0;
    end else if (frm_valid) begin
      back_open <= frm_warp;
    end else if (issue_entry && ck_entry.last) begin
      back_open <= 1'b0;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_tap
    logic [9:0] word;
    logic [1:0] row;

    assign word = c % 2 == 1 ? word_b : ck_entry.wa;
    assign row = c >= 2 ? row_b : ck_entry.ya;

    always_ff @(posedge clk) begin
      if (rst) begin
        tap_valid[c] <= 1'b0;
      end else if (issue && use_channel[c]) begin
        tap_valid[c] <= 1'b1;
      end else if (tap_ready[c]) begin
        tap_valid[c] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (issue && use_channel[c]) begin
        tap_bank[c] <= {row, word[1:0]};
        tap_addr[c] <= word[9:2];
      end
    end
  end

  // sample selects of channels 0 and 2
  logic       select_valid [4];
  logic [5:0] select_head [4];

  for (genvar c = 0; c < 4; c += 2) begin : g_select
    /* verilator lint_off PINCONNECTEMPTY */
    tnr_lane_fifo #(.WIDTH(6), .DEPTH(RETURN_DEPTH)) u_select (
      .clk        (clk),
      .rst        (rst),
      .flush      (1'b0),
      .push       (issue && use_channel[c]),
      .push_data  ({sample_b, ck_entry.ma}),
      .pop        (tap_rvalid[c]),
      .head_valid (select_valid[c]),
      .head       (select_head[c]),
      .count      ()
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  assign select_valid[1] = 1'b0;
  assign select_valid[3] = 1'b0;
  assign select_head[1] = '0;
  assign select_head[3] = '0;

  // returned samples
  function automatic logic [9:0] pick(logic [59:0] word, logic [2:0] index);
    case (index)
      3'd1: return word[19:10];
      3'd2: return word[29:20];
      3'd3: return word[39:30];
      3'd4: return word[49:40];
      3'd5: return word[59:50];
      default: return word[9:0];
    endcase
  endfunction

  logic        return_valid [4];
  logic [19:0] return_head [4];
  logic        retire;
  logic [3:0]  flight_use;

  for (genvar c = 0; c < 4; c++) begin : g_return
    logic [19:0] picked;

    if (c % 2 == 0) begin : g_pair
      assign picked = {pick(tap_rdata[c], select_head[c][5:3]),
                       pick(tap_rdata[c], select_head[c][2:0])};
    end else begin : g_first
      assign picked = {10'd0, tap_rdata[c][9:0]};
    end

    /* verilator lint_off PINCONNECTEMPTY */
    tnr_lane_fifo #(.WIDTH(c % 2 == 0 ? 20 : 10), .DEPTH(RETURN_DEPTH)) u_return (
      .clk        (clk),
      .rst        (rst),
      .flush      (1'b0),
      .push       (tap_rvalid[c]),
      .push_data  (picked[(c % 2 == 0 ? 20 : 10)-1:0]),
      .pop        (retire && flight_use[c]),
      .head_valid (return_valid[c]),
      .head       (return_head[c][(c % 2 == 0 ? 20 : 10)-1:0]),
      .count      ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    if (c % 2 == 1) begin : g_pad
      assign return_head[c][19:10] = '0;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        credit[c] <= 4'(RETURN_DEPTH);
      end else begin
        credit[c] <= credit[c] - 4'(issue && use_channel[c]) + 4'(retire && flight_use[c]);
      end
    end
  end

  // samples in flight
  flight_t flight_entry;

  always_comb begin
    flight_entry.cur = sf_head;
    flight_entry.fx = ck_entry.fx;
    flight_entry.fy = ck_entry.fy;
    flight_entry.word_step = word_step;
    flight_entry.y_step = ck_entry.y_step;
    flight_entry.passed = passed;
    flight_entry.second = ck_entry.part[0];
    flight_entry.extra = need_entry && ck_entry.extra;
    flight_entry.last = need_entry && ck_entry.last;
  end

  tnr_lane_fifo #(.WIDTH($bits(flight_t)), .DEPTH(FLIGHT_DEPTH)) u_flight (
    .clk        (clk),
    .rst        (rst),
    .flush      (1'b0),
    .push       (issue),
    .push_data  (flight_entry),
    .pop        (retire),
    .head_valid (flight_valid),
    .head       (flight_head),
    .count      (flight_count)
  );

  // retire
  logic       out_pop;
  logic [3:0] occupancy;
  logic       out_room;
  logic [3:0] return_ok;

  assign flight_use[0] = !flight_head.passed;
  assign flight_use[1] = !flight_head.passed && flight_head.word_step;
  assign flight_use[2] = !flight_head.passed && flight_head.y_step;
  assign flight_use[3] = !flight_head.passed && flight_head.word_step && flight_head.y_step;

  for (genvar c = 0; c < 4; c++) begin : g_return_ok
    assign return_ok[c] = !flight_use[c] || return_valid[c];
  end

  assign out_pop = out_valid && out_ready;
  assign out_room = occupancy != 4'(OUT_DEPTH) || out_pop;
  assign retire = flight_valid && (&return_ok) && out_room;
  assign retire_last = retire && flight_head.last;

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + 4'(retire) - 4'(out_pop);
    end
  end

  // a grant is not visible here, so a sample holds progress until its words are back
  logic [10:0] retire_group;

  always_ff @(posedge clk) begin
    if (front_start) begin
      retire_group <= '0;
    end else if (retire) begin
      retire_group <= retire_group + 11'd1 + 11'(flight_head.extra);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || retire_last || (frm_valid && frame_warp && !finished)) begin
      progress <= '0;
    end else if (frame_warp && !finished) begin
      if (flight_valid) begin
        progress <= {retire_group, flight_head.second};
      end else if (ck_valid) begin
        progress <= ck_entry.part;
      end
    end
  end

  // samples and horizontal differences
  logic [9:0] s00;
  logic [9:0] s10;
  logic [9:0] s01;
  logic [9:0] s11;

  assign s00 = return_head[0][9:0];
  assign s10 = flight_head.word_step ? return_head[1][9:0] : return_head[0][19:10];
  assign s01 = flight_head.y_step ? return_head[2][9:0] : s00;
  assign s11 = !flight_head.y_step ? s10 :
               flight_head.word_step ? return_head[3][9:0] : return_head[2][19:10];

  logic              a_valid;
  logic              a_pass;
  logic [9:0]        a_cur;
  logic [4:0]        a_fx;
  logic [4:0]        a_fy;
  logic [9:0]        a_s00;
  logic [9:0]        a_s01;
  logic signed [10:0] a_dx_top;
  logic signed [10:0] a_dx_bottom;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= retire;
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      a_pass <= flight_head.passed;
      a_cur <= flight_head.cur;
      a_fx <= flight_head.fx;
      a_fy <= flight_head.fy;
      a_s00 <= s00;
      a_s01 <= s01;
      a_dx_top <= $signed({1'b0, s10}) - $signed({1'b0, s00});
      a_dx_bottom <= $signed({1'b0, s11}) - $signed({1'b0, s01});
    end
  end

  // top and bottom rows
  localparam logic [16:0] LERP_BIAS = 17'((64'sd1 <<< 10) - (64'sd1 <<< 15));

  logic [16:0] top_rows [7];
  logic [16:0] bottom_rows [7];
  logic [16:0] top_pair [2];
  logic [16:0] bottom_pair [2];

  for (genvar k = 0; k < 5; k++) begin : g_lerp_rows
    assign top_rows[k] =
      17'({~(a_fx[k] & a_dx_top[10]), a_dx_top[9:0] & {10{a_fx[k]}}}) << k;
    assign bottom_rows[k] =
      17'({~(a_fx[k] & a_dx_bottom[10]), a_dx_bottom[9:0] & {10{a_fx[k]}}}) << k;
  end

  assign top_rows[5] = {2'b00, a_s00, 5'd0};
  assign bottom_rows[5] = {2'b00, a_s01, 5'd0};
  assign top_rows[6] = LERP_BIAS;
  assign bottom_rows[6] = LERP_BIAS;

  tnr_lane_csa #(.WIDTH(17), .ROWS(7), .OUT_ROWS(2)) u_top_csa (
    .rows   (top_rows),
    .result (top_pair)
  );

  tnr_lane_csa #(.WIDTH(17), .ROWS(7), .OUT_ROWS(2)) u_bottom_csa (
    .rows   (bottom_rows),
    .result (bottom_pair)
  );

  logic        b_valid;
  logic        b_pass;
  logic [9:0]  b_cur;
  logic [4:0]  b_fy;
  logic [16:0] b_top [2];
  logic [16:0] b_bottom [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      b_pass <= a_pass;
      b_cur <= a_cur;
      b_fy <= a_fy;
      b_top <= top_pair;
      b_bottom <= bottom_pair;
    end
  end

  // vertical difference
  logic        c_valid;
  logic        c_pass;
  logic [9:0]  c_cur;
  logic [4:0]  c_fy;
  logic [15:0] c_top;
  logic signed [16:0] c_dy;

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic [16:0] top_whole;
    top_whole = b_top[0] + b_top[1];
    if (b_valid) begin
      c_pass <= b_pass;
      c_cur <= b_cur;
      c_fy <= b_fy;
      c_top <= top_whole[15:0];
      c_dy <= $signed(b_bottom[0] + b_bottom[1] - b_top[0] - b_top[1]);
    end
  end

  // previous sample
  localparam logic [21:0] BLEND_ROW_BIAS = 22'((64'sd1 <<< 9) + (64'sd1 <<< 16) - (64'sd1 <<< 21));

  logic [21:0] prev_rows [7];
  logic [21:0] prev_pair [2];

  for (genvar k = 0; k < 5; k++) begin : g_prev_rows
    assign prev_rows[k] = 22'({~(c_fy[k] & c_dy[16]), c_dy[15:0] & {16{c_fy[k]}}}) << k;
  end

  assign prev_rows[5] = {1'b0, c_top, 5'd0};
  assign prev_rows[6] = BLEND_ROW_BIAS;

  tnr_lane_csa #(.WIDTH(22), .ROWS(7), .OUT_ROWS(2)) u_prev_csa (
    .rows   (prev_rows),
    .result (prev_pair)
  );

  logic        d_valid;
  logic        d_pass;
  logic [9:0]  d_cur;
  logic [21:0] d_prev [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (c_valid) begin
      d_pass <= c_pass;
      d_cur <= c_cur;
      d_prev <= prev_pair;
    end
  end

  // blend index
  logic [21:0] ahead;
  logic [21:0] behind;
  logic [10:0] diff;
  logic [4:0]  blend_index;

  assign ahead = d_prev[0] + d_prev[1] - {2'b00, d_cur, 10'd0};
  assign behind = {2'b00, d_cur, 10'd0} + 22'd1023 - d_prev[0] - d_prev[1];
  assign diff = ahead[20:10];
  assign blend_index = ahead[21] ? behind[19:15] : ahead[19:15];

  logic        e_valid;
  logic        e_pass;
  logic [9:0]  e_cur;
  logic [10:0] e_diff;
  logic [4:0]  e_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (d_valid) begin
      e_pass <= d_pass;
      e_cur <= d_cur;
      e_diff <= diff;
      e_index <= blend_index;
    end
  end

  // weight, zero for a passed sample
  logic       f_valid;
  logic [9:0] f_cur;
  logic [10:0] f_diff;
  logic [7:0] f_weight;

  always_ff @(posedge clk) begin
    if (rst) begin
      f_valid <= 1'b0;
    end else begin
      f_valid <= e_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (e_valid) begin
      f_cur <= e_cur;
      f_diff <= e_diff;
      f_weight <= e_pass ? 8'd0 : frm_cfg.blend[8*e_index +: 8];
    end
  end

  // blend
  localparam logic [19:0] MIX_BIAS = 20'((64'sd1 <<< 7) + (64'sd1 <<< 10) - (64'sd1 <<< 18));

  logic [19:0] mix_rows [10];
  logic [19:0] mix_pair [2];

  for (genvar k = 0; k < 8; k++) begin : g_mix_rows
    assign mix_rows[k] = 20'({~(f_weight[k] & f_diff[10]), f_diff[9:0] & {10{f_weight[k]}}}) << k;
  end

  assign mix_rows[8] = {2'b00, f_cur, 8'd0};
  assign mix_rows[9] = MIX_BIAS;

  tnr_lane_csa #(.WIDTH(20), .ROWS(10), .OUT_ROWS(2)) u_mix_csa (
    .rows   (mix_rows),
    .result (mix_pair)
  );

  logic        g_valid;
  logic [19:0] g_mix [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      g_valid <= 1'b0;
    end else begin
      g_valid <= f_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (f_valid) begin
      g_mix <= mix_pair;
    end
  end

  // output queue
  logic [19:0] mixed;
  logic [$clog2(OUT_DEPTH+1)-1:0] out_count;

  assign mixed = g_mix[0] + g_mix[1];

  tnr_lane_fifo #(.WIDTH(10), .DEPTH(OUT_DEPTH)) u_out (
    .clk        (clk),
    .rst        (rst),
    .flush      (1'b0),
    .push       (g_valid),
    .push_data  (mixed[17:8]),
    .pop        (out_pop),
    .head_valid (out_valid),
    .head       (out_data),
    .count      (out_count)
  );

  // activity
  logic any_tap;

  always_comb begin
    any_tap = 1'b0;
    for (int c = 0; c < 4; c++) begin
      any_tap = any_tap | tap_valid[c] | (credit[c] != 4'(RETURN_DEPTH));
    end
  end

  assign front_busy = pg_run || sc_run || cs_valid || cq_count != '0 || rq_count != '0 ||
                      mi_valid || map_count != '0 || t1_valid || t2_valid || fq_count != '0 ||
                      ck_valid || xf_req_valid || xf_outstanding || next_valid;

  assign active = flushing || front_pending || front_busy || sf_count != '0 ||
                  any_tap || flight_count != '0 || occupancy != '0 || out_count != '0;

endmodule
