module tnr_mesh_solver
  import tnr_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  cfg_t         cfg_copy [2],

  input  logic         accum_done_valid,
  input  logic         accum_done_slot,
  input  logic         accum_req_valid [2],
  input  logic         accum_req_we [2],
  input  logic [7:0]   accum_req_addr [2],
  input  logic [127:0] accum_req_wdata [2],
  output logic [127:0] vs_rdata [2],

  output logic         done_valid,
  output logic         done_slot,

  input  logic         vx_rd_valid,
  input  logic [8:0]   vx_rd_index,
  output logic [31:0]  vx_rd_data,
  output logic         vx_rd_data_valid,

  output logic         active
);

  // vertices are visited column by column, position 17 i + j for vertex
  // (i, j), so a neighbour is at most one column (17 positions) away. Because
  // 17 and 25 are both odd, bit 0 of the position is the bank of the vertex.
  localparam int COLUMN = MESH_Y;
  localparam int PERIOD = VERTICES + 1;
  localparam int CENTRE_LAG = COLUMN + 2;
  localparam int COPY_TAPS = 2 * COLUMN + 1;
  localparam int TERM_TAPS = COLUMN + 5;

  // vertex store
  logic         ram_ce [2];
  logic         ram_we [2];
  logic [7:0]   ram_addr [2];
  logic [127:0] ram_wdata [2];
  logic [127:0] ram_rdata [2];

  tnr_sram_256x128 u_vertex_0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (ram_wdata[0]),
    .rdata (ram_rdata[0])
  );

  tnr_sram_256x128 u_vertex_1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (ram_wdata[1]),
    .rdata (ram_rdata[1])
  );

  assign vs_rdata = ram_rdata;

  // sweep sequencing
  // a sweep reads one vertex a cycle and leaves one idle cycle before the
  // next, which keeps the write of the previous sweep's last column in the
  // other bank (the write lag is odd, the period even)
  logic       sweeping;
  logic       reading;
  logic       slot;
  logic [4:0] sweep_total;
  logic [4:0] sweep;
  logic [8:0] pos;
  logic [4:0] read_i;
  logic [4:0] read_j;
  logic [8:0] read_vertex;
  logic       solution_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      solution_b <= 1'b0;
    end else if (!sweeping) begin
      if (accum_done_valid) begin
        reading <= 1'b1;
        sweep <= '0;
        pos <= '0;
        read_i <= '0;
        read_j <= '0;
        read_vertex <= '0;
      end
    end else if (reading) begin
      if (pos == 9'(PERIOD - 1)) begin
        pos <= '0;
        sweep <= sweep + 5'd1;
      end else begin
        pos <= pos + 9'd1;
      end
      if (pos == 9'(VERTICES - 1)) begin
        read_i <= '0;
        read_j <= '0;
        read_vertex <= '0;
        if (sweep + 5'd1 == sweep_total) begin
          reading <= 1'b0;
          solution_b <= sweep_total[0];
        end
      end else if (pos < 9'(VERTICES - 1)) begin
        if (read_j == 5'(MESH_Y - 1)) begin
          read_j <= '0;
          read_i <= read_i + 5'd1;
          read_vertex <= 9'(read_i) + 9'd1;
        end else begin
          read_j <= read_j + 5'd1;
          read_vertex <= read_vertex + 9'(MESH_X);
        end
      end
    end
    if (!sweeping && accum_done_valid) begin
      logic [4:0] requested;
      requested = cfg_copy[accum_done_slot].sweeps;
      slot <= accum_done_slot;
      if (requested == '0) begin
        sweep_total <= 5'd1;
      end else if (requested > 5'd16) begin
        sweep_total <= 5'd16;
      end else begin
        sweep_total <= requested;
      end
    end
  end

  logic read_now;

  assign read_now = reading && pos < 9'(VERTICES);

  // line buffers
  // every sweep writes its new value into both copies, so the store always
  // holds the latest value in copy A as well. The old value of a vertex is
  // never read back, because the line buffer keeps every old value that the
  // sweep still needs.
  // the buffers shift every cycle without an enable, because entries from
  // another sweep or from idle cycles are only ever neighbours that the edge
  // rule replaces. Odd entries hold the complement, so that the inverted
  // output of each flip-flop drives the next one directly.
  logic        out_bank;
  logic [31:0] copy_line [COPY_TAPS];
  // packed, so that every reading of the RTL names these register bits alike
  logic [TERM_TAPS-1:0][47:0] term_line;

  always_ff @(posedge clk) begin
    logic [127:0] word;
    word = ram_rdata[out_bank];
    out_bank <= pos[0];
    copy_line[0] <= word[95:64];
    term_line[0] <= word[47:0];
    for (int e = 1; e < COPY_TAPS; e++) begin
      copy_line[e] <= ~copy_line[e-1];
    end
    for (int e = 1; e < TERM_TAPS; e++) begin
      term_line[e] <= ~term_line[e-1];
    end
  end

  function automatic logic [31:0] copy_at(int tap);
    return (tap % 2 == 1) ? ~copy_line[tap] : copy_line[tap];
  endfunction

  function automatic logic [47:0] term_at(int tap);
    return (tap % 2 == 1) ? ~term_line[tap] : term_line[tap];
  endfunction

  // centre position, CENTRE_LAG cycles behind the reads
  logic       centring;
  logic       centre_valid;
  logic [4:0] centre_sweep;
  logic [8:0] centre_pos;
  logic [4:0] centre_i;
  logic [4:0] centre_j;
  logic [8:0] centre_vertex;

  always_ff @(posedge clk) begin
    if (rst) begin
      centring <= 1'b0;
    end else if (reading && sweep == '0 && pos == 9'(CENTRE_LAG - 1)) begin
      centring <= 1'b1;
      centre_sweep <= '0;
      centre_pos <= '0;
      centre_i <= '0;
      centre_j <= '0;
      centre_vertex <= '0;
    end else if (centring) begin
      if (centre_pos == 9'(PERIOD - 1)) begin
        centre_pos <= '0;
        centre_sweep <= centre_sweep + 5'd1;
      end else begin
        centre_pos <= centre_pos + 9'd1;
      end
      if (centre_pos == 9'(VERTICES - 1)) begin
        centre_i <= '0;
        centre_j <= '0;
        centre_vertex <= '0;
        if (centre_sweep + 5'd1 == sweep_total) begin
          centring <= 1'b0;
        end
      end else if (centre_pos < 9'(VERTICES - 1)) begin
        if (centre_j == 5'(MESH_Y - 1)) begin
          centre_j <= '0;
          centre_i <= centre_i + 5'd1;
          centre_vertex <= 9'(centre_i) + 9'd1;
        end else begin
          centre_j <= centre_j + 5'd1;
          centre_vertex <= centre_vertex + 9'(MESH_X);
        end
      end
    end
  end

  assign centre_valid = centring && centre_pos < 9'(VERTICES);

  // edges of the centre, registered to keep the counters out of the sums
  logic edge_left;
  logic edge_right;
  logic edge_top;
  logic edge_bottom;

  always_ff @(posedge clk) begin
    logic [4:0] next_i;
    logic [4:0] next_j;
    next_i = centre_i;
    next_j = centre_j + 5'd1;
    if (reading && sweep == '0 && pos == 9'(CENTRE_LAG - 1)) begin
      next_i = '0;
      next_j = '0;
    end else if (centre_pos >= 9'(VERTICES - 1)) begin
      next_i = '0;
      next_j = '0;
    end else if (centre_j == 5'(MESH_Y - 1)) begin
      next_i = centre_i + 5'd1;
      next_j = '0;
    end
    edge_left <= next_i == '0;
    edge_right <= next_i == 5'(MESH_X - 1);
    edge_top <= next_j == '0;
    edge_bottom <= next_j == 5'(MESH_Y - 1);
  end

  // neighbour average
  logic        s2_valid;
  logic [8:0]  s2_vertex;
  logic [15:0] s2_avg_x;
  logic [15:0] s2_avg_y;

  always_ff @(posedge clk) begin
    logic [31:0] mid;
    logic [31:0] left;
    logic [31:0] right;
    logic [31:0] up;
    logic [31:0] down;
    logic [17:0] sum_x;
    logic [17:0] sum_y;
    mid = copy_at(COLUMN);
    left = copy_at(2 * COLUMN);
    right = copy_at(0);
    up = copy_at(COLUMN + 1);
    down = copy_at(COLUMN - 1);
    if (edge_left) left = mid;
    if (edge_right) right = mid;
    if (edge_top) up = mid;
    if (edge_bottom) down = mid;
    sum_x = 18'($signed(left[15:0])) + 18'($signed(right[15:0]))
          + 18'($signed(up[15:0])) + 18'($signed(down[15:0]));
    sum_y = 18'($signed(left[31:16])) + 18'($signed(right[31:16]))
          + 18'($signed(up[31:16])) + 18'($signed(down[31:16]));
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= centre_valid;
    end
    s2_vertex <= centre_vertex;
    s2_avg_x <= sum_x[17:2];
    s2_avg_y <= sum_y[17:2];
  end

  // pull towards the data term
  // the average and the vertex pass this stage inverted, like the line buffers
  logic        s3_valid;
  logic [8:0]  s3_vertex_n;
  logic [15:0] s3_avg_x_n;
  logic [15:0] s3_avg_y_n;
  logic [16:0] s3_diff_x;
  logic [16:0] s3_diff_y;

  always_ff @(posedge clk) begin
    logic [47:0] term;
    term = term_at(COLUMN + 1);
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
    s3_vertex_n <= ~s2_vertex;
    s3_avg_x_n <= ~s2_avg_x;
    s3_avg_y_n <= ~s2_avg_y;
    s3_diff_x <= 17'($signed(term[15:0])) - 17'($signed(s2_avg_x));
    s3_diff_y <= 17'($signed(term[31:16])) - 17'($signed(s2_avg_y));
  end

  logic               s4_valid;
  logic [8:0]         s4_vertex;
  logic [15:0]        s4_avg_x;
  logic [15:0]        s4_avg_y;
  logic [16:0]        s3_gain;
  logic signed [33:0] s4_prod_x;
  logic signed [33:0] s4_prod_y;

  always_comb begin
    logic [47:0] term;
    term = term_at(COLUMN + 2);
    s3_gain = {1'b0, term[47:32]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
    s4_vertex <= ~s3_vertex_n;
    s4_avg_x <= ~s3_avg_x_n;
    s4_avg_y <= ~s3_avg_y_n;
  end

  tnr_mesh_mul #(.A_W(17), .B_W(17)) u_mul_x (
    .clk (clk),
    .a   (s3_diff_x),
    .b   (s3_gain),
    .p   (s4_prod_x)
  );

  tnr_mesh_mul #(.A_W(17), .B_W(17)) u_mul_y (
    .clk (clk),
    .a   (s3_diff_y),
    .b   (s3_gain),
    .p   (s4_prod_y)
  );

  function automatic logic [15:0] relax(logic signed [33:0] product, logic [15:0] avg);
    logic signed [18:0] value;
    value = 19'($signed(product[32:16])) + 19'($signed(avg));
    if (value > 19'sd32767) begin
      return 16'h7fff;
    end
    if (value < -19'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // new solution word
  logic        wr_valid;
  logic        wr_bank;
  logic [7:0]  wr_addr;
  logic [31:0] wr_solution;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= s4_valid;
    end
    wr_bank <= s4_vertex[0];
    wr_addr <= s4_vertex[8:1];
    wr_solution <= {relax(s4_prod_y, s4_avg_y), relax(s4_prod_x, s4_avg_x)};
  end

  logic [127:0] wr_word;

  assign wr_word = {wr_solution, wr_solution, 16'h0000, term_at(TERM_TAPS - 1)};

  // the solver owns the ports from the first read to the last write
  logic last_write;

  assign last_write = wr_valid && !s4_valid && !centring;
  assign sweeping = reading || centring || s2_valid || s3_valid || s4_valid || wr_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= last_write;
    end
  end

  assign done_slot = slot;
  assign active = sweeping || done_valid;

  // solution reads
  logic vx_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      vx_rd_data_valid <= 1'b0;
    end else begin
      vx_rd_data_valid <= vx_rd_valid && !sweeping;
    end
    vx_bank <= vx_rd_index[0];
  end

  assign vx_rd_data = solution_b ? ram_rdata[vx_bank][127:96] : ram_rdata[vx_bank][95:64];

  // port selection
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (sweeping) begin
        ram_ce[b] = (read_now && pos[0] == 1'(b)) || (wr_valid && wr_bank == 1'(b));
        ram_we[b] = wr_valid && wr_bank == 1'(b);
        ram_addr[b] = (wr_valid && wr_bank == 1'(b)) ? wr_addr : read_vertex[8:1];
        ram_wdata[b] = wr_word;
      end else if (vx_rd_valid) begin
        ram_ce[b] = vx_rd_index[0] == 1'(b);
        ram_we[b] = 1'b0;
        ram_addr[b] = vx_rd_index[8:1];
        ram_wdata[b] = wr_word;
      end else begin
        ram_ce[b] = accum_req_valid[b];
        ram_we[b] = accum_req_we[b];
        ram_addr[b] = accum_req_addr[b];
        ram_wdata[b] = accum_req_wdata[b];
      end
    end
  end

endmodule
