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
  logic [15:0] rcp_cw;
  logic [15:0] rcp_ch;
  logic [15:0] rigidity;
  logic [7:0]  clear_addr;
  logic [9:0]  fetch_index;
  logic [1:0]  fetch_phase;
  logic [8:0]  conv_vertex;
  logic        conv_reading;
  logic        pipe_busy;
  logic        conv_last;

  assign list_ready = (state == S_IDLE);

  // sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      done_valid <= 1'b0;
      flist_rd_valid <= 1'b0;
      flist_rd_index <= '0;
      conv_reading <= 1'b0;
      clear_addr <= '0;
      fetch_index <= '0;
      fetch_phase <= '0;
      conv_vertex <= '0;
    end else begin
      done_valid <= 1'b0;
      flist_rd_valid <= 1'b0;
      conv_reading <= 1'b0;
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
            fetch_index <= '0;
            fetch_phase <= '0;
          end
        end
        S_ACCUM: begin
          fetch_phase <= fetch_phase + 2'd1;
          if (fetch_phase == 2'd0) begin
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
            conv_vertex <= '0;
            conv_reading <= 1'b1;
          end
        end
        S_CONVERT: begin
          if (conv_reading) begin
            conv_vertex <= conv_vertex + 9'd1;
            conv_reading <= (conv_vertex != 9'(VERTICES - 1));
          end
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

  // feature fields
  logic        fetch_wait;
  logic        f1_valid;
  logic [12:0] f1_x;
  logic [12:0] f1_y;
  logic [15:0] f1_dx;
  logic [15:0] f1_dy;
  logic [5:0]  f1_w;
  logic        f2_valid;
  logic [15:0] f2_dx;
  logic [15:0] f2_dy;
  logic [5:0]  f2_w;
  logic        f3_valid;
  logic [15:0] f3_dx;
  logic [15:0] f3_dy;
  logic [5:0]  f3_w;
  logic [30:0] ux_full;
  logic [30:0] vy_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_wait <= 1'b0;
      f1_valid <= 1'b0;
      f2_valid <= 1'b0;
      f3_valid <= 1'b0;
    end else begin
      fetch_wait <= flist_rd_valid;
      f1_valid <= fetch_wait;
      f2_valid <= f1_valid;
      f3_valid <= f2_valid;
    end
    if (fetch_wait) begin
      f1_x <= flist_rd_data[12:0];
      f1_y <= flist_rd_data[25:13];
      f1_dx <= flist_rd_data[41:26];
      f1_dy <= flist_rd_data[57:42];
      f1_w <= flist_rd_data[63:58];
    end
    f2_dx <= f1_dx;
    f2_dy <= f1_dy;
    f2_w <= f1_w;
    f3_dx <= f2_dx;
    f3_dy <= f2_dy;
    f3_w <= f2_w;
  end

  // cell scaling
  tnr_mesh_mul #(.A_W(14), .B_W(17)) u_mul_ux (
    .clk (clk),
    .a   ({1'b0, f1_x}),
    .b   ({1'b0, rcp_cw}),
    .p   (ux_full)
  );

  tnr_mesh_mul #(.A_W(14), .B_W(17)) u_mul_vy (
    .clk (clk),
    .a   ({1'b0, f1_y}),
    .b   ({1'b0, rcp_ch}),
    .p   (vy_full)
  );

  // cell and fractions
  logic        f4_valid;
  logic [8:0]  f4_base;
  logic [8:0]  f4_fu;
  logic [8:0]  f4_fu_inv;
  logic [8:0]  f4_fv;
  logic [8:0]  f4_fv_inv;
  logic [15:0] f4_dx;
  logic [15:0] f4_dy;
  logic [5:0]  f4_w;

  always_ff @(posedge clk) begin
    logic [12:0] cell_i;
    logic [12:0] cell_j;
    logic [7:0]  frac_u;
    logic [7:0]  frac_v;
    cell_i = ux_full[28:16];
    cell_j = vy_full[28:16];
    frac_u = ux_full[15:8];
    frac_v = vy_full[15:8];
    if (cell_i > 13'(CELLS_X - 1)) begin
      cell_i = 13'(CELLS_X - 1);
      frac_u = 8'hff;
    end
    if (cell_j > 13'(CELLS_Y - 1)) begin
      cell_j = 13'(CELLS_Y - 1);
      frac_v = 8'hff;
    end
    if (rst) begin
      f4_valid <= 1'b0;
    end else begin
      f4_valid <= f3_valid;
    end
    if (f3_valid) begin
      f4_base <= 9'(cell_j * MESH_X) + 9'(cell_i);
      f4_fu <= {1'b0, frac_u};
      f4_fu_inv <= 9'd256 - {1'b0, frac_u};
      f4_fv <= {1'b0, frac_v};
      f4_fv_inv <= 9'd256 - {1'b0, frac_v};
      f4_dx <= f3_dx;
      f4_dy <= f3_dy;
      f4_w <= f3_w;
    end
  end

  // four vertex updates a feature, banks 0, 1, 0, 1
  // a feature enters every fourth cycle and an update writes three cycles
  // after its read, so each bank reads in cycles of one parity and writes in
  // the other, and the two never collide on the single port
  logic [1:0]  op_count;
  logic        op_run;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_run <= 1'b0;
      op_count <= '0;
    end else if (f4_valid && !op_run) begin
      op_run <= 1'b1;
      op_count <= 2'd1;
    end else if (op_run) begin
      op_count <= op_count + 2'd1;
      op_run <= (op_count != 2'd3);
    end
  end

  logic        op_valid;
  logic [1:0]  op_slot;

  assign op_valid = (f4_valid && !op_run) || op_run;
  assign op_slot = op_run ? op_count : 2'd0;

  logic        s1_valid;
  logic        s1_bank;
  logic [7:0]  s1_addr;
  logic [16:0] s1_frac;
  logic [15:0] s1_dx;
  logic [15:0] s1_dy;
  logic [5:0]  s1_w;

  always_ff @(posedge clk) begin
    logic       step_i;
    logic       step_j;
    logic [8:0] vertex;
    logic [8:0] frac_a;
    logic [8:0] frac_b;
    if (f4_base[0]) begin
      step_i = (op_slot == 2'd0) || (op_slot == 2'd3);
      step_j = op_slot[1];
    end else begin
      step_i = (op_slot == 2'd1) || (op_slot == 2'd2);
      step_j = op_slot[1];
    end
    vertex = f4_base + (step_i ? 9'd1 : 9'd0) + (step_j ? 9'(MESH_X) : 9'd0);
    frac_a = step_i ? f4_fu : f4_fu_inv;
    frac_b = step_j ? f4_fv : f4_fv_inv;
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= op_valid;
    end
    s1_bank <= vertex[0];
    s1_addr <= vertex[8:1];
    s1_frac <= 17'(frac_a * frac_b);
    s1_dx <= f4_dx;
    s1_dy <= f4_dy;
    s1_w <= f4_w;
  end

  // weight
  logic        s2_valid;
  logic        s2_bank;
  logic [7:0]  s2_addr;
  logic [13:0] s2_weight;
  logic [15:0] s2_dx;
  logic [15:0] s2_dy;

  always_ff @(posedge clk) begin
    logic [22:0] product;
    product = 23'(s1_w) * 23'(s1_frac);
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
    s2_bank <= s1_bank;
    s2_addr <= s1_addr;
    s2_weight <= product[21:8];
    s2_dx <= s1_dx;
    s2_dy <= s1_dy;
  end

  // weighted displacements, two cycles
  logic signed [30:0] delta_x;
  logic signed [30:0] delta_y;

  tnr_mesh_mul #(.A_W(16), .B_W(15)) u_mul_dx (
    .clk (clk),
    .a   (s2_dx),
    .b   ({1'b0, s2_weight}),
    .p   (delta_x)
  );

  tnr_mesh_mul #(.A_W(16), .B_W(15)) u_mul_dy (
    .clk (clk),
    .a   (s2_dy),
    .b   ({1'b0, s2_weight}),
    .p   (delta_y)
  );

  // read-modify-write with forwarding
  logic         s3_valid;
  logic         s3_bank;
  logic [7:0]   s3_addr;
  logic [13:0]  s3_weight;
  logic         s4_valid;
  logic         s4_bank;
  logic [7:0]   s4_addr;
  logic [13:0]  s4_weight;
  logic [127:0] s4_base;
  logic         wr_valid;
  logic         wr_bank;
  logic [7:0]   wr_addr;
  logic [127:0] wr_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      wr_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      wr_valid <= s4_valid;
    end
    s3_bank <= s2_bank;
    s3_addr <= s2_addr;
    s3_weight <= s2_weight;
    s4_bank <= s3_bank;
    s4_addr <= s3_addr;
    s4_weight <= s3_weight;
    if (wr_valid && wr_bank == s3_bank && wr_addr == s3_addr) begin
      s4_base <= wr_word;
    end else begin
      s4_base <= vs_rdata[s3_bank];
    end
    wr_bank <= s4_bank;
    wr_addr <= s4_addr;
    wr_word[47:0] <= s4_base[47:0] + 48'(delta_x);
    wr_word[95:48] <= s4_base[95:48] + 48'(delta_y);
    wr_word[127:96] <= s4_base[127:96] + 32'(s4_weight);
  end

  assign pipe_busy = flist_rd_valid || fetch_wait || f1_valid || f2_valid || f3_valid
                   || f4_valid || op_run || s1_valid || s2_valid || s3_valid || s4_valid
                   || wr_valid;

  // conversion into data terms
  // a vertex is written fifteen cycles after its read, an odd distance, so
  // the write always goes to the bank that is not being read
  logic         c0_valid;
  logic [8:0]   c0_vertex;
  logic [8:0]   conv_out_vertex;
  logic         conv_out_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      conv_out_valid <= 1'b0;
    end else begin
      conv_out_valid <= conv_reading;
    end
    conv_out_vertex <= conv_vertex;
  end

  logic signed [47:0] c0_sx;
  logic signed [47:0] c0_sy;
  logic [31:0]        c0_w;

  always_ff @(posedge clk) begin
    logic [127:0] word;
    word = vs_rdata[conv_out_vertex[0]];
    if (rst) begin
      c0_valid <= 1'b0;
    end else begin
      c0_valid <= conv_out_valid;
    end
    c0_vertex <= conv_out_vertex;
    c0_sx <= word[47:0];
    c0_sy <= word[95:48];
    c0_w <= word[127:96];
  end

  function automatic logic [5:0] bit_length(logic [32:0] value);
    logic [5:0] length;
    length = '0;
    for (int b = 0; b < 33; b++) begin
      if (value[b]) begin
        length = 6'(b + 1);
      end
    end
    return length;
  endfunction

  // shifts k and the gain sum
  logic               c1_valid;
  logic [8:0]         c1_vertex;
  logic signed [47:0] c1_sx;
  logic signed [47:0] c1_sy;
  logic [31:0]        c1_w;
  logic [32:0]        c1_t;
  logic [4:0]         c1_k;
  logic               c1_zero;

  always_ff @(posedge clk) begin
    logic [5:0] length;
    length = bit_length({1'b0, c0_w});
    if (rst) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= c0_valid;
    end
    c1_vertex <= c0_vertex;
    c1_sx <= c0_sx;
    c1_sy <= c0_sy;
    c1_w <= c0_w;
    c1_t <= {1'b0, c0_w} + {17'd0, rigidity};
    c1_k <= (length > 6'd16) ? 5'(length - 6'd16) : 5'd0;
    c1_zero <= (c0_w == '0);
  end

  // normalised operands
  logic               c2_valid;
  logic [8:0]         c2_vertex;
  logic signed [47:0] c2_nx;
  logic signed [47:0] c2_ny;
  logic [15:0]        c2_dw;
  logic [31:0]        c2_w;
  logic [32:0]        c2_t;
  logic [4:0]         c2_m;
  logic               c2_zero;

  always_ff @(posedge clk) begin
    logic [5:0]  length;
    logic [31:0] shifted;
    length = bit_length(c1_t);
    shifted = c1_w >> c1_k;
    if (rst) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= c1_valid;
    end
    c2_vertex <= c1_vertex;
    c2_nx <= c1_sx >>> c1_k;
    c2_ny <= c1_sy >>> c1_k;
    c2_dw <= shifted[15:0];
    c2_w <= c1_w;
    c2_t <= c1_t;
    c2_m <= (length > 6'd16) ? 5'(length - 6'd16) : 5'd0;
    c2_zero <= c1_zero;
  end

  // magnitudes
  logic         c3_valid;
  logic [8:0]   c3_vertex;
  logic [47:0]  c3_ax;
  logic [47:0]  c3_ay;
  logic         c3_neg_x;
  logic         c3_neg_y;
  logic [15:0]  c3_dw;
  logic [15:0]  c3_wm;
  logic [15:0]  c3_tm;
  logic         c3_zero;

  always_ff @(posedge clk) begin
    logic [32:0] w_shifted;
    logic [32:0] t_shifted;
    w_shifted = {1'b0, c2_w} >> c2_m;
    t_shifted = c2_t >> c2_m;
    if (rst) begin
      c3_valid <= 1'b0;
    end else begin
      c3_valid <= c2_valid;
    end
    c3_vertex <= c2_vertex;
    c3_ax <= c2_nx[47] ? 48'(-c2_nx) : 48'(c2_nx);
    c3_ay <= c2_ny[47] ? 48'(-c2_ny) : 48'(c2_ny);
    c3_neg_x <= c2_nx[47];
    c3_neg_y <= c2_ny[47];
    c3_dw <= c2_dw;
    c3_wm <= w_shifted[15:0];
    c3_tm <= t_shifted[15:0];
    c3_zero <= c2_zero;
  end

  // overflow tests and divider operands
  logic              c4_valid;
  logic [1:0][15:0]  c4_rem;
  logic [1:0][14:0]  c4_bits;
  logic [15:0]       c4_dw;
  logic [15:0]       c4_gain_rem;
  logic [15:0]       c4_tm;
  logic [14:0]       c4_tag;

  always_ff @(posedge clk) begin
    logic over_x;
    logic over_y;
    logic gain_full;
    over_x = (c3_ax[47:31] != '0) || (c3_ax[30:15] >= c3_dw);
    over_y = (c3_ay[47:31] != '0) || (c3_ay[30:15] >= c3_dw);
    gain_full = (c3_wm >= c3_tm);
    if (rst) begin
      c4_valid <= 1'b0;
    end else begin
      c4_valid <= c3_valid;
    end
    c4_rem[0] <= c3_ax[30:15];
    c4_rem[1] <= c3_ay[30:15];
    c4_bits[0] <= c3_ax[14:0];
    c4_bits[1] <= c3_ay[14:0];
    c4_dw <= c3_dw;
    c4_gain_rem <= c3_wm;
    c4_tm <= c3_tm;
    c4_tag <= {c3_vertex, c3_zero, gain_full, over_y, over_x, c3_neg_y, c3_neg_x};
  end

  logic             d_valid;
  logic [1:0][14:0] d_quot;
  logic [14:0]      d_tag;
  logic [0:0][15:0] d_gain;
  /* verilator lint_off UNUSEDSIGNAL */
  logic             d_gain_valid;
  logic [0:0]       d_gain_tag;
  /* verilator lint_on UNUSEDSIGNAL */

  tnr_div_pipe #(.DEN_W(16), .Q_W(15), .COUNT(2), .STEPS(2), .TAG_W(15)) u_div_term (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (c4_valid),
    .in_rem    (c4_rem),
    .in_bits   (c4_bits),
    .in_den    (c4_dw),
    .in_tag    (c4_tag),
    .out_valid (d_valid),
    .out_quot  (d_quot),
    .out_tag   (d_tag)
  );

  tnr_div_pipe #(.DEN_W(16), .Q_W(16), .COUNT(1), .STEPS(2), .TAG_W(1)) u_div_gain (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (c4_valid),
    .in_rem    (c4_gain_rem),
    .in_bits   (16'd0),
    .in_den    (c4_tm),
    .in_tag    (1'b0),
    .out_valid (d_gain_valid),
    .out_quot  (d_gain),
    .out_tag   (d_gain_tag)
  );

  // data term word
  logic         cw_valid;
  logic [8:0]   cw_vertex;
  logic [127:0] cw_word;

  function automatic logic [15:0] term(logic [14:0] quot, logic negative, logic over);
    if (over) begin
      return negative ? 16'h8000 : 16'h7fff;
    end
    return negative ? 16'(-{1'b0, quot}) : {1'b0, quot};
  endfunction

  always_ff @(posedge clk) begin
    logic [15:0] tx;
    logic [15:0] ty;
    logic [15:0] gain;
    tx = term(d_quot[0], d_tag[0], d_tag[2]);
    ty = term(d_quot[1], d_tag[1], d_tag[3]);
    gain = d_tag[4] ? 16'hffff : d_gain[0];
    if (d_tag[5]) begin
      tx = '0;
      ty = '0;
      gain = '0;
    end
    if (rst) begin
      cw_valid <= 1'b0;
    end else begin
      cw_valid <= d_valid;
    end
    cw_vertex <= d_tag[14:6];
    cw_word <= {ty, tx, ty, tx, 16'h0000, gain, ty, tx};
  end

  assign conv_last = cw_valid && cw_vertex == 9'(VERTICES - 1);

  // vertex store requests
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      vs_req_valid[b] = 1'b0;
      vs_req_we[b] = 1'b0;
      vs_req_addr[b] = '0;
      vs_req_wdata[b] = wr_word;
      case (state)
        S_CLEAR: begin
          vs_req_valid[b] = 1'b1;
          vs_req_we[b] = 1'b1;
          vs_req_addr[b] = clear_addr;
          vs_req_wdata[b] = '0;
        end
        S_ACCUM, S_DRAIN: begin
          if (wr_valid && wr_bank == 1'(b)) begin
            vs_req_valid[b] = 1'b1;
            vs_req_we[b] = 1'b1;
            vs_req_addr[b] = wr_addr;
          end else if (s2_valid && s2_bank == 1'(b)) begin
            vs_req_valid[b] = 1'b1;
            vs_req_addr[b] = s2_addr;
          end
        end
        S_CONVERT: begin
          if (cw_valid && cw_vertex[0] == 1'(b)) begin
            vs_req_valid[b] = 1'b1;
            vs_req_we[b] = 1'b1;
            vs_req_addr[b] = cw_vertex[8:1];
            vs_req_wdata[b] = cw_word;
          end else if (conv_reading && conv_vertex[0] == 1'(b)) begin
            vs_req_valid[b] = 1'b1;
            vs_req_addr[b] = conv_vertex[8:1];
          end
        end
        default: ;
      endcase
    end
  end

endmodule
