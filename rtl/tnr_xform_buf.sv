module tnr_xform_buf #(
  parameter int CLIENTS = 5
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         wr_valid,
  input  logic         wr_slot,
  input  logic [6:0]   wr_row,
  input  logic [1:0]   wr_bank,
  input  logic [255:0] wr_data,

  input  logic         req_valid [CLIENTS],
  output logic         req_ready [CLIENTS],
  input  logic         req_slot [CLIENTS],
  input  logic [8:0]   req_cell [CLIENTS],
  output logic         rsp_valid [CLIENTS],
  output logic [255:0] rsp_data [CLIENTS]
);

  localparam int MACROS = 6;

  function automatic logic [2:0] macro_of(logic slot, logic [8:0] index);
    logic [8:0] rest;
    rest = index % 9'd3;
    return 3'(slot ? 3 : 0) + rest[2:0];
  endfunction

  function automatic logic [6:0] row_of(logic [8:0] index);
    logic [8:0] quot;
    quot = index / 9'd3;
    return quot[6:0];
  endfunction

  // macros
  logic         ram_ce [MACROS];
  logic         ram_we [MACROS];
  logic [7:0]   ram_addr [MACROS];
  logic [127:0] ram_wdata [MACROS];
  logic [127:0] ram_rdata [MACROS];

  tnr_sram_256x128 u_xform_0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (ram_wdata[0]),
    .rdata (ram_rdata[0])
  );

  tnr_sram_256x128 u_xform_1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (ram_wdata[1]),
    .rdata (ram_rdata[1])
  );

  tnr_sram_256x128 u_xform_2 (
    .clk   (clk),
    .ce    (ram_ce[2]),
    .we    (ram_we[2]),
    .addr  (ram_addr[2]),
    .wdata (ram_wdata[2]),
    .rdata (ram_rdata[2])
  );

  tnr_sram_256x128 u_xform_3 (
    .clk   (clk),
    .ce    (ram_ce[3]),
    .we    (ram_we[3]),
    .addr  (ram_addr[3]),
    .wdata (ram_wdata[3]),
    .rdata (ram_rdata[3])
  );

  tnr_sram_256x128 u_xform_4 (
    .clk   (clk),
    .ce    (ram_ce[4]),
    .we    (ram_we[4]),
    .addr  (ram_addr[4]),
    .wdata (ram_wdata[4]),
    .rdata (ram_rdata[4])
  );

  tnr_sram_256x128 u_xform_5 (
    .clk   (clk),
    .ce    (ram_ce[5]),
    .we    (ram_we[5]),
    .addr  (ram_addr[5]),
    .wdata (ram_wdata[5]),
    .rdata (ram_rdata[5])
  );

  // write stage
  // word 0 is written from wr_data in the cycle of wr_valid and word 1 from
  // wb_data in the next one. New reads of the written half wait in the
  // wr_valid cycle, which keeps the cell number out of the grant path. A read
  // of the same macro that is in its second cycle loses its word 1, so it is
  // cancelled and its clients wait for a new grant.
  logic [2:0]   wr_macro;
  logic         wb_valid;
  logic [2:0]   wb_macro;
  logic [6:0]   wb_row;
  logic [127:0] wb_data;

  assign wr_macro = 3'(wr_slot ? 3 : 0) + 3'(wr_bank);

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= wr_valid;
    end
    wb_macro <= wr_macro;
    wb_row <= wr_row;
    wb_data <= wr_data[255:128];
  end

  // client requests
  logic                busy [CLIENTS];
  logic                waiting [CLIENTS];
  logic                ready_q [CLIENTS];
  logic [9:0]          key [CLIENTS];
  logic [MACROS-1:0]   key_select [CLIENTS];
  logic [6:0]          key_row [CLIENTS];
  logic [CLIENTS-1:0]  same [CLIENTS];

  // equal requests as a registered matrix, to keep comparators out of the
  // grant path
  always_ff @(posedge clk) begin
    logic [9:0] key_next [CLIENTS];
    for (int c = 0; c < CLIENTS; c++) begin
      key_next[c] = (req_valid[c] && ready_q[c]) ? {req_slot[c], req_cell[c]} : key[c];
    end
    for (int c = 0; c < CLIENTS; c++) begin
      for (int d = 0; d < CLIENTS; d++) begin
        same[c][d] <= (key_next[c] == key_next[d]);
      end
    end
  end

  // one grant every other cycle for the shared response bus, round robin
  // after the last winner
  logic [MACROS-1:0]  macro_free;
  logic [CLIENTS-1:0] eligible;
  logic [CLIENTS-1:0] winner;
  logic [CLIENTS-1:0] last_winner;
  logic               grant;
  logic [MACROS-1:0]  grant_select;
  logic [6:0]         grant_row;
  logic [CLIENTS-1:0] grant_mask [MACROS];
  logic [CLIENTS-1:0] joined;

  function automatic logic [CLIENTS-1:0] first_one(logic [CLIENTS-1:0] request);
    logic [CLIENTS-1:0] pick;
    pick = '0;
    for (int c = CLIENTS - 1; c >= 0; c--) begin
      if (request[c]) begin
        pick = '0;
        pick[c] = 1'b1;
      end
    end
    return pick;
  endfunction

  // read pipeline: word 0 read, word 1 read, word 1 out
  logic               rd1_valid;
  logic [6:0]         rd1_row;
  logic [CLIENTS-1:0] rd1_mask;
  logic               rd2_valid;
  logic [CLIENTS-1:0] rd2_mask;
  logic [MACROS-1:0]  rd_select;
  logic               cancel;

  assign cancel = rd1_valid && wr_valid && |(rd_select & (MACROS'(1) << wr_macro));

  always_comb begin
    logic [CLIENTS-1:0] after_last;
    logic [CLIENTS-1:0] pick;
    for (int m = 0; m < MACROS; m++) begin
      macro_free[m] = !(wr_valid && wr_slot == (m >= 3)) && !(wb_valid && wb_macro == 3'(m));
    end
    for (int c = 0; c < CLIENTS; c++) begin
      eligible[c] = waiting[c] && (key_select[c] & macro_free) != '0 && !rd1_valid;
    end
    after_last = '0;
    for (int c = 1; c < CLIENTS; c++) begin
      after_last[c] = after_last[c-1] | last_winner[c-1];
    end
    pick = first_one(eligible & after_last);
    if (pick == '0) begin
      pick = first_one(eligible);
    end
    winner = pick;
    grant = (pick != '0);
    grant_select = '0;
    grant_row = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      grant_select = grant_select | (pick[c] ? key_select[c] : '0);
      grant_row = grant_row | (pick[c] ? key_row[c] : 7'd0);
    end
    for (int c = 0; c < CLIENTS; c++) begin
      logic joins;
      joins = 1'b0;
      for (int d = 0; d < CLIENTS; d++) begin
        joins = joins | (pick[d] && same[d][c]);
      end
      joined[c] = waiting[c] && joins;
    end
    for (int m = 0; m < MACROS; m++) begin
      grant_mask[m] = grant_select[m] ? joined : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd1_valid <= 1'b0;
      rd2_valid <= 1'b0;
      last_winner <= '0;
      last_winner[CLIENTS-1] <= 1'b1;
    end else begin
      rd1_valid <= grant;
      rd2_valid <= rd1_valid && !cancel;
      if (grant) begin
        last_winner <= winner;
      end
    end
    if (grant) begin
      rd_select <= grant_select;
    end
    rd1_row <= grant_row;
    rd1_mask <= joined;
    rd2_mask <= rd1_mask;
  end

  // macro ports, one data bus for every write
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      ram_ce[m] = 1'b0;
      ram_we[m] = 1'b0;
      ram_addr[m] = {grant_row, 1'b0};
      ram_wdata[m] = wb_valid ? wb_data : wr_data[127:0];
      if (wr_valid && wr_macro == 3'(m)) begin
        ram_ce[m] = 1'b1;
        ram_we[m] = 1'b1;
        ram_addr[m] = {wr_row, 1'b0};
      end else if (wb_valid && wb_macro == 3'(m)) begin
        ram_ce[m] = 1'b1;
        ram_we[m] = 1'b1;
        ram_addr[m] = {wb_row, 1'b1};
      end else if (rd1_valid && rd_select[m]) begin
        ram_ce[m] = 1'b1;
        ram_addr[m] = {rd1_row, 1'b1};
      end else if (grant_mask[m] != '0) begin
        ram_ce[m] = 1'b1;
      end
    end
  end

  // shared response bus
  // word 0 passes through the upper half on its way to the lower one, so
  // neither half needs a load enable. The lower half is held inverted, which
  // lets the inverted output of each upper flip-flop drive it directly.
  logic [127:0] read_word;
  logic [127:0] bus_high;
  logic [127:0] bus_low_n;

  always_comb begin
    read_word = '0;
    for (int m = 0; m < MACROS; m++) begin
      read_word = read_word | (rd_select[m] ? ram_rdata[m] : 128'd0);
    end
  end

  always_ff @(posedge clk) begin
    bus_high <= read_word;
    bus_low_n <= ~bus_high;
  end

  // client state and responses
  always_ff @(posedge clk) begin
    for (int c = 0; c < CLIENTS; c++) begin
      logic take;
      take = req_valid[c] && ready_q[c];
      if (rst) begin
        busy[c] <= 1'b0;
        waiting[c] <= 1'b0;
        ready_q[c] <= 1'b0;
        rsp_valid[c] <= 1'b0;
      end else begin
        rsp_valid[c] <= rd2_valid && rd2_mask[c];
        if (take) begin
          busy[c] <= 1'b1;
          waiting[c] <= 1'b1;
        end else begin
          if (cancel && rd1_mask[c]) begin
            waiting[c] <= 1'b1;
          end else if (joined[c]) begin
            waiting[c] <= 1'b0;
          end
          if (rd2_valid && rd2_mask[c]) begin
            busy[c] <= 1'b0;
          end
        end
        ready_q[c] <= !(take || (busy[c] && !(rd2_valid && rd2_mask[c])));
      end
      if (take) begin
        key[c] <= {req_slot[c], req_cell[c]};
        key_select[c] <= MACROS'(1) << macro_of(req_slot[c], req_cell[c]);
        key_row[c] <= row_of(req_cell[c]);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      rsp_data[c] = {bus_high, ~bus_low_n};
    end
  end

  assign req_ready = ready_q;

endmodule
