module tnr_homography
  import tnr_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int LANES = 4
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic         clk,
  input  logic         rst,
  input  cfg_t         cfg_copy [2],

  input  logic         solve_done_valid,
  input  logic         solve_done_slot,

  output logic         vx_rd_valid,
  output logic [8:0]   vx_rd_index,
  input  logic [31:0]  vx_rd_data,
  input  logic         vx_rd_data_valid,

  output logic         xf_wr_valid,
  output logic         xf_wr_slot,
  output logic [8:0]   xf_wr_cell,
  output logic [255:0] xf_wr_data,

  output logic         done_valid,
  output logic         done_slot,
  output logic         active
);

  // vertex reads, two a column, column by column along each cell row
  logic        running;
  logic        issuing;
  logic        slot;
  logic [15:0] cell_w;
  logic [15:0] cell_h;
  logic [3:0]  row;
  logic [4:0]  col;
  logic        lower;
  logic [8:0]  row_base;
  logic [4:0]  read_col;
  logic        read_lower;
  logic [8:0]  written;
  logic        last_write;
  logic [3:0]  finish;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      issuing <= 1'b0;
      vx_rd_valid <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      done_valid <= 1'b0;
      vx_rd_valid <= 1'b0;
      if (!running) begin
        if (solve_done_valid) begin
          running <= 1'b1;
          issuing <= 1'b1;
          row <= '0;
          col <= '0;
          lower <= 1'b0;
          row_base <= '0;
        end
      end else begin
        if (issuing) begin
          vx_rd_valid <= 1'b1;
          vx_rd_index <= row_base + (lower ? 9'(MESH_X) : 9'd0) + 9'(col);
          read_col <= col;
          read_lower <= lower;
          lower <= !lower;
          if (lower) begin
            if (col == 5'(MESH_X - 1)) begin
              col <= '0;
              row <= row + 4'd1;
              row_base <= row_base + 9'(MESH_X);
              if (row == 4'(CELLS_Y - 1)) begin
                issuing <= 1'b0;
              end
            end else begin
              col <= col + 5'd1;
            end
          end
        end
        if (finish[3]) begin
          running <= 1'b0;
          done_valid <= 1'b1;
        end
      end
    end
    if (!running && solve_done_valid) begin
      slot <= solve_done_slot;
      cell_w <= cfg_copy[solve_done_slot].cell_w;
      cell_h <= cfg_copy[solve_done_slot].cell_h;
    end
  end

  assign done_slot = slot;
  assign active = running || done_valid;

  // columns of corners
  logic [4:0]  ret_col;
  logic        ret_lower;
  logic [31:0] upper_value;
  logic [31:0] left_upper;
  logic [31:0] left_lower;
  logic [20:0] x_base;
  logic [19:0] y_base;

  logic        h0_valid;
  logic        h0_half;
  logic [31:0] h0_s0;
  logic [31:0] h0_s1;
  logic [31:0] h0_s2;
  logic [31:0] h0_s3;
  logic [20:0] h0_x_base;
  logic [19:0] h0_y_base;

  always_ff @(posedge clk) begin
    ret_col <= read_col;
    ret_lower <= read_lower;
    if (rst) begin
      h0_valid <= 1'b0;
      h0_half <= 1'b0;
    end else begin
      h0_half <= h0_valid && !h0_half;
      h0_valid <= (h0_valid && !h0_half)
                || (vx_rd_data_valid && ret_lower && ret_col != '0);
    end
    if (!running) begin
      x_base <= '0;
      y_base <= '0;
    end else if (vx_rd_data_valid) begin
      if (!ret_lower) begin
        upper_value <= vx_rd_data;
      end else begin
        left_upper <= upper_value;
        left_lower <= vx_rd_data;
        if (ret_col != '0) begin
          h0_s0 <= left_upper;
          h0_s1 <= upper_value;
          h0_s2 <= vx_rd_data;
          h0_s3 <= left_lower;
          h0_x_base <= x_base;
          h0_y_base <= y_base;
        end
        if (ret_col == 5'(MESH_X - 1)) begin
          x_base <= '0;
          y_base <= y_base + 20'(cell_h);
        end else if (ret_col != '0) begin
          x_base <= x_base + 21'(cell_w);
        end
      end
    end
  end

  // corner differences, one half of the cell a cycle
  typedef logic signed [17:0] op_t;

  logic        t1_valid;
  logic        t1_half;
  op_t         t1_num_a [2];
  op_t         t1_num_b [2];
  op_t         t1_den_a [2];
  op_t         t1_den_b [2];
  op_t         t1_m1;
  op_t         t1_m2;
  logic [21:0] t1_z;

  always_ff @(posedge clk) begin
    logic signed [17:0] s0x, s0y, s1x, s1y, s2x, s2y, s3x, s3y;
    logic signed [17:0] cw, ch;
    op_t dx1, dx2, dy1, dy2, sx, sy, ax, bx, ay, by;
    s0x = 18'($signed(h0_s0[15:0]));
    s0y = 18'($signed(h0_s0[31:16]));
    s1x = 18'($signed(h0_s1[15:0]));
    s1y = 18'($signed(h0_s1[31:16]));
    s2x = 18'($signed(h0_s2[15:0]));
    s2y = 18'($signed(h0_s2[31:16]));
    s3x = 18'($signed(h0_s3[15:0]));
    s3y = 18'($signed(h0_s3[31:16]));
    cw = $signed({2'b00, cell_w});
    ch = $signed({2'b00, cell_h});
    dx1 = s1x - s2x;
    dx2 = s3x - s2x - cw;
    dy1 = s1y - s2y - ch;
    dy2 = s3y - s2y;
    sx = s0x - s1x + s2x - s3x;
    sy = s0y - s1y + s2y - s3y;
    ax = cw + s1x - s0x;
    bx = s3x - s0x;
    ay = s1y - s0y;
    by = ch + s3y - s0y;
    if (rst) begin
      t1_valid <= 1'b0;
    end else begin
      t1_valid <= h0_valid;
    end
    t1_half <= h0_half;
    t1_den_a[0] <= dx1;
    t1_den_b[0] <= dy2;
    t1_den_a[1] <= dx2;
    t1_den_b[1] <= dy1;
    if (!h0_half) begin
      t1_num_a[0] <= sx;
      t1_num_b[0] <= dy2;
      t1_num_a[1] <= dx2;
      t1_num_b[1] <= sy;
      t1_m1 <= ax;
      t1_m2 <= ay;
      t1_z <= 22'($signed({1'b0, h0_x_base})) + 22'(s0x);
    end else begin
      t1_num_a[0] <= dx1;
      t1_num_b[0] <= sy;
      t1_num_a[1] <= sx;
      t1_num_b[1] <= dy1;
      t1_m1 <= bx;
      t1_m2 <= by;
      t1_z <= 22'($signed({2'b00, h0_y_base})) + 22'(s0y);
    end
  end

  // products of the numerator and the denominator
  logic signed [35:0] num_p [2];
  logic signed [35:0] den_p [2];

  for (genvar k = 0; k < 2; k++) begin : g_num_mul
    tnr_mesh_mul #(.A_W(18), .B_W(18)) u_num_mul (
      .clk (clk),
      .a   (t1_num_a[k]),
      .b   (t1_num_b[k]),
      .p   (num_p[k])
    );
    tnr_mesh_mul #(.A_W(18), .B_W(18)) u_den_mul (
      .clk (clk),
      .a   (t1_den_a[k]),
      .b   (t1_den_b[k]),
      .p   (den_p[k])
    );
  end

  typedef struct packed {
    logic        half;
    op_t         m1;
    op_t         m2;
    logic [21:0] z;
  } side_t;

  logic  t2_valid;
  logic  t3_valid;
  side_t t2_side;
  side_t t3_side;

  always_ff @(posedge clk) begin
    if (rst) begin
      t2_valid <= 1'b0;
      t3_valid <= 1'b0;
    end else begin
      t2_valid <= t1_valid;
      t3_valid <= t2_valid;
    end
    t2_side <= '{half: t1_half, m1: t1_m1, m2: t1_m2, z: t1_z};
    t3_side <= t2_side;
  end

  // numerator and denominator
  logic               t4_valid;
  side_t              t4_side;
  logic signed [36:0] t4_num;
  logic signed [36:0] t4_den;

  always_ff @(posedge clk) begin
    if (rst) begin
      t4_valid <= 1'b0;
    end else begin
      t4_valid <= t3_valid;
    end
    t4_side <= t3_side;
    t4_num <= 37'(num_p[0]) - 37'(num_p[1]);
    t4_den <= 37'(den_p[0]) - 37'(den_p[1]);
  end

  // magnitudes
  logic        t5_valid;
  side_t       t5_side;
  logic [35:0] t5_num;
  logic [34:0] t5_den;
  logic        t5_negative;
  logic        t5_den_zero;

  always_ff @(posedge clk) begin
    logic [36:0] num_abs;
    logic [36:0] den_abs;
    num_abs = t4_num[36] ? 37'(-t4_num) : 37'(t4_num);
    den_abs = t4_den[36] ? 37'(-t4_den) : 37'(t4_den);
    if (rst) begin
      t5_valid <= 1'b0;
    end else begin
      t5_valid <= t4_valid;
    end
    t5_side <= t4_side;
    t5_num <= num_abs[35:0];
    t5_den <= den_abs[34:0];
    t5_negative <= t4_num[36] ^ t4_den[36];
    t5_den_zero <= (t4_den == '0);
  end

  // range test, then the quotient in Q.24
  logic              t6_valid;
  logic [0:0][34:0]  t6_rem;
  logic [34:0]       t6_den;
  logic [61:0]       t6_tag;

  always_ff @(posedge clk) begin
    logic [38:0] scaled;
    logic        over;
    scaled = {t5_num, 3'b000};
    over = (scaled >= {4'b0000, t5_den});
    if (rst) begin
      t6_valid <= 1'b0;
    end else begin
      t6_valid <= t5_valid;
    end
    t6_rem[0] <= scaled[34:0];
    t6_den <= t5_den;
    t6_tag <= {t5_side, t5_negative, over, t5_den_zero};
  end

  logic             q_valid;
  logic [0:0][20:0] q_abs;
  logic [61:0]      q_tag;

  tnr_div_pipe #(.DEN_W(35), .Q_W(21), .COUNT(1), .STEPS(1), .TAG_W(62)) u_div (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (t6_valid),
    .in_rem    (t6_rem),
    .in_bits   (21'd0),
    .in_den    (t6_den),
    .in_tag    (t6_tag),
    .out_valid (q_valid),
    .out_quot  (q_abs),
    .out_tag   (q_tag)
  );

  // scaled edge vectors
  logic               t7_valid;
  side_t              t7_side;
  logic               t7_bad;
  logic signed [27:0] t7_q;
  logic signed [25:0] t7_scale;

  always_ff @(posedge clk) begin
    side_t              side;
    logic signed [27:0] q;
    side = q_tag[61:3];
    q = q_tag[2] ? -28'(q_abs[0]) : 28'(q_abs[0]);
    if (rst) begin
      t7_valid <= 1'b0;
    end else begin
      t7_valid <= q_valid;
    end
    t7_side <= side;
    t7_bad <= q_tag[1] || q_tag[0];
    t7_q <= q;
    t7_scale <= 26'(q) + 26'sd16777216;
  end

  logic signed [43:0] edge_p [2];

  tnr_mesh_mul #(.A_W(18), .B_W(26)) u_edge_mul_1 (
    .clk (clk),
    .a   (t7_side.m1),
    .b   (t7_scale),
    .p   (edge_p[0])
  );

  tnr_mesh_mul #(.A_W(18), .B_W(26)) u_edge_mul_2 (
    .clk (clk),
    .a   (t7_side.m2),
    .b   (t7_scale),
    .p   (edge_p[1])
  );

  logic               t8_valid;
  logic               t9_valid;
  logic               t8_half;
  logic               t9_half;
  logic               t8_bad;
  logic               t9_bad;
  logic [21:0]        t8_z;
  logic [21:0]        t9_z;
  logic signed [27:0] t8_q;
  logic signed [27:0] t9_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      t8_valid <= 1'b0;
      t9_valid <= 1'b0;
    end else begin
      t8_valid <= t7_valid;
      t9_valid <= t8_valid;
    end
    t8_half <= t7_side.half;
    t8_bad <= t7_bad;
    t8_z <= t7_side.z;
    t8_q <= t7_q;
    t9_half <= t8_half;
    t9_bad <= t8_bad;
    t9_z <= t8_z;
    t9_q <= t8_q;
  end

  // coefficients of one half
  // only C and F get the 32-bit test, because A, B, D and E come from an
  // 18-bit edge vector and a 26-bit scale and always fit
  logic        h_valid;
  logic        h_half;
  logic        h_flag;
  logic [31:0] h_first;
  logic [31:0] h_second;
  logic [31:0] h_offset;
  logic [27:0] h_q;

  always_ff @(posedge clk) begin
    logic fits;
    fits = (t9_z[21:19] == 3'b000) || (t9_z[21:19] == 3'b111);
    if (rst) begin
      h_valid <= 1'b0;
    end else begin
      h_valid <= t9_valid;
    end
    h_half <= t9_half;
    h_flag <= t9_bad || !fits;
    h_first <= edge_p[0][43:12];
    h_second <= edge_p[1][43:12];
    h_offset <= {t9_z[19:0], 12'h000};
    h_q <= t9_q;
  end

  // cell words
  logic        g_flag;
  logic [31:0] g_a;
  logic [31:0] g_c;
  logic [31:0] g_d;
  logic [27:0] g_g;

  always_ff @(posedge clk) begin
    if (rst) begin
      xf_wr_valid <= 1'b0;
      written <= '0;
    end else begin
      xf_wr_valid <= h_valid && h_half;
      if (xf_wr_valid) begin
        written <= (written == 9'(CELLS - 1)) ? 9'd0 : written + 9'd1;
      end
    end
    if (h_valid && !h_half) begin
      g_flag <= h_flag;
      g_a <= h_first;
      g_d <= h_second;
      g_c <= h_offset;
      g_g <= h_q;
    end
    if (h_valid && h_half) begin
      if (g_flag || h_flag) begin
        xf_wr_data <= {1'b1, 255'd0};
      end else begin
        xf_wr_data <= {1'b0, 3'b000, h_q, 4'h0, g_g, h_offset, h_second,
                       g_d, g_c, h_first, g_a};
      end
    end
  end

  assign xf_wr_slot = slot;
  assign xf_wr_cell = written;
  assign last_write = xf_wr_valid && written == 9'(CELLS - 1);

  // done waits four cycles after the last write, because the transform
  // buffer commits a cell three cycles after its request
  always_ff @(posedge clk) begin
    if (rst) begin
      finish <= '0;
    end else begin
      finish <= {finish[2:0], last_write};
    end
  end

endmodule
