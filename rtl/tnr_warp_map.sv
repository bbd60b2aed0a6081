module tnr_warp_map
  import tnr_pkg::*;
#(
  parameter int TAG_W = 1
) (
  input  logic             clk,
  input  logic             advance,
  input  logic             in_valid,
  input  logic [255:0]     coeff,
  input  logic [15:0]      u,
  input  logic [15:0]      v,
  input  logic             chroma,
  input  logic [TAG_W-1:0] in_tag,
  output logic             out_valid,
  output logic [19:0]      x,
  output logic [19:0]      y,
  output logic [TAG_W-1:0] out_tag
);

  // two quotient bits per stage
  localparam int DIGITS = 10;

  // row sign corrections
  function automatic logic [63:0] row_bias(int width, int rows, int copies);
    logic [63:0] bias;
    bias = '0;
    for (int k = 0; k < rows; k++) begin
      bias = bias - (64'(copies) << (width + 2 * k));
    end
    return bias;
  endfunction

  localparam logic [48:0] NUM_BIAS = 49'(row_bias(32, 9, 2));
  localparam logic [45:0] DEN_BIAS = 46'(row_bias(28, 9, 2) + (64'd1 << 40));
  localparam logic [48:0] POS_BIAS = 49'(row_bias(28, 11, 1) - (64'd1 << 44));

  // radix-4 partial products
  function automatic logic booth_neg(logic [2:0] bits);
    return bits[2] & ~(bits[1] & bits[0]);
  endfunction

  function automatic logic [32:0] booth_row32(logic [31:0] m, logic [2:0] bits);
    logic        one;
    logic        two;
    logic [32:0] magnitude;
    logic [32:0] row;
    one = bits[0] ^ bits[1];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    magnitude = ({33{one}} & {m[31], m}) | ({33{two}} & {m, 1'b0});
    row = magnitude ^ {33{booth_neg(bits)}};
    return {~row[32], row[31:0]};
  endfunction

  function automatic logic [28:0] booth_row28(logic [27:0] m, logic [2:0] bits);
    logic        one;
    logic        two;
    logic [28:0] magnitude;
    logic [28:0] row;
    one = bits[0] ^ bits[1];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    magnitude = ({29{one}} & {m[27], m}) | ({29{two}} & {m, 1'b0});
    row = magnitude ^ {29{booth_neg(bits)}};
    return {~row[28], row[27:0]};
  endfunction

  // restoring step of radix 4
  function automatic logic [18:0] divide_step(
    input logic [16:0] remainder,
    input logic [16:0] divisor,
    input logic [18:0] divisor3
  );
    logic [19:0] shifted;
    logic [19:0] minus1;
    logic [19:0] minus2;
    logic [19:0] minus3;
    shifted = {1'b0, remainder, 2'b00};
    minus1 = shifted - {3'b000, divisor};
    minus2 = shifted - {2'b00, divisor, 1'b0};
    minus3 = shifted - {1'b0, divisor3};
    if (!minus3[19]) begin
      divide_step = {2'd3, minus3[16:0]};
    end else if (!minus2[19]) begin
      divide_step = {2'd2, minus2[16:0]};
    end else if (!minus1[19]) begin
      divide_step = {2'd1, minus1[16:0]};
    end else begin
      divide_step = {2'd0, shifted[16:0]};
    end
  endfunction

  // coefficient fields
  logic [31:0] coef_a;
  logic [31:0] coef_b;
  logic [31:0] coef_d;
  logic [31:0] coef_e;
  logic [27:0] coef_g;
  logic [27:0] coef_h;

  assign coef_a = coeff[31:0];
  assign coef_b = coeff[63:32];
  assign coef_d = coeff[127:96];
  assign coef_e = coeff[159:128];
  assign coef_g = coeff[219:192];
  assign coef_h = coeff[251:224];

  // the +1 of a negated row sits in a free low bit of the next row
  logic [18:0] u_bits;
  logic [18:0] v_bits;
  logic [48:0] p_rows [19];
  logic [48:0] q_rows [19];
  logic [45:0] d_rows [19];

  assign u_bits = {2'b00, u, 1'b0};
  assign v_bits = {2'b00, v, 1'b0};

  for (genvar k = 0; k < 9; k++) begin : g_rows
    logic [2:0] u_digit;
    logic [2:0] v_digit;
    logic [48:0] u_carry;
    logic [48:0] v_carry;

    assign u_digit = u_bits[2*k +: 3];
    assign v_digit = v_bits[2*k +: 3];

    if (k == 0) begin : g_first
      assign u_carry = '0;
      assign v_carry = '0;
    end else begin : g_next
      assign u_carry = 49'(booth_neg(u_bits[2*k-2 +: 3])) << (2 * k - 2);
      assign v_carry = 49'(booth_neg(v_bits[2*k-2 +: 3])) << (2 * k - 2);
    end

    assign p_rows[k] = (49'(booth_row32(coef_a, u_digit)) << (2 * k)) | u_carry;
    assign p_rows[9+k] = (49'(booth_row32(coef_b, v_digit)) << (2 * k)) | v_carry;
    assign q_rows[k] = (49'(booth_row32(coef_d, u_digit)) << (2 * k)) | u_carry;
    assign q_rows[9+k] = (49'(booth_row32(coef_e, v_digit)) << (2 * k)) | v_carry;
    assign d_rows[k] = (46'(booth_row28(coef_g, u_digit)) << (2 * k)) | 46'(u_carry);
    assign d_rows[9+k] = (46'(booth_row28(coef_h, v_digit)) << (2 * k)) | 46'(v_carry);
  end

  assign p_rows[18] = NUM_BIAS;
  assign q_rows[18] = NUM_BIAS;
  assign d_rows[18] = DEN_BIAS;

  // three adder levels
  logic [48:0] p_part [6];
  logic [48:0] q_part [6];
  logic [45:0] d_part [6];

  tnr_lane_csa #(.WIDTH(49), .ROWS(19), .OUT_ROWS(6)) u_p_tree (.rows(p_rows), .result(p_part));
  tnr_lane_csa #(.WIDTH(49), .ROWS(19), .OUT_ROWS(6)) u_q_tree (.rows(q_rows), .result(q_part));
  tnr_lane_csa #(.WIDTH(46), .ROWS(19), .OUT_ROWS(6)) u_d_tree (.rows(d_rows), .result(d_part));

  logic             s1_valid;
  logic [TAG_W-1:0] s1_tag;
  logic             s1_chroma;
  logic [48:0]      s1_p [6];
  logic [48:0]      s1_q [6];
  logic [45:0]      s1_d [6];
  logic [20:0]      s1_c;
  logic [20:0]      s1_f;

  always_ff @(posedge clk) begin
    if (advance) begin
      s1_valid <= in_valid;
      s1_tag <= in_tag;
      s1_chroma <= chroma;
      s1_p <= p_part;
      s1_q <= q_part;
      s1_d <= d_part;
      s1_c <= coeff[95:75];
      s1_f <= coeff[191:171];
    end
  end

  // down to two rows
  logic [48:0] p_pair [2];
  logic [48:0] q_pair [2];
  logic [45:0] d_pair [2];

  tnr_lane_csa #(.WIDTH(49), .ROWS(6), .OUT_ROWS(2)) u_p_pair (.rows(s1_p), .result(p_pair));
  tnr_lane_csa #(.WIDTH(49), .ROWS(6), .OUT_ROWS(2)) u_q_pair (.rows(s1_q), .result(q_pair));
  tnr_lane_csa #(.WIDTH(46), .ROWS(6), .OUT_ROWS(2)) u_d_pair (.rows(s1_d), .result(d_pair));

  logic             s2_valid;
  logic [TAG_W-1:0] s2_tag;
  logic             s2_chroma;
  logic [48:0]      s2_p [2];
  logic [48:0]      s2_q [2];
  logic [45:0]      s2_d [2];
  logic [20:0]      s2_c;
  logic [20:0]      s2_f;

  always_ff @(posedge clk) begin
    if (advance) begin
      s2_valid <= s1_valid;
      s2_tag <= s1_tag;
      s2_chroma <= s1_chroma;
      s2_p <= p_pair;
      s2_q <= q_pair;
      s2_d <= d_pair;
      s2_c <= s1_c;
      s2_f <= s1_f;
    end
  end

  // numerators and denominator
  logic [48:0] p_whole;
  logic [48:0] q_whole;
  logic [45:0] d_whole;

  assign p_whole = s2_p[0] + s2_p[1];
  assign q_whole = s2_q[0] + s2_q[1];
  assign d_whole = s2_d[0] + s2_d[1];

  logic             s3_valid;
  logic [TAG_W-1:0] s3_tag;
  logic             s3_chroma;
  logic [27:0]      s3_p;
  logic [27:0]      s3_q;
  logic [21:0]      s3_den;
  logic [20:0]      s3_c;
  logic [20:0]      s3_f;

  always_ff @(posedge clk) begin
    if (advance) begin
      s3_valid <= s2_valid;
      s3_tag <= s2_tag;
      s3_chroma <= s2_chroma;
      s3_p <= p_whole[48:21];
      s3_q <= q_whole[48:21];
      s3_den <= d_whole[45:24];
      s3_c <= s2_c;
      s3_f <= s2_f;
    end
  end

  // clamp of dq to [32768, 131071]
  logic [16:0] divisor;
  logic [18:0] divisor3;

  always_comb begin
    if (s3_den[21] || s3_den[20:15] == 6'd0) begin
      divisor = 17'd32768;
    end else if (s3_den[20:17] != 4'd0) begin
      divisor = 17'd131071;
    end else begin
      divisor = s3_den[16:0];
    end
  end

  assign divisor3 = {2'b00, divisor} + {1'b0, divisor, 1'b0};

  // no quotient bit lies above bit 19, so the division starts from 2^14
  logic             div_valid [DIGITS];
  logic [TAG_W-1:0] div_tag [DIGITS];
  logic             div_chroma [DIGITS];
  logic [27:0]      div_p [DIGITS];
  logic [27:0]      div_q [DIGITS];
  logic [20:0]      div_c [DIGITS];
  logic [20:0]      div_f [DIGITS];
  logic [16:0]      div_divisor [DIGITS-1];
  logic [18:0]      div_divisor3 [DIGITS-1];
  logic [16:0]      div_rem [DIGITS-1];

  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    logic [2*k+1:0] quotient;
    logic [18:0]    step;

    if (k == 0) begin : g_first
      assign step = divide_step(17'd16384, divisor, divisor3);

      always_ff @(posedge clk) begin
        if (advance) begin
          div_valid[k] <= s3_valid;
          div_tag[k] <= s3_tag;
          div_chroma[k] <= s3_chroma;
          div_p[k] <= s3_p;
          div_q[k] <= s3_q;
          div_c[k] <= s3_c;
          div_f[k] <= s3_f;
          div_divisor[k] <= divisor;
          div_divisor3[k] <= divisor3;
          div_rem[k] <= step[16:0];
          quotient <= step[18:17];
        end
      end
    end else begin : g_next
      assign step = divide_step(div_rem[k-1], div_divisor[k-1], div_divisor3[k-1]);

      always_ff @(posedge clk) begin
        if (advance) begin
          div_valid[k] <= div_valid[k-1];
          div_tag[k] <= div_tag[k-1];
          div_chroma[k] <= div_chroma[k-1];
          div_p[k] <= div_p[k-1];
          div_q[k] <= div_q[k-1];
          div_c[k] <= div_c[k-1];
          div_f[k] <= div_f[k-1];
          quotient <= {g_digit[k-1].quotient, step[18:17]};
        end
      end

      if (k < DIGITS - 1) begin : g_carry
        always_ff @(posedge clk) begin
          if (advance) begin
            div_divisor[k] <= div_divisor[k-1];
            div_divisor3[k] <= div_divisor3[k-1];
            div_rem[k] <= step[16:0];
          end
        end
      end
    end
  end

  // products with r and the corner offset
  logic [19:0] recip;
  logic [27:0] last_p;
  logic [27:0] last_q;
  logic [20:0] last_c;
  logic [20:0] last_f;

  assign recip = g_digit[DIGITS-1].quotient;
  assign last_p = div_p[DIGITS-1];
  assign last_q = div_q[DIGITS-1];
  assign last_c = div_c[DIGITS-1];
  assign last_f = div_f[DIGITS-1];

  logic [22:0] r_bits;
  logic [48:0] x_rows [13];
  logic [48:0] y_rows [13];

  assign r_bits = {2'b00, recip, 1'b0};

  for (genvar k = 0; k < 11; k++) begin : g_recip_rows
    logic [2:0]  digit;
    logic [48:0] carry;

    assign digit = r_bits[2*k +: 3];

    if (k == 0) begin : g_first
      assign carry = '0;
    end else begin : g_next
      assign carry = 49'(booth_neg(r_bits[2*k-2 +: 3])) << (2 * k - 2);
    end

    assign x_rows[k] = (49'(booth_row28(last_p, digit)) << (2 * k)) | carry;
    assign y_rows[k] = (49'(booth_row28(last_q, digit)) << (2 * k)) | carry;
  end

  assign x_rows[11] = {4'd0, ~last_c[20], last_c[19:0], 24'd0};
  assign y_rows[11] = {4'd0, ~last_f[20], last_f[19:0], 24'd0};
  assign x_rows[12] = POS_BIAS;
  assign y_rows[12] = POS_BIAS;

  logic [48:0] x_part [4];
  logic [48:0] y_part [4];

  tnr_lane_csa #(.WIDTH(49), .ROWS(13), .OUT_ROWS(4)) u_x_tree (.rows(x_rows), .result(x_part));
  tnr_lane_csa #(.WIDTH(49), .ROWS(13), .OUT_ROWS(4)) u_y_tree (.rows(y_rows), .result(y_part));

  logic             m1_valid;
  logic [TAG_W-1:0] m1_tag;
  logic             m1_chroma;
  logic [48:0]      m1_x [4];
  logic [48:0]      m1_y [4];

  always_ff @(posedge clk) begin
    if (advance) begin
      m1_valid <= div_valid[DIGITS-1];
      m1_tag <= div_tag[DIGITS-1];
      m1_chroma <= div_chroma[DIGITS-1];
      m1_x <= x_part;
      m1_y <= y_part;
    end
  end

  logic [48:0] x_pair [2];
  logic [48:0] y_pair [2];

  tnr_lane_csa #(.WIDTH(49), .ROWS(4), .OUT_ROWS(2)) u_x_pair (.rows(m1_x), .result(x_pair));
  tnr_lane_csa #(.WIDTH(49), .ROWS(4), .OUT_ROWS(2)) u_y_pair (.rows(m1_y), .result(y_pair));

  logic             m2_valid;
  logic [TAG_W-1:0] m2_tag;
  logic             m2_chroma;
  logic [48:0]      m2_x [2];
  logic [48:0]      m2_y [2];

  always_ff @(posedge clk) begin
    if (advance) begin
      m2_valid <= m1_valid;
      m2_tag <= m1_tag;
      m2_chroma <= m1_chroma;
      m2_x <= x_pair;
      m2_y <= y_pair;
    end
  end

  // positions past 20 bits saturate; they clamp to the same edge samples
  function automatic logic [19:0] position(
    input logic [48:0] sum_part,
    input logic [48:0] carry_part,
    input logic        half
  );
    logic [48:0] total;
    logic [24:0] whole;
    total = sum_part + carry_part;
    whole = half ? {total[48], total[48:25]} : total[48:24];
    if (!whole[24] && whole[23:19] != 5'd0) begin
      position = 20'h7ffff;
    end else if (whole[24] && whole[23:19] != 5'h1f) begin
      position = 20'h80000;
    end else begin
      position = whole[19:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (advance) begin
      out_valid <= m2_valid;
      out_tag <= m2_tag;
      x <= position(m2_x[0], m2_x[1], m2_chroma);
      y <= position(m2_y[0], m2_y[1], m2_chroma);
    end
  end

endmodule
