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

  localparam int LINE = MESH_X;
  localparam int POSITIONS = VERTICES + LINE;
  localparam int LAST_POS = POSITIONS + 5;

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
  logic       sweeping;
  logic       slot;
  logic [4:0] sweep_total;
  logic [3:0] sweep;
  logic [8:0] pos;
  logic       solution_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping <= 1'b0;
      done_valid <= 1'b0;
      solution_b <= 1'b0;
    end else begin
      done_valid <= 1'b0;
      if (!sweeping) begin
        if (accum_done_valid) begin
          sweeping <= 1'b1;
          sweep <= '0;
          pos <= '0;
        end
      end else if (pos == 9'(LAST_POS)) begin
        pos <= '0;
        sweep <= sweep + 4'd1;
        if (5'(sweep) + 5'd1 == sweep_total) begin
          sweeping <= 1'b0;
          done_valid <= 1'b1;
          solution_b <= sweep_total[0];
        end
      end else begin
        pos <= pos + 9'd1;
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

  assign done_slot = slot;
  assign active = sweeping || done_valid;

  logic read_now;
  logic read_b;

  assign read_now = sweeping && pos < 9'(VERTICES);
  assign read_b = sweep[0];

  // line buffer
  // entries 0 to LINE keep the whole term of the vertices still to be
  // written, the entries above only the copy that is read
  typedef struct packed {
    logic [15:0] tx;
    logic [15:0] ty;
    logic [15:0] gain;
    logic [15:0] px;
    logic [15:0] py;
  } entry_t;

  // the buffer shifts every cycle without an enable, because entries left
  // from the last sweep or shifted in after the last read are only ever
  // neighbours that the edge rule replaces
  logic        out_shift;
  logic        out_bank;
  logic        out_centre;
  entry_t      line_full [LINE+1];
  logic [31:0] line_copy [LINE+1:2*LINE];

  always_ff @(posedge clk) begin
    if (rst) begin
      out_shift <= 1'b0;
    end else begin
      out_shift <= sweeping && pos < 9'(POSITIONS);
    end
    out_bank <= pos[0];
    out_centre <= pos >= 9'(LINE);
  end

  always_ff @(posedge clk) begin
    logic [127:0] word;
    word = ram_rdata[out_bank];
    line_full[0].tx <= word[15:0];
    line_full[0].ty <= word[31:16];
    line_full[0].gain <= word[47:32];
    {line_full[0].py, line_full[0].px} <= read_b ? word[127:96] : word[95:64];
    for (int e = 1; e <= LINE; e++) begin
      line_full[e] <= line_full[e-1];
    end
    line_copy[LINE+1] <= {line_full[LINE].py, line_full[LINE].px};
    for (int e = LINE + 2; e <= 2 * LINE; e++) begin
      line_copy[e] <= line_copy[e-1];
    end
  end

  // centre position
  logic       s1_valid;
  logic [4:0] centre_i;
  logic [4:0] centre_j;
  logic [8:0] centre;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= out_shift && out_centre;
    end
    if (!sweeping || pos == 9'(LAST_POS)) begin
      centre_i <= '0;
      centre_j <= '0;
      centre <= '0;
    end else if (s1_valid) begin
      centre <= centre + 9'd1;
      if (centre_i == 5'(MESH_X - 1)) begin
        centre_i <= '0;
        centre_j <= centre_j + 5'd1;
      end else begin
        centre_i <= centre_i + 5'd1;
      end
    end
  end

  // neighbour average
  logic        s2_valid;
  logic [8:0]  s2_vertex;
  entry_t      s2_term;
  logic [15:0] s2_avg_x;
  logic [15:0] s2_avg_y;

  always_ff @(posedge clk) begin
    entry_t      mid;
    logic [31:0] left;
    logic [31:0] right;
    logic [31:0] up;
    logic [31:0] down;
    logic [17:0] sum_x;
    logic [17:0] sum_y;
    mid = line_full[LINE];
    left = line_copy[LINE+1];
    right = {line_full[LINE-1].py, line_full[LINE-1].px};
    up = line_copy[2*LINE];
    down = {line_full[0].py, line_full[0].px};
    if (centre_i == '0) left = {mid.py, mid.px};
    if (centre_i == 5'(MESH_X - 1)) right = {mid.py, mid.px};
    if (centre_j == '0) up = {mid.py, mid.px};
    if (centre_j == 5'(MESH_Y - 1)) down = {mid.py, mid.px};
    sum_x = 18'($signed(left[15:0])) + 18'($signed(right[15:0]))
          + 18'($signed(up[15:0])) + 18'($signed(down[15:0]));
    sum_y = 18'($signed(left[31:16])) + 18'($signed(right[31:16]))
          + 18'($signed(up[31:16])) + 18'($signed(down[31:16]));
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
    s2_vertex <= centre;
    s2_term <= mid;
    s2_avg_x <= sum_x[17:2];
    s2_avg_y <= sum_y[17:2];
  end

  // pull towards the data term
  logic        s3_valid;
  logic [8:0]  s3_vertex;
  entry_t      s3_term;
  logic [15:0] s3_avg_x;
  logic [15:0] s3_avg_y;
  logic [16:0] s3_diff_x;
  logic [16:0] s3_diff_y;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
    s3_vertex <= s2_vertex;
    s3_term <= s2_term;
    s3_avg_x <= s2_avg_x;
    s3_avg_y <= s2_avg_y;
    s3_diff_x <= 17'($signed(s2_term.tx)) - 17'($signed(s2_avg_x));
    s3_diff_y <= 17'($signed(s2_term.ty)) - 17'($signed(s2_avg_y));
  end

  logic               s4_valid;
  logic [8:0]         s4_vertex;
  entry_t             s4_term;
  logic [15:0]        s4_avg_x;
  logic [15:0]        s4_avg_y;
  logic signed [25:0] s4_lo_x;
  logic signed [25:0] s4_hi_x;
  logic signed [25:0] s4_lo_y;
  logic signed [25:0] s4_hi_y;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
    s4_vertex <= s3_vertex;
    s4_term <= s3_term;
    s4_avg_x <= s3_avg_x;
    s4_avg_y <= s3_avg_y;
    s4_lo_x <= $signed(s3_diff_x) * $signed({1'b0, s3_term.gain[7:0]});
    s4_hi_x <= $signed(s3_diff_x) * $signed({1'b0, s3_term.gain[15:8]});
    s4_lo_y <= $signed(s3_diff_y) * $signed({1'b0, s3_term.gain[7:0]});
    s4_hi_y <= $signed(s3_diff_y) * $signed({1'b0, s3_term.gain[15:8]});
  end

  function automatic logic [15:0] relax(logic signed [25:0] low, logic signed [25:0] high,
                                        logic [15:0] avg);
    logic signed [34:0] total;
    logic signed [18:0] value;
    total = 35'(low) + (35'(high) <<< 8) + (35'($signed(avg)) <<< 16);
    value = total[34:16];
    if (value > 19'sd32767) begin
      return 16'h7fff;
    end
    if (value < -19'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // new solution word
  logic         wr_valid;
  logic         wr_bank;
  logic [7:0]   wr_addr;
  logic [127:0] wr_word;

  always_ff @(posedge clk) begin
    logic [15:0] new_x;
    logic [15:0] new_y;
    new_x = relax(s4_lo_x, s4_hi_x, s4_avg_x);
    new_y = relax(s4_lo_y, s4_hi_y, s4_avg_y);
    if (rst) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= s4_valid;
    end
    wr_bank <= s4_vertex[0];
    wr_addr <= s4_vertex[8:1];
    if (read_b) begin
      wr_word <= {s4_term.py, s4_term.px, new_y, new_x, 16'h0000, s4_term.gain,
                  s4_term.ty, s4_term.tx};
    end else begin
      wr_word <= {new_y, new_x, s4_term.py, s4_term.px, 16'h0000, s4_term.gain,
                  s4_term.ty, s4_term.tx};
    end
  end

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
        ram_addr[b] = (wr_valid && wr_bank == 1'(b)) ? wr_addr : pos[8:1];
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
