module tnr_feat_accum
  import tnr_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  cfg_t         cfg_copy [2],

  input  logic         list_valid,
  input  logic         list_slot,
  input  logic [9:0]   list_count,
  output logic         list_ready,
  output logic         flist_rd_valid,
  output logic         flist_rd_slot,
  output logic [8:0]   flist_rd_index,
  input  logic [63:0]  flist_rd_data,

  output logic         vs_req_valid [2],
  output logic         vs_req_we [2],
  output logic [7:0]   vs_req_addr [2],
  output logic [127:0] vs_req_wdata [2],
  input  logic [127:0] vs_rdata [2],

  output logic         done_valid,
  output logic         done_slot,
  output logic         active
);

  // at most 512 features of weight up to 16128 and displacement up to 2^15
  // reach one vertex, so a sum of displacements fits in 39 bits and a sum of
  // weights in 23. The store keeps them sign and zero extended to the word's
  // 48 and 32 bits.
  localparam int SUM_W = 39;
  localparam int WEIGHT_W = 23;

  typedef enum logic [2:0] {
    S_IDLE,
    S_CLEAR,
    S_ACCUM,
    S_DRAIN,
    S_CONVERT,
    S_FINISH
  } state_t;

  state_t      state;
  logic        slot;
  logic [9:0]  count;
  logic [RCP_CW_W-1:0] rcp_cw;
  logic [RCP_CH_W-1:0] rcp_ch;
  logic [15:0] rigidity;
  logic [7:0]  clear_addr;
  logic [1:0]  phase;
  logic [9:0]  fetch_index;
  logic        pipe_busy;
  logic [9:0]  conv_time;
  logic        conv_last;

  assign list_ready = (state == S_IDLE);

  // sequencing
  // a feature enters every four cycles: it is read in phase 2, scaled in
  // phases 0 and 1 of the next slot and split into four vertex updates,
  // which read their words in phases 0 to 3 of the slot after that
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      done_valid <= 1'b0;
      flist_rd_valid <= 1'b0;
      flist_rd_index <= '0;
      clear_addr <= '0;
      phase <= '0;
      fetch_index <= '0;
      conv_time <= '0;
    end else begin
      done_valid <= 1'b0;
      flist_rd_valid <= 1'b0;
      phase <= phase + 2'd1;
      case (state)
        S_IDLE: begin
          if (list_valid) begin
            state <= S_CLEAR;
            clear_addr <= '0;
          end
        end
        S_CLEAR: begin
          clear_addr <= clear_addr + 8'd1;
          if (clear_addr == 8'((VERTICES - 1) / 2)) begin
            state <= S_ACCUM;
            phase <= 2'd1;
            fetch_index <= '0;
          end
        end
        S_ACCUM: begin
          if (phase == 2'd1) begin
            if (fetch_index == count) begin
              state <= S_DRAIN;
            end else begin
              flist_rd_valid <= 1'b1;
              flist_rd_index <= fetch_index[8:0];
              fetch_index <= fetch_index + 10'd1;
            end
          end
        end
        S_DRAIN: begin
          if (!pipe_busy) begin
            state <= S_CONVERT;
            conv_time <= '0;
          end
        end
        S_CONVERT: begin
          conv_time <= conv_time + 10'd1;
          if (conv_last) begin
            state <= S_FINISH;
          end
        end
        S_FINISH: begin
          done_valid <= 1'b1;
          state <= S_IDLE;
        end
        default: state <= S_IDLE;
      endcase
    end
    if (rst) begin
      slot <= 1'b0;
    end else if (state == S_IDLE && list_valid) begin
      slot <= list_slot;
      count <= list_count;
      rcp_cw <= cfg_copy[list_slot].rcp_cw;
      rcp_ch <= cfg_copy[list_slot].rcp_ch;
      rigidity <= cfg_copy[list_slot].rigidity;
    end
  end

  assign flist_rd_slot = slot;
  assign done_slot = slot;
  assign active = (state != S_IDLE) || done_valid;

  // feature fields and cell scaling
  // one multiplier takes x in phase 0 and y in phase 1 from registered
  // factors, and in phase 2 the two products sit in a two-stage shift that
  // needs no enable
  logic        read_seen;
  logic        feature_valid;
  logic [12:0] factor_a;
  logic [RCP_CH_W-1:0] factor_b;
  logic [12:0] feature_y;
  logic [15:0] feature_dx;
  logic [15:0] feature_dy;
  logic [5:0]  feature_w;
  logic [20:0] scaled_x;
  logic [20:0] scaled_y;

  always_ff @(posedge clk) begin
    logic [RCP_CH_W+12:0] scaled;
    factor_a <= (phase == 2'd3) ? flist_rd_data[12:0] : feature_y;
    factor_b <= (phase == 2'd3) ? RCP_CH_W'(rcp_cw) : rcp_ch;
    scaled = factor_a * factor_b;
    if (rst) begin
      read_seen <= 1'b0;
      feature_valid <= 1'b0;
    end else begin
      read_seen <= flist_rd_valid;
      if (phase == 2'd3) begin
        feature_valid <= read_seen;
      end
    end
    if (phase == 2'd3) begin
      feature_y <= flist_rd_data[25:13];
      feature_dx <= flist_rd_data[41:26];
      feature_dy <= flist_rd_data[57:42];
      feature_w <= flist_rd_data[63:58];
    end
    scaled_y <= scaled[RCP_FRAC+12:RCP_FRAC-8];
    scaled_x <= scaled_y;
  end

  // cell, fractions and the two edge weights, for the four updates
  // update order: two vertices of bank 0, then two of bank 1
  logic        set_valid;
  logic        scaled_base_odd;
  logic [8:0]  set_base;
  logic [8:0]  set_fv;
  logic [8:0]  set_fv_inv;
  logic [14:0] set_near;
  logic [14:0] set_far;
  logic [15:0] set_dx;
  logic [15:0] set_dy;

  logic [12:0] cell_i;
  logic [12:0] cell_j;
  logic [7:0]  frac_u;
  logic [7:0]  frac_v;

  always_comb begin
    cell_i = scaled_x[20:8];
    cell_j = scaled_y[20:8];
    frac_u = scaled_x[7:0];
    frac_v = scaled_y[7:0];
    if (cell_i > 13'(CELLS_X - 1)) begin
      cell_i = 13'(CELLS_X - 1);
      frac_u = 8'hff;
    end
    if (cell_j > 13'(CELLS_Y - 1)) begin
      cell_j = 13'(CELLS_Y - 1);
      frac_v = 8'hff;
    end
  end

  assign scaled_base_odd = cell_j[0] ^ cell_i[0];

  // w (256 - fu) as 256 w - w fu
  logic [14:0] far;

  assign far = 15'(feature_w * frac_u);

  always_ff @(posedge clk) begin
    if (rst) begin
      set_valid <= 1'b0;
    end else if (phase == 2'd2) begin
      set_valid <= feature_valid;
    end
    if (phase == 2'd2) begin
      set_base <= 9'(cell_j * MESH_X) + 9'(cell_i);
      set_fv <= {1'b0, frac_v};
      set_fv_inv <= 9'd256 - {1'b0, frac_v};
      set_far <= far;
      set_near <= {feature_w, 8'd0} - far;
      set_dx <= feature_dx;
      set_dy <= feature_dy;
    end
  end

  // update n of the set: weight in the cycle of phase 3 + n, with the
  // choice of fractions registered a cycle ahead. The weight is held twice,
  // one copy for each displacement multiplier, to halve its load.
  logic        far_u;
  logic        far_v;
  logic        op_valid;
  logic [8:0]  op_vertex;
  logic [13:0] op_weight;
  logic [13:0] op_weight_y;
  logic [15:0] op_dx;
  logic [15:0] op_dy;

  always_ff @(posedge clk) begin
    logic [1:0] update;
    logic       odd;
    update = phase + 2'd2;
    odd = (phase == 2'd2) ? scaled_base_odd : set_base[0];
    case (update)
      2'd0: begin
        far_u <= odd;
        far_v <= 1'b0;
      end
      2'd1: begin
        far_u <= !odd;
        far_v <= 1'b1;
      end
      2'd2: begin
        far_u <= !odd;
        far_v <= 1'b0;
      end
      default: begin
        far_u <= odd;
        far_v <= 1'b1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    logic [8:0]  step;
    logic [8:0]  frac_b;
    logic [23:0] product;
    step = (far_u ? 9'd1 : 9'd0) + (far_v ? 9'(MESH_X) : 9'd0);
    frac_b = far_v ? set_fv : set_fv_inv;
    product = 24'(far_u ? set_far : set_near) * 24'(frac_b);
    if (rst) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= set_valid;
    end
    op_vertex <= set_base + step;
    op_weight <= product[21:8];
    op_weight_y <= product[21:8];
    op_dx <= set_dx;
    op_dy <= set_dy;
  end

  // weighted displacements, in the cycle of the word read
  logic                      delta_valid;
  logic [8:0]                delta_vertex;
  logic [13:0]               delta_weight;
  logic signed [29:0]        delta_x;
  logic signed [29:0]        delta_y;

  always_ff @(posedge clk) begin
    if (rst) begin
      delta_valid <= 1'b0;
    end else begin
      delta_valid <= op_valid;
    end
    delta_vertex <= op_vertex;
    delta_weight <= op_weight;
  end

  logic signed [30:0] product_x;
  logic signed [30:0] product_y;

  tnr_mesh_mul #(.A_W(16), .B_W(15)) u_mul_dx (
    .clk (clk),
    .a   (op_dx),
    .b   ({1'b0, op_weight}),
    .p   (product_x)
  );

  tnr_mesh_mul #(.A_W(16), .B_W(15)) u_mul_dy (
    .clk (clk),
    .a   (op_dy),
    .b   ({1'b0, op_weight_y}),
    .p   (product_y)
  );

  assign delta_x = product_x[29:0];
  assign delta_y = product_y[29:0];

  // the sums take the word straight from the macro, so their adders are
  // split and the upper half is added for both carries: synthesis otherwise
  // builds them as a ripple that misses the clock
  function automatic logic [SUM_W-1:0] add_sum(logic [SUM_W-1:0] a, logic [SUM_W-1:0] b);
    logic [20:0]        low;
    logic [SUM_W-21:0]  high_0;
    logic [SUM_W-21:0]  high_1;
    low = {1'b0, a[19:0]} + {1'b0, b[19:0]};
    high_0 = a[SUM_W-1:20] + b[SUM_W-1:20];
    high_1 = a[SUM_W-1:20] + b[SUM_W-1:20] + 1'b1;
    return {low[20] ? high_1 : high_0, low[19:0]};
  endfunction

  function automatic logic [WEIGHT_W-1:0] add_weight(logic [WEIGHT_W-1:0] a, logic [WEIGHT_W-1:0] b);
    logic [12:0]          low;
    logic [WEIGHT_W-13:0] high_0;
    logic [WEIGHT_W-13:0] high_1;
    low = {1'b0, a[11:0]} + {1'b0, b[11:0]};
    high_0 = a[WEIGHT_W-1:12] + b[WEIGHT_W-1:12];
    high_1 = a[WEIGHT_W-1:12] + b[WEIGHT_W-1:12] + 1'b1;
    return {low[12] ? high_1 : high_0, low[11:0]};
  endfunction

  // read-modify-write: bank 0 reads in phases 0 and 1 and writes in 2 and
  // 3, bank 1 the other way round, so each update is written before the
  // next feature reads its bank and no forwarding is needed
  logic                       sum_valid;
  logic [8:0]                 sum_vertex;
  logic signed [SUM_W-1:0]    sum_x;
  logic signed [SUM_W-1:0]    sum_y;
  logic [WEIGHT_W-1:0]        sum_w;

  always_ff @(posedge clk) begin
    logic [127:0] word;
    word = vs_rdata[delta_vertex[0]];
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= delta_valid;
    end
    sum_vertex <= delta_vertex;
    sum_x <= add_sum(word[SUM_W-1:0], SUM_W'(delta_x));
    sum_y <= add_sum(word[48+SUM_W-1:48], SUM_W'(delta_y));
    sum_w <= add_weight(word[96+WEIGHT_W-1:96], WEIGHT_W'(delta_weight));
  end

  assign pipe_busy = flist_rd_valid || read_seen || feature_valid || set_valid || op_valid
                   || delta_valid || sum_valid;

  // conversion into data terms, one vertex every two cycles
  // vertex n is read in cycle 2n, its x then its y are normalised in cycles
  // 2n + 2 and 2n + 3, and it enters the divider ring in cycle 2n + 3. The
  // ring returns it 18 cycles later and its term is written in cycle
  // 2n + 22, together with the read of vertex n + 11 in the other bank.
  logic               conv_read;
  logic [8:0]         conv_vertex;
  logic [8:0]         term_vertex;
  logic               seen_valid;
  logic               x_valid;
  logic               y_valid;
  logic signed [SUM_W-1:0] seen_x;
  logic signed [SUM_W-1:0] seen_y;
  logic [WEIGHT_W-1:0] seen_w;
  logic [WEIGHT_W:0]  seen_t;
  logic [2:0]         seen_k;
  logic [3:0]         seen_m;

  assign conv_read = state == S_CONVERT && !conv_time[0] && conv_time <= 10'(2 * (VERTICES - 1));
  assign conv_vertex = conv_time[9:1];

  function automatic logic [4:0] bit_length(logic [WEIGHT_W:0] value);
    logic [4:0] length;
    length = '0;
    for (int b = 0; b <= WEIGHT_W; b++) begin
      if (value[b]) begin
        length = 5'(b + 1);
      end
    end
    return length;
  endfunction

  // shifts k and m
  always_ff @(posedge clk) begin
    logic [127:0]      word;
    logic [WEIGHT_W:0] total;
    logic [4:0]        length_w;
    word = vs_rdata[conv_vertex[0]];
    total = {1'b0, word[96+WEIGHT_W-1:96]} + {8'd0, rigidity};
    length_w = bit_length({1'b0, word[96+WEIGHT_W-1:96]});
    if (rst) begin
      seen_valid <= 1'b0;
      x_valid <= 1'b0;
      y_valid <= 1'b0;
    end else begin
      seen_valid <= conv_read;
      x_valid <= seen_valid;
      y_valid <= x_valid;
    end
    if (seen_valid) begin
      seen_x <= word[SUM_W-1:0];
      seen_y <= word[48+SUM_W-1:48];
      seen_w <= word[96+WEIGHT_W-1:96];
      seen_t <= total;
      seen_k <= (length_w > 5'd16) ? 3'(length_w - 5'd16) : 3'd0;
    end
  end

  // m is first read in the y cycle, so it is found from the registered total
  // in the x cycle, away from the macro's late output
  always_ff @(posedge clk) begin
    logic [4:0] length_t;
    length_t = bit_length(seen_t);
    if (x_valid) begin
      seen_m <= (length_t > 5'd16) ? 4'(length_t - 5'd16) : 4'd0;
    end
  end

  // x in the first cycle, y in the second, through one shifter
  logic        norm_sign;
  logic [15:0] norm_rem;
  logic [15:0] norm_bits;
  logic        half_sign;
  logic [15:0] half_rem;
  logic [15:0] half_bits;

  always_comb begin
    logic signed [SUM_W-1:0] value;
    logic [SUM_W-1:0]        size;
    value = (y_valid ? seen_y : seen_x) >>> seen_k;
    norm_sign = value[SUM_W-1];
    size = norm_sign ? SUM_W'(-value) : value;
    if (size[SUM_W-1:31] != '0) begin
      norm_rem = '1;
      norm_bits = '1;
    end else begin
      norm_rem = size[30:15];
      norm_bits = {size[14:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    half_sign <= norm_sign;
    half_rem <= norm_rem;
    half_bits <= norm_bits;
  end

  // divider ring: tx and ty over W >> k, the gain over (W + R) >> m
  logic             ring_in;
  logic [2:0][15:0] ring_rem;
  logic [2:0][15:0] ring_bits;
  logic [1:0][15:0] ring_den;
  logic [2:0]       ring_tag;
  logic             ring_out;
  logic [2:0][16:0] ring_quot;
  logic [2:0]       ring_out_tag;

  always_comb begin
    logic [WEIGHT_W-1:0] shifted_w;
    logic [WEIGHT_W-1:0] scaled_w;
    logic [WEIGHT_W:0]   scaled_t;
    shifted_w = seen_w >> seen_k;
    scaled_w = seen_w >> seen_m;
    scaled_t = seen_t >> seen_m;
    ring_in = y_valid;
    ring_rem[0] = half_rem;
    ring_bits[0] = half_bits;
    ring_rem[1] = norm_rem;
    ring_bits[1] = norm_bits;
    ring_rem[2] = scaled_w[15:0];
    ring_bits[2] = '0;
    ring_den[0] = shifted_w[15:0];
    ring_den[1] = scaled_t[15:0];
    ring_tag = {seen_w == '0, norm_sign, half_sign};
  end

  /* verilator lint_off PINCONNECTEMPTY */
  tnr_div_pipe #(
    .DEN_W  (16),
    .Q_W    (17),
    .COUNT  (3),
    .DENS   (2),
    .STAGES (9),
    .ROUNDS (2),
    .EXIT   (8),
    .SPLIT  (12),
    .PERIOD (2),
    .TAG_W  (3)
  ) u_div (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (ring_in),
    .in_ready  (),
    .in_rem    (ring_rem),
    .in_bits   (ring_bits),
    .in_den    (ring_den),
    .in_tag    (ring_tag),
    .out_valid (ring_out),
    .out_quot  (ring_quot),
    .out_tag   (ring_out_tag)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // data term word, registered and written in the even cycle after the
  // ring, when the read goes to the other bank
  function automatic logic [15:0] term(logic [16:0] quot, logic negative);
    if (quot[16]) begin
      return negative ? 16'h8000 : 16'h7fff;
    end
    return negative ? 16'(-{1'b0, quot[15:1]}) : {1'b0, quot[15:1]};
  endfunction

  logic        term_valid;
  logic [15:0] term_x;
  logic [15:0] term_y;
  logic [15:0] term_gain;
  logic [127:0] term_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= ring_out;
    end
    if (ring_out_tag[2]) begin
      term_x <= '0;
      term_y <= '0;
      term_gain <= '0;
    end else begin
      term_x <= term(ring_quot[0], ring_out_tag[0]);
      term_y <= term(ring_quot[1], ring_out_tag[1]);
      term_gain <= ring_quot[2][16] ? 16'hffff : ring_quot[2][15:0];
    end
    if (state != S_CONVERT) begin
      term_vertex <= '0;
    end else if (term_valid) begin
      term_vertex <= term_vertex + 9'd1;
    end
  end

  assign term_word = {term_y, term_x, term_y, term_x, 16'h0000, term_gain, term_y, term_x};
  assign conv_last = term_valid && term_vertex == 9'(VERTICES - 1);

  // vertex store requests, one data bus for both banks
  logic [127:0] sum_word;

  assign sum_word = {9'd0, sum_w, {(48 - SUM_W){sum_y[SUM_W-1]}}, sum_y,
                     {(48 - SUM_W){sum_x[SUM_W-1]}}, sum_x};

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      vs_req_valid[b] = 1'b0;
      vs_req_we[b] = 1'b0;
      vs_req_addr[b] = '0;
      vs_req_wdata[b] = '0;
      case (state)
        S_CLEAR: begin
          vs_req_valid[b] = 1'b1;
          vs_req_we[b] = 1'b1;
          vs_req_addr[b] = clear_addr;
        end
        S_ACCUM, S_DRAIN: begin
          vs_req_wdata[b] = sum_word;
          if (sum_valid && sum_vertex[0] == 1'(b)) begin
            vs_req_valid[b] = 1'b1;
            vs_req_we[b] = 1'b1;
            vs_req_addr[b] = sum_vertex[8:1];
          end else if (op_valid && op_vertex[0] == 1'(b)) begin
            vs_req_valid[b] = 1'b1;
            vs_req_addr[b] = op_vertex[8:1];
          end
        end
        S_CONVERT: begin
          vs_req_wdata[b] = term_word;
          if (term_valid && term_vertex[0] == 1'(b)) begin
            vs_req_valid[b] = 1'b1;
            vs_req_we[b] = 1'b1;
            vs_req_addr[b] = term_vertex[8:1];
          end else if (conv_read && conv_vertex[0] == 1'(b)) begin
            vs_req_valid[b] = 1'b1;
            vs_req_addr[b] = conv_vertex[8:1];
          end
        end
        default: ;
      endcase
    end
  end

endmodule
