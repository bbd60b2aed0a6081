module tnr_walk_fetch (
  input  logic             clk,
  input  logic             rst,
  input  logic             flush,

  input  logic             miss_valid,
  input  logic [1:0]       miss_plane,
  input  logic [8:0]       miss_bx,
  input  logic [11:0]      miss_by,
  input  logic [3:0]       miss_rows,
  output logic [3:0]       queue_count,

  input  logic [31:0]      base_y,
  input  logic [31:0]      base_cb,
  input  logic [31:0]      base_cr,
  input  logic [15:0]      stride_y,
  input  logic [15:0]      stride_c,

  output logic             m_axi_arvalid,
  input  logic             m_axi_arready,
  output logic [39:0]      m_axi_araddr,
  output logic [7:0]       m_axi_arlen,
  input  logic             m_axi_rvalid,
  output logic             m_axi_rready,
  input  logic [127:0]     m_axi_rdata,
  input  logic [1:0]       m_axi_rresp,
  input  logic             m_axi_rlast,

  output logic             fill_valid,
  output logic [1:0][3:0]  fill_bank,
  output logic [7:0]       fill_addr,
  output logic [1:0][63:0] fill_data,

  output logic             axi_error,
  output logic             idle
);

  // miss columns waiting for their bursts
  typedef struct packed {
    logic [1:0]  plane;
    logic [8:0]  bx;
    logic [11:0] by;
    logic [3:0]  rows;
  } miss_t;

  miss_t miss_in;
  miss_t head;
  logic  head_valid;
  logic  advance;
  logic  send;
  logic  rows_loaded;
  logic [3:0] rows_left;
  logic [3:0] rows_now;
  logic [1:0] row;
  logic [3:0] rows_after;

  assign miss_in = '{plane: miss_plane, bx: miss_bx, by: miss_by, rows: miss_rows};

  tnr_walk_fifo #(.WIDTH($bits(miss_t)), .DEPTH(8)) u_misses (
    .clk        (clk),
    .rst        (rst),
    .flush      (flush),
    .push       (miss_valid),
    .push_data  (miss_in),
    .pop        (send && rows_after == 4'd0),
    .head_valid (head_valid),
    .head       (head),
    .count      (queue_count)
  );

  // a skid entry behind the AR register keeps arready off the pipeline enables
  logic        skid_valid;
  logic [39:0] skid_addr;
  logic [1:0]  skid_y;
  logic [7:0]  skid_bx;

  assign advance = !skid_valid;
  assign send = advance && head_valid && !flush;
  assign rows_now = rows_loaded ? rows_left : head.rows;
  assign row = rows_now[0] ? 2'd0 : rows_now[1] ? 2'd1 : rows_now[2] ? 2'd2 : 2'd3;
  assign rows_after = rows_now & ~(4'd1 << row);

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      rows_loaded <= 1'b0;
    end else if (send) begin
      rows_loaded <= rows_after != 4'd0;
      rows_left <= rows_after;
    end
  end

  // address {BASE, 8'h00} + y * STRIDE + 32 bx in three stages
  logic        a1_valid;
  logic [12:0] a1_y;
  logic [8:0]  a1_bx;
  logic [15:0] a1_stride;
  logic [39:0] a1_base;
  logic        a2_valid;
  logic [39:0] a2_base;
  // packed, so that every reading of the RTL names these register bits alike
  logic [7:0][14:0] a2_product;
  logic [8:0]  a2_bx;
  logic [1:0]  a2_y;
  logic        a3_valid;
  logic [39:0] a3_base;
  // packed, so that every reading of the RTL names these register bits alike
  logic [1:0][20:0] a3_sum;
  logic [8:0]  a3_bx;
  logic [1:0]  a3_y;
  logic [1:0]  ar_y;
  logic [7:0]  ar_bx;

  always_ff @(posedge clk) begin
    if (rst) begin
      a1_valid <= 1'b0;
      a2_valid <= 1'b0;
      a3_valid <= 1'b0;
      skid_valid <= 1'b0;
      m_axi_arvalid <= 1'b0;
    end else begin
      if (advance) begin
        a1_valid <= send;
        a2_valid <= a1_valid && !flush;
        a3_valid <= a2_valid && !flush;
      end else if (flush) begin
        a1_valid <= 1'b0;
        a2_valid <= 1'b0;
        a3_valid <= 1'b0;
      end
      // an address already on the port stays there until it is accepted
      if (!m_axi_arvalid || m_axi_arready) begin
        m_axi_arvalid <= !flush && (skid_valid || (a3_valid && advance));
        skid_valid <= 1'b0;
      end else if (a3_valid && advance && !flush) begin
        skid_valid <= 1'b1;
      end else if (flush) begin
        skid_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      a1_y <= {head.by, 1'b0} + 13'(row);
      a1_bx <= head.bx;
      a1_stride <= head.plane == 2'd0 ? stride_y : stride_c;
      case (head.plane)
        2'd0:    a1_base <= {base_y, 8'h00};
        2'd1:    a1_base <= {base_cb, 8'h00};
        default: a1_base <= {base_cr, 8'h00};
      endcase

      a2_base <= a1_base;
      // narrow products and partial sums
      for (int k = 0; k < 8; k++) begin
        a2_product[k] <= (a1_stride[2 * k] ? 15'(a1_y) : 15'd0) +
                         (a1_stride[2 * k + 1] ? 15'(a1_y) << 1 : 15'd0);
      end
      a2_bx <= a1_bx;
      a2_y <= a1_y[1:0];

      a3_base <= a2_base;
      for (int half = 0; half < 2; half++) begin
        a3_sum[half] <= 21'(a2_product[4 * half]) + (21'(a2_product[4 * half + 1]) << 2) +
                        (21'(a2_product[4 * half + 2]) << 4) + (21'(a2_product[4 * half + 3]) << 6);
      end
      a3_bx <= a2_bx;
      a3_y <= a2_y;

    end
  end

  logic [39:0] address;

  assign address = a3_base + 40'(a3_sum[0]) + (40'(a3_sum[1]) << 8) + (40'(a3_bx) << 5);

  always_ff @(posedge clk) begin
    if (!m_axi_arvalid || m_axi_arready) begin
      m_axi_araddr <= skid_valid ? skid_addr : address;
      ar_y <= skid_valid ? skid_y : a3_y;
      ar_bx <= skid_valid ? skid_bx : a3_bx[7:0];
    end else if (advance) begin
      skid_addr <= address;
      skid_y <= a3_y;
      skid_bx <= a3_bx[7:0];
    end
  end

  assign m_axi_arlen = 8'd1;

  // fill beats in burst order
  logic       info_valid;
  logic [9:0] info;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0] info_count;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       beat;
  logic       take;

  assign take = m_axi_rvalid && m_axi_rready;

  tnr_walk_fifo #(.WIDTH(10), .DEPTH(32)) u_bursts (
    .clk        (clk),
    .rst        (rst),
    .flush      (1'b0),
    .push       (m_axi_arvalid && m_axi_arready),
    .push_data  ({ar_y, ar_bx}),
    .pop        (take && m_axi_rlast),
    .head_valid (info_valid),
    .head       (info),
    .count      (info_count)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_rready <= 1'b0;
      fill_valid <= 1'b0;
      beat <= 1'b0;
      axi_error <= 1'b0;
    end else begin
      m_axi_rready <= 1'b1;
      fill_valid <= take;
      if (take) begin
        beat <= !m_axi_rlast;
        if (m_axi_rresp != 2'b00) axi_error <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      fill_bank[0] <= {info[9:8], beat, 1'b0};
      fill_bank[1] <= {info[9:8], beat, 1'b1};
      fill_addr <= info[7:0];
      fill_data[0] <= m_axi_rdata[63:0];
      fill_data[1] <= m_axi_rdata[127:64];
    end
  end

  assign idle = !head_valid && !a1_valid && !a2_valid && !a3_valid && !skid_valid && !m_axi_arvalid &&
                !info_valid && !fill_valid;

endmodule
