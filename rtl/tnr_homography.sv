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
  output logic [6:0]   xf_wr_row,
  output logic [1:0]   xf_wr_bank,
  output logic [255:0] xf_wr_data,

  output logic         done_valid,
  output logic         done_slot,
  output logic         active
);

  // one cell every five cycles, in slots of phases 0 to 4. Slot s reads the
  // corners of cell s and starts cell s - 1, whose corners were complete at
  // the end of slot s - 1. The two multipliers take the three products of
  // the new cell in phases 0 to 2 and the four coefficient products of cell
  // s - 6 in phases 3 and 4. The divider ring returns a cell's quotients
  // exactly 23 cycles after its entry in phase 0 of the next slot, and that
  // cell's corners s1 and s3 are read again in the free phases 4 and 0 just
  // before.
  localparam int SLOTS = CELLS + 6;
  localparam int RING = 6;

  logic        running;
  logic        slot;
  logic [15:0] cell_w;
  logic [15:0] cell_h;
  logic [8:0]  slot_count;
  logic [2:0]  phase;
  logic [4:0]  read_i;
  logic [8:0]  read_base;
  logic [8:0]  again_vertex;
  logic [4:0]  again_i;
  logic        starting;

  assign starting = !running && solve_done_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else if (starting) begin
      running <= 1'b1;
    end else if (running && phase == 3'd4 && slot_count == 9'(SLOTS - 1)) begin
      running <= 1'b0;
    end
    if (starting) begin
      slot_count <= '0;
      read_i <= '0;
      read_base <= '0;
      again_vertex <= '0;
      again_i <= '0;
    end else if (running) begin
      if (phase == 3'd4) begin
        slot_count <= slot_count + 9'd1;
        if (read_i == 5'(CELLS_X - 1)) begin
          read_i <= '0;
          read_base <= read_base + 9'(MESH_X);
        end else begin
          read_i <= read_i + 5'd1;
        end
      end
      if (phase == 3'd0 && slot_count >= 9'd6) begin
        if (again_i == 5'(CELLS_X - 1)) begin
          again_i <= '0;
          again_vertex <= again_vertex + 9'd2;
        end else begin
          again_i <= again_i + 5'd1;
          again_vertex <= again_vertex + 9'd1;
        end
      end
    end
    // the phase runs on until the last cell has left the divider
    phase <= (starting || phase == 3'd4) ? 3'd0 : phase + 3'd1;
    if (starting) begin
      slot <= solve_done_slot;
      cell_w <= cfg_copy[solve_done_slot].cell_w;
      cell_h <= cfg_copy[solve_done_slot].cell_h;
    end
  end

  // vertex reads, registered one cycle ahead
  //   phase 0: vertex (0, 0) in slot 0, else s1 of cell slot - 6
  //   phase 1: the new lower left vertex at the start of a row
  //   phase 2 and 3: the right column of cell slot
  //   phase 4: s3 of cell slot - 5
  always_ff @(posedge clk) begin
    logic [2:0] next_phase;
    logic [8:0] next_slot;
    next_phase = (starting || phase == 3'd4) ? 3'd0 : phase + 3'd1;
    next_slot = starting ? 9'd0 : (phase == 3'd4 ? slot_count + 9'd1 : slot_count);
    if (rst) begin
      vx_rd_valid <= 1'b0;
    end else if (!running && !starting) begin
      vx_rd_valid <= 1'b0;
    end else begin
      case (next_phase)
        3'd0: vx_rd_valid <= next_slot == '0 || (next_slot >= 9'd6 && next_slot < 9'(SLOTS));
        3'd1: vx_rd_valid <= next_slot < 9'(CELLS) && read_i == '0;
        3'd2, 3'd3: vx_rd_valid <= next_slot < 9'(CELLS);
        default: vx_rd_valid <= next_slot >= 9'd5 && next_slot < 9'(SLOTS - 1);
      endcase
    end
    case (next_phase)
      3'd0: vx_rd_index <= starting ? 9'd0 : again_vertex + 9'd1;
      3'd1: vx_rd_index <= read_base + 9'(MESH_X);
      3'd2: vx_rd_index <= read_base + 9'(read_i) + 9'd1;
      3'd3: vx_rd_index <= read_base + 9'(read_i) + 9'(MESH_X + 1);
      default: vx_rd_index <= again_vertex + 9'(MESH_X);
    endcase
  end

  // corners: s0 (i, j), s1 (i+1, j), s2 (i+1, j+1), s3 (i, j+1)
  logic [31:0] row_corner;
  logic [31:0] left_upper;
  logic [31:0] left_lower;
  logic [31:0] right_upper;
  logic [31:0] right_lower;
  logic [31:0] again_s1;
  logic [31:0] again_s3;

  always_ff @(posedge clk) begin
    if (vx_rd_data_valid) begin
      case (phase)
        3'd1: begin
          if (slot_count == '0) begin
            row_corner <= vx_rd_data;
          end else begin
            again_s1 <= vx_rd_data;
          end
        end
        3'd3: right_upper <= vx_rd_data;
        3'd4: right_lower <= vx_rd_data;
        3'd0: again_s3 <= vx_rd_data;
        default: ;
      endcase
    end
    if (running && phase == 3'd2) begin
      if (vx_rd_data_valid) begin
        left_upper <= row_corner;
        left_lower <= vx_rd_data;
        row_corner <= vx_rd_data;
      end else begin
        left_upper <= right_upper;
        left_lower <= right_lower;
      end
    end
  end

  // corner differences of the new cell
  typedef logic signed [17:0] op_t;

  op_t dx1, dx2, dy1, dy2, sx, sy;

  always_comb begin
    op_t s0x, s0y, s1x, s1y, s2x, s2y, s3x, s3y, cw, ch;
    s0x = 18'($signed(left_upper[15:0]));
    s0y = 18'($signed(left_upper[31:16]));
    s1x = 18'($signed(right_upper[15:0]));
    s1y = 18'($signed(right_upper[31:16]));
    s2x = 18'($signed(right_lower[15:0]));
    s2y = 18'($signed(right_lower[31:16]));
    s3x = 18'($signed(left_lower[15:0]));
    s3y = 18'($signed(left_lower[31:16]));
    cw = $signed({2'b00, cell_w});
    ch = $signed({2'b00, cell_h});
    dx1 = s1x - s2x;
    dx2 = s3x - s2x - cw;
    dy1 = s1y - s2y - ch;
    dy2 = s3y - s2y;
    sx = s0x - s1x + s2x - s3x;
    sy = s0y - s1y + s2y - s3y;
  end

  // the first corner rides on a ring of six registers until the cell leaves
  // the divider. Entries come every five cycles and six is prime to five, so
  // a returning entry never meets a new one. Odd stages hold the complement,
  // so that each flip-flop drives the next one directly.
  logic        corner_valid [RING];
  logic [2:0]  corner_round [RING];
  logic [31:0] corner_held [RING];
  logic [31:0] corner [RING];
  logic        corner_returning;

  always_comb begin
    for (int s = 0; s < RING; s++) begin
      corner[s] = (s % 2 == 1) ? ~corner_held[s] : corner_held[s];
    end
  end

  assign corner_returning = corner_valid[RING-1] && corner_round[RING-1] != 3'd4;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < RING; s++) begin
        corner_valid[s] <= 1'b0;
      end
    end else begin
      corner_valid[0] <= corner_returning
                      || (running && phase == 3'd0 && slot_count != '0 && slot_count <= 9'(CELLS));
      for (int s = 1; s < RING; s++) begin
        corner_valid[s] <= corner_valid[s-1];
      end
    end
    if (corner_returning) begin
      corner_held[0] <= corner[RING-1];
      corner_round[0] <= corner_round[RING-1] + 3'd1;
    end else begin
      corner_held[0] <= left_upper;
      corner_round[0] <= '0;
    end
    for (int s = 1; s < RING; s++) begin
      corner_held[s] <= ~corner_held[s-1];
      corner_round[s] <= corner_round[s-1];
    end
  end

  // magnitudes of den, gnum and hnum, in a three-deep shift
  logic signed [43:0] product [2];
  logic [2:0][35:0]   magnitude;

  always_ff @(posedge clk) begin
    logic signed [36:0] difference;
    difference = 37'(product[0]) - 37'(product[1]);
    magnitude[0] <= {difference[36], difference[36] ? 35'(-difference) : difference[34:0]};
    magnitude[1] <= magnitude[0];
    magnitude[2] <= magnitude[1];
  end

  // divider ring, entered in phase 0 after the products
  logic [1:0][34:0] dividend;
  logic [4:0]       entry_delay;

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      logic [34:0] value;
      value = magnitude[1 - n][34:0];
      dividend[n] = (value[34:32] != '0) ? '1 : {value[31:0], 3'b000};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_delay <= '0;
    end else begin
      entry_delay <= {entry_delay[3:0],
                      running && phase == 3'd0 && slot_count != '0 && slot_count <= 9'(CELLS)};
    end
  end

  logic             q_valid;
  logic [1:0][21:0] q_bits;
  logic [1:0]       q_sign;

  /* verilator lint_off PINCONNECTEMPTY */
  tnr_div_pipe #(
    .DEN_W  (35),
    .Q_W    (22),
    .COUNT  (2),
    .DENS   (1),
    .STAGES (RING),
    .ROUNDS (4),
    .EXIT   (4),
    .PERIOD (5),
    .TAG_W  (2)
  ) u_div (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (entry_delay[4]),
    .in_ready  (),
    .in_rem    (dividend),
    .in_bits   ('0),
    .in_den    (magnitude[2][34:0]),
    .in_tag    ({magnitude[0][35] ^ magnitude[2][35], magnitude[1][35] ^ magnitude[2][35]}),
    .out_valid (q_valid),
    .out_quot  (q_bits),
    .out_tag   (q_sign)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // the cell leaving the divider: flag, quotients and corner offsets
  logic signed [21:0] g_value;
  logic signed [21:0] h_value;
  logic signed [21:0] x0;
  logic signed [21:0] y0;
  logic               flag;
  logic [20:0]        x_base;
  logic [19:0]        y_base;
  logic [4:0]         out_i;

  always_comb begin
    logic [21:0] size;
    size = {1'b0, q_bits[0][20:0]};
    g_value = q_sign[0] ? -$signed(size) : $signed(size);
    size = {1'b0, q_bits[1][20:0]};
    h_value = q_sign[1] ? -$signed(size) : $signed(size);
    x0 = $signed({1'b0, x_base}) + 22'($signed(corner[3][15:0]));
    y0 = $signed({2'b00, y_base}) + 22'($signed(corner[3][31:16]));
    flag = q_bits[0][21] || q_bits[1][21]
        || !(x0[21:19] == 3'b000 || x0[21:19] == 3'b111)
        || !(y0[21:19] == 3'b000 || y0[21:19] == 3'b111);
  end

  logic               flag_kept;
  logic signed [21:0] g_kept;
  logic signed [21:0] h_kept;
  logic [19:0]        c_kept;
  logic [19:0]        f_kept;

  always_ff @(posedge clk) begin
    if (q_valid) begin
      flag_kept <= flag;
      g_kept <= flag ? '0 : g_value;
      h_kept <= flag ? '0 : h_value;
      c_kept <= flag ? '0 : x0[19:0];
      f_kept <= flag ? '0 : y0[19:0];
    end
    if (starting) begin
      out_i <= '0;
      x_base <= '0;
      y_base <= '0;
    end else if (q_valid) begin
      if (out_i == 5'(CELLS_X - 1)) begin
        out_i <= '0;
        x_base <= '0;
        y_base <= y_base + 20'(cell_h);
      end else begin
        out_i <= out_i + 5'd1;
        x_base <= x_base + 21'(cell_w);
      end
    end
  end

  function automatic logic signed [25:0] scale_of(logic signed [21:0] value);
    return {1'b0, ~value[21], {3{value[21]}}, value[20:0]};
  endfunction

  // multiplier operands: den, gnum and hnum of the new cell, then A and D,
  // then B and E of the cell leaving the divider. A flagged cell multiplies
  // by zero, so its coefficients come out zero.
  logic signed [17:0] mul_a [2];
  logic signed [25:0] mul_b [2];

  always_ff @(posedge clk) begin
    op_t s0x, s0y, s1x, s1y, s3x, s3y, cw, ch;
    s0x = 18'($signed(corner[phase == 3'd3 ? 3 : 4][15:0]));
    s0y = 18'($signed(corner[phase == 3'd3 ? 3 : 4][31:16]));
    s1x = 18'($signed(again_s1[15:0]));
    s1y = 18'($signed(again_s1[31:16]));
    s3x = 18'($signed(again_s3[15:0]));
    s3y = 18'($signed(again_s3[31:16]));
    cw = $signed({2'b00, cell_w});
    ch = $signed({2'b00, cell_h});
    case (phase)
      3'd0: begin
        mul_a[0] <= dx1;
        mul_b[0] <= 26'(dy2);
        mul_a[1] <= dx2;
        mul_b[1] <= 26'(dy1);
      end
      3'd1: begin
        mul_a[0] <= sx;
        mul_b[0] <= 26'(dy2);
        mul_a[1] <= dx2;
        mul_b[1] <= 26'(sy);
      end
      3'd2: begin
        mul_a[0] <= dx1;
        mul_b[0] <= 26'(sy);
        mul_a[1] <= sx;
        mul_b[1] <= 26'(dy1);
      end
      3'd3: begin
        mul_a[0] <= flag ? '0 : cw + s1x - s0x;
        mul_b[0] <= scale_of(g_value);
        mul_a[1] <= flag ? '0 : s1y - s0y;
        mul_b[1] <= scale_of(g_value);
      end
      default: begin
        mul_a[0] <= flag_kept ? '0 : s3x - s0x;
        mul_b[0] <= scale_of(h_kept);
        mul_a[1] <= flag_kept ? '0 : ch + s3y - s0y;
        mul_b[1] <= scale_of(h_kept);
      end
    endcase
  end

  for (genvar k = 0; k < 2; k++) begin : g_mul
    tnr_mesh_mul #(.A_W(18), .B_W(26)) u_mul (
      .clk (clk),
      .a   (mul_a[k]),
      .b   (mul_b[k]),
      .p   (product[k])
    );
  end

  // cell words; the cell written is kept as its macro row and bank (the
  // cell number divided by three and its rest), which the transform buffer
  // takes as its write address without a divider
  logic        written_last;
  logic        c_valid;
  logic        d_valid;
  logic [31:0] a_value;
  logic [31:0] d_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
      d_valid <= 1'b0;
      xf_wr_valid <= 1'b0;
      xf_wr_row <= '0;
      xf_wr_bank <= '0;
    end else begin
      c_valid <= q_valid;
      d_valid <= c_valid;
      xf_wr_valid <= d_valid;
      if (xf_wr_valid) begin
        if (written_last) begin
          xf_wr_row <= '0;
          xf_wr_bank <= '0;
        end else if (xf_wr_bank == 2'd2) begin
          xf_wr_row <= xf_wr_row + 7'd1;
          xf_wr_bank <= '0;
        end else begin
          xf_wr_bank <= xf_wr_bank + 2'd1;
        end
      end
    end
    a_value <= 32'(product[0] >>> 12);
    d_value <= 32'(product[1] >>> 12);
  end

  assign xf_wr_slot = slot;
  assign xf_wr_data = {flag_kept, 3'b000, 28'(h_kept), 4'h0, 28'(g_kept), f_kept, 12'h000,
                       32'(product[1] >>> 12), d_value, c_kept, 12'h000,
                       32'(product[0] >>> 12), a_value};

  // done two cycles after the last write, once the transform buffer has
  // written its second word
  logic finish;

  assign written_last = xf_wr_valid && xf_wr_row == 7'((CELLS - 1) / 3) && xf_wr_bank == 2'((CELLS - 1) % 3);

  always_ff @(posedge clk) begin
    if (rst) begin
      finish <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      finish <= written_last;
      done_valid <= finish;
    end
  end

  logic in_flight;

  always_comb begin
    in_flight = entry_delay != '0;
    for (int s = 0; s < RING; s++) begin
      in_flight = in_flight || corner_valid[s];
    end
  end

  assign done_slot = slot;
  assign active = running || in_flight || c_valid || d_valid || xf_wr_valid || finish || done_valid;

endmodule
