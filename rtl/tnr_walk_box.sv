module tnr_walk_box (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,
  input  logic        advance,
  input  logic [12:0] width,
  input  logic [12:0] height,

  input  logic        in_valid,
  input  logic [19:0] first_x,
  input  logic [19:0] first_y,
  input  logic [19:0] last_x,
  input  logic [19:0] last_y,
  input  logic [1:0]  in_plane,
  input  logic [11:0] in_part,
  input  logic        in_last,
  input  logic        in_flagged,

  output logic        out_valid,
  output logic [11:0] out_part,
  output logic [1:0]  out_plane,
  output logic        out_last,
  output logic        out_pass,
  output logic [8:0]  out_bx_lo,
  output logic [8:0]  out_bx_hi,
  output logic [11:0] out_by_lo,
  output logic        out_two_rows,
  output logic        out_row1,
  output logic        out_row3
);

  typedef struct packed {
    logic [1:0]  plane;
    logic [11:0] part;
    logic        last;
    logic        flagged;
  } tag_t;

  function automatic logic [12:0] plane_size(logic [1:0] plane, logic [12:0] size);
    return plane == 2'd0 ? size : size >> 1;
  endfunction

  function automatic logic [12:0] clamp(logic signed [20:0] position, logic [12:0] size);
    logic signed [20:0] sample;
    sample = position >>> 5;
    if (sample < 0) return '0;
    if (sample >= 21'(size)) return size - 13'd1;
    return sample[12:0];
  endfunction

  // positions from the two maps
  logic               s1_valid;
  tag_t               s1_tag;
  logic signed [19:0] s1_x [2];
  logic signed [19:0] s1_y [2];

  // bounding box of the part
  logic               s2_valid;
  tag_t               s2_tag;
  logic signed [19:0] s2_x_min;
  logic signed [19:0] s2_x_max;
  logic signed [19:0] s2_y_min;
  logic signed [19:0] s2_y_max;

  // widened and clamped like the taps
  logic               s3_valid;
  tag_t               s3_tag;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0]        col_lo;
  logic [12:0]        col_hi;
  logic [12:0]        row_lo;
  logic [12:0]        row_hi;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]         s3_octet_lo;
  logic [9:0]         s3_octet_hi;
  logic [11:0]        s3_by_lo;
  logic [11:0]        s3_by_hi;

  // the product for the division by 24, in two halves
  logic               s3b_valid;
  tag_t               s3b_tag;
  logic [19:0]        s3b_lo [2];
  logic [19:0]        s3b_hi [2];
  logic [11:0]        s3b_by_lo;
  logic [11:0]        s3b_by_hi;

  // lines
  logic               s4_valid;
  tag_t               s4_tag;
  logic [8:0]         s4_bx_lo;
  logic [8:0]         s4_bx_hi;
  logic [11:0]        s4_by_lo;
  logic [11:0]        s4_by_hi;
  logic               s4_row1;
  logic               s4_row3;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s3b_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= in_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s3b_valid <= s3_valid;
      s4_valid <= s3b_valid;
    end
  end

  // 2/32 sample of margin, and the second tap column and row
  assign col_lo = clamp(21'(s2_x_min) - 21'sd2, plane_size(s2_tag.plane, width));
  assign col_hi = clamp(21'(s2_x_max) + 21'sd34, plane_size(s2_tag.plane, width));
  assign row_lo = clamp(21'(s2_y_min) - 21'sd2, plane_size(s2_tag.plane, height));
  assign row_hi = clamp(21'(s2_y_max) + 21'sd34, plane_size(s2_tag.plane, height));

  always_ff @(posedge clk) begin
    if (advance) begin
      s1_tag <= '{plane: in_plane, part: in_part, last: in_last, flagged: in_flagged};
      s1_x[0] <= first_x;
      s1_y[0] <= first_y;
      s1_x[1] <= last_x;
      s1_y[1] <= last_y;

      s2_tag <= s1_tag;
      s2_x_min <= s1_x[0] < s1_x[1] ? s1_x[0] : s1_x[1];
      s2_x_max <= s1_x[0] < s1_x[1] ? s1_x[1] : s1_x[0];
      s2_y_min <= s1_y[0] < s1_y[1] ? s1_y[0] : s1_y[1];
      s2_y_max <= s1_y[0] < s1_y[1] ? s1_y[1] : s1_y[0];

      s3_tag <= s2_tag;
      s3_octet_lo <= col_lo[12:3];
      s3_octet_hi <= col_hi[12:3];
      s3_by_lo <= row_lo[12:1];
      s3_by_hi <= row_hi[12:1];

      // bx = col div 24 as (col div 8) * 683 >> 11, exact below 8192, with 683 = 672 + 11
      s3b_tag <= s3_tag;
      s3b_lo[0] <= 20'(s3_octet_lo) * 20'd672;
      s3b_lo[1] <= 20'(s3_octet_lo) * 20'd11;
      s3b_hi[0] <= 20'(s3_octet_hi) * 20'd672;
      s3b_hi[1] <= 20'(s3_octet_hi) * 20'd11;
      s3b_by_lo <= s3_by_lo;
      s3b_by_hi <= s3_by_hi;

      s4_tag <= s3b_tag;
      s4_bx_lo <= 9'((s3b_lo[0] + s3b_lo[1]) >> 11);
      s4_bx_hi <= 9'((s3b_hi[0] + s3b_hi[1]) >> 11);
      s4_by_lo <= s3b_by_lo;
      s4_by_hi <= s3b_by_hi;
      s4_row1 <= {s3b_by_lo, 1'b1} < plane_size(s3b_tag.plane, height);
      s4_row3 <= {s3b_by_lo, 1'b1} + 13'd2 < plane_size(s3b_tag.plane, height);
    end
  end

  // pass when two lines share an index
  logic [11:0] by_span;

  assign by_span = s4_by_hi - s4_by_lo;

  assign out_valid = s4_valid;
  assign out_part = s4_tag.part;
  assign out_plane = s4_tag.plane;
  assign out_last = s4_tag.last;
  assign out_pass = s4_tag.flagged || by_span > 12'd1 ||
                    s4_bx_hi - s4_bx_lo >= 9'd256;
  assign out_bx_lo = s4_bx_lo;
  assign out_bx_hi = s4_bx_hi;
  assign out_by_lo = s4_by_lo;
  assign out_two_rows = by_span != 12'd0;
  assign out_row1 = s4_row1;
  assign out_row3 = s4_row3;

endmodule
