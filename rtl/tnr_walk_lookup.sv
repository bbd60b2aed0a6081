module tnr_walk_lookup #(
  parameter int AHEAD_PARTS = 256,
  parameter int AHEAD_GROUPS = 256
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        flush,

  input  logic        in_valid,
  output logic        in_take,
  input  logic [11:0] in_part,
  input  logic [1:0]  in_plane,
  input  logic        in_pass,
  input  logic        in_last,
  input  logic [8:0]  in_bx_lo,
  input  logic [8:0]  in_bx_hi,
  input  logic [11:0] in_by_lo,
  input  logic        in_two_rows,
  input  logic        in_row1,
  input  logic        in_row3,

  input  logic [11:0] min_part,
  input  logic        lanes_done,
  input  logic        kill,
  input  logic [1:0]  kill_epoch,
  input  logic        resources_ok,

  output logic        miss_valid,
  output logic [1:0]  miss_plane,
  output logic [8:0]  miss_bx,
  output logic [11:0] miss_by,
  output logic [3:0]  miss_rows,
  output logic [2:0]  miss_count,

  output logic        confirm_valid,
  output logic [11:0] confirm_part,
  output logic        confirm_pass,
  output logic        confirm_last,

  output logic        busy
);

  // last use is kept as the block of 64 parts that holds it, to save 3,072 bits
  typedef struct packed {
    logic        valid;
    logic [13:0] line;
    logic [5:0]  last_use;
  } entry_t;

  // tags, one half per by parity, index bx[7:0]
  logic        tag_valid [2][256];
  logic [13:0] tag_line [2][256];
  logic [5:0]  tag_use [2][256];

  // writes not yet seen by the lookup in flight
  logic        w_we [2];
  // packed, so that every reading of the RTL names these register bits alike
  logic [1:0][15:0] w_group;
  logic [7:0]  w_index;
  logic [13:0] w_line [2];
  logic [5:0]  w_use;
  logic [13:0] w_line_copy [2];
  logic [5:0]  w_use_copy;
  logic        w2_we [2];
  logic [13:0] w2_line [2];
  logic [5:0]  w2_use;
  logic        kill_d;

  // column stage
  logic        t0_valid;
  logic [11:0] t0_part;
  logic [1:0]  t0_plane;
  logic        t0_pass;
  logic        t0_last;
  logic [8:0]  t0_bx;
  logic [15:0] t0_low;
  logic [15:0] t0_high;
  logic [8:0]  t0_bx_hi;
  logic [11:0] t0_by_lo;
  logic        t0_two_rows;
  logic        t0_row1;
  logic        t0_row3;
  logic        t0_last_col;
  logic        t0_present [2];
  logic [13:0] t0_want [2];
  logic        t0_rows2 [2];
  entry_t      t0_read [2];

  always_comb begin
    t0_last_col = t0_pass || t0_bx == t0_bx_hi;
    for (int h = 0; h < 2; h++) begin
      logic        is_lo;
      logic [10:0] line_high;
      is_lo = 1'(h) == t0_by_lo[0];
      line_high = is_lo ? t0_by_lo[11:1] : t0_by_lo[11:1] + 11'(t0_by_lo[0]);
      t0_present[h] = !t0_pass && (is_lo || t0_two_rows);
      t0_want[h] = {t0_plane, line_high, t0_bx[8]};
      t0_rows2[h] = is_lo ? t0_row1 : t0_row3;
      t0_read[h] = '0;
      for (int i = 0; i < 256; i++) begin
        if (t0_high[i / 16] && t0_low[i % 16]) begin
          t0_read[h] = t0_read[h] | {tag_valid[h][i], tag_line[h][i], tag_use[h][i]};
        end
      end
    end
  end

  // decision stage
  logic        t1_valid;
  logic [11:0] t1_part;
  logic [1:0]  t1_plane;
  logic        t1_pass;
  logic        t1_last;
  logic        t1_last_col;
  logic [8:0]  t1_bx;
  logic [11:0] t1_by_lo;
  logic        t1_present [2];
  logic [13:0] t1_want [2];
  logic        t1_rows2 [2];
  entry_t      t1_data [2];
  logic        t1_match_w;
  logic        t1_match_w2;
  logic        t1_ahead_ok;
  logic        t1_reached;

  entry_t      current [2];
  logic        hit [2];
  logic        free [2];
  logic        alloc [2];
  logic        block [2];
  logic [3:0]  rows;
  logic        ahead_ok [2];
  logic        reached [2];
  logic        go;
  logic        t0_take;

  // distance ahead for the next decision
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [11:0] ahead;
      logic [10:0] group_ahead;
      ahead = (k == 0 ? t1_part : t0_part) - min_part;
      group_ahead = (k == 0 ? t1_part[11:1] : t0_part[11:1]) - min_part[11:1];
      ahead_ok[k] = lanes_done || (32'(ahead) < AHEAD_PARTS && 32'(group_ahead) < AHEAD_GROUPS);
      // every lane waits at this part, so no other part holds a line
      reached[k] = ahead == 12'd0 || ahead[11];
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      entry_t candidate [3];
      logic   candidate_hit [3];
      logic   candidate_free [3];
      // read data, then the two writes it has not seen, each judged before the choice
      candidate[0] = t1_data[h];
      candidate[1] = '{valid: 1'b1, line: w2_line[h], last_use: w2_use};
      candidate[2] = '{valid: 1'b1, line: w_line_copy[h], last_use: w_use_copy};
      for (int k = 0; k < 3; k++) begin
        logic [5:0] distance;
        distance = min_part[11:6] - candidate[k].last_use;
        candidate_hit[k] = candidate[k].valid && candidate[k].line == t1_want[h];
        candidate_free[k] = !candidate[k].valid || (distance != 6'd0 && !distance[5]);
      end
      // the newest write wins
      current[h] = candidate[0];
      hit[h] = candidate_hit[0];
      free[h] = candidate_free[0];
      if (t1_match_w2 && w2_we[h]) begin
        current[h] = candidate[1];
        hit[h] = candidate_hit[1];
        free[h] = candidate_free[1];
      end
      if (t1_match_w && w_we[h]) begin
        current[h] = candidate[2];
        hit[h] = candidate_hit[2];
        free[h] = candidate_free[2];
      end
      hit[h] = t1_present[h] && hit[h];
      free[h] = free[h] || lanes_done || t1_reached;
      alloc[h] = t1_present[h] && !hit[h] && free[h];
      block[h] = t1_present[h] && !hit[h] && !free[h];
    end
    rows[0] = alloc[t1_by_lo[0]];
    rows[1] = alloc[t1_by_lo[0]] && t1_rows2[t1_by_lo[0]];
    rows[2] = alloc[!t1_by_lo[0]];
    rows[3] = alloc[!t1_by_lo[0]] && t1_rows2[!t1_by_lo[0]];
    go = t1_valid && !block[0] && !block[1] && t1_ahead_ok &&
         (resources_ok || !(alloc[0] || alloc[1]));
  end

  assign t0_take = !t1_valid || go;
  assign in_take = t0_take && (!t0_valid || t0_last_col) && in_valid && !flush;

  always_ff @(posedge clk) begin
    if (rst || flush || clear) begin
      t0_valid <= 1'b0;
      t1_valid <= 1'b0;
      miss_valid <= 1'b0;
      confirm_valid <= 1'b0;
      for (int h = 0; h < 2; h++) begin
        w_we[h] <= 1'b0;
        w_group[h] <= '0;
        w2_we[h] <= 1'b0;
      end
      kill_d <= 1'b0;
    end else begin
      if (t0_take) begin
        t0_valid <= (t0_valid && !t0_last_col) || in_valid;
        t1_valid <= t0_valid;
      end
      // write enables decoded by groups of 16 entries to split the fan-out
      for (int h = 0; h < 2; h++) begin
        w_we[h] <= go && t1_present[h];
        w_group[h] <= go && t1_present[h] ? 16'(1) << t1_bx[7:4] : 16'd0;
        w2_we[h] <= w_we[h];
      end
      miss_valid <= go && rows != 4'd0;
      confirm_valid <= go && t1_last_col;
      kill_d <= kill;
    end
    t1_ahead_ok <= t0_take ? ahead_ok[1] : ahead_ok[0];
    t1_reached <= t0_take ? reached[1] : reached[0];
  end

  always_ff @(posedge clk) begin
    if (t0_take) begin
      // bx is also kept as two one-hot halves, which select the read directly
      if (t0_valid && !t0_last_col) begin
        t0_bx <= t0_bx + 9'd1;
        t0_low <= {t0_low[14:0], t0_low[15]};
        if (t0_bx[3:0] == 4'hf) t0_high <= {t0_high[14:0], t0_high[15]};
      end else begin
        t0_low <= 16'(1) << in_bx_lo[3:0];
        t0_high <= 16'(1) << in_bx_lo[7:4];
        t0_part <= in_part;
        t0_plane <= in_plane;
        t0_pass <= in_pass;
        t0_last <= in_last;
        t0_bx <= in_bx_lo;
        t0_bx_hi <= in_bx_hi;
        t0_by_lo <= in_by_lo;
        t0_two_rows <= in_two_rows;
        t0_row1 <= in_row1;
        t0_row3 <= in_row3;
      end
      t1_part <= t0_part;
      t1_plane <= t0_plane;
      t1_pass <= t0_pass;
      t1_last <= t0_last;
      t1_last_col <= t0_last_col;
      t1_bx <= t0_bx;
      t1_by_lo <= t0_by_lo;
      t1_present <= t0_present;
      t1_want <= t0_want;
      t1_rows2 <= t0_rows2;
      t1_data <= t0_read;
      t1_match_w <= t1_valid && t0_bx[7:0] == t1_bx[7:0];
      t1_match_w2 <= (w_we[0] || w_we[1]) && t0_bx[7:0] == w_index;
    end else begin
      // a kill reaches a held lookup here, one cycle late, which at worst holds it a cycle more
      for (int h = 0; h < 2; h++) begin
        t1_data[h] <= current[h];
        if ((kill || kill_d) && current[h].last_use[5:4] == kill_epoch) t1_data[h].valid <= 1'b0;
      end
      t1_match_w <= 1'b0;
      t1_match_w2 <= 1'b0;
    end

    // the write data fans out to every entry, so the bypass reads its own copy
    w_index <= t1_bx[7:0];
    w_line <= t1_want;
    w_use <= t1_part[11:6];
    w_line_copy <= t1_want;
    w_use_copy <= t1_part[11:6];
    w2_line <= w_line_copy;
    w2_use <= w_use_copy;

    miss_plane <= t1_plane;
    miss_bx <= t1_bx;
    miss_by <= t1_by_lo;
    miss_rows <= rows;
    miss_count <= 3'(rows[0]) + 3'(rows[1]) + 3'(rows[2]) + 3'(rows[3]);
    confirm_part <= t1_part;
    confirm_pass <= t1_pass;
    confirm_last <= t1_last;
  end

  // tag store
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      for (int i = 0; i < 256; i++) begin
        if (rst || clear) begin
          tag_valid[h][i] <= 1'b0;
        end else if (w_group[h][i / 16] && w_index[3:0] == 4'(i % 16)) begin
          tag_valid[h][i] <= 1'b1;
        end else if (kill && tag_use[h][i][5:4] == kill_epoch) begin
          tag_valid[h][i] <= 1'b0;
        end
        if (w_group[h][i / 16] && w_index[3:0] == 4'(i % 16)) begin
          tag_line[h][i] <= w_line[h];
          tag_use[h][i] <= w_use;
        end
      end
    end
  end

  assign busy = t0_valid | t1_valid | miss_valid | confirm_valid |
                w_we[0] | w_we[1] | w2_we[0] | w2_we[1];

endmodule
