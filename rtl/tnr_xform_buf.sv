module tnr_xform_buf #(
  parameter int CLIENTS = 5
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         wr_valid,
  input  logic         wr_slot,
  input  logic [8:0]   wr_cell,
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

  // write stages
  // stage A blocks new reads of its macro for a cycle before word 0 is
  // written, so a read granted just before the write has finished its
  // second word, and stage B writes word 1 in the cycle after
  logic         wa_valid;
  logic         wa_phase;
  logic [2:0]   wa_macro;
  logic [6:0]   wa_row;
  logic [255:0] wa_data;
  logic         wb_valid;
  logic [2:0]   wb_macro;
  logic [6:0]   wb_row;
  logic [127:0] wb_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      wa_valid <= 1'b0;
      wa_phase <= 1'b0;
      wb_valid <= 1'b0;
    end else begin
      if (wr_valid) begin
        wa_valid <= 1'b1;
        wa_phase <= 1'b0;
      end else if (wa_valid && !wa_phase) begin
        wa_phase <= 1'b1;
      end else begin
        wa_valid <= 1'b0;
        wa_phase <= 1'b0;
      end
      wb_valid <= wa_valid && wa_phase;
    end
    if (wr_valid) begin
      wa_macro <= macro_of(wr_slot, wr_cell);
      wa_row <= row_of(wr_cell);
      wa_data <= wr_data;
    end
    if (wa_valid && wa_phase) begin
      wb_macro <= wa_macro;
      wb_row <= wa_row;
      wb_data <= wa_data[255:128];
    end
  end

  // client requests
  logic                busy [CLIENTS];
  logic                waiting [CLIENTS];
  logic                ready_q [CLIENTS];
  logic [9:0]          key [CLIENTS];
  logic [2:0]          key_macro [CLIENTS];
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

  // arbitration per macro, round robin after the last winner
  logic [MACROS-1:0]  macro_free;
  logic [MACROS-1:0]  macro_grant;
  logic [CLIENTS-1:0] eligible [MACROS];
  logic [CLIENTS-1:0] winner [MACROS];
  logic [CLIENTS-1:0] last_winner [MACROS];
  logic [6:0]         grant_row [MACROS];
  logic [CLIENTS-1:0] grant_mask [MACROS];
  logic [CLIENTS-1:0] granted;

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

  // read pipeline per macro: word 0 read, word 1 read, word 1 out
  logic               rd1_valid [MACROS];
  logic [6:0]         rd1_row [MACROS];
  logic [CLIENTS-1:0] rd1_mask [MACROS];
  logic               rd2_valid [MACROS];
  logic [CLIENTS-1:0] rd2_mask [MACROS];

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      logic [CLIENTS-1:0] after_last;
      logic [CLIENTS-1:0] pick;
      macro_free[m] = !rd1_valid[m]
                    && !(wa_valid && wa_macro == 3'(m))
                    && !(wb_valid && wb_macro == 3'(m));
      for (int c = 0; c < CLIENTS; c++) begin
        eligible[m][c] = waiting[c] && key_select[c][m];
      end
      after_last = '0;
      for (int c = 1; c < CLIENTS; c++) begin
        after_last[c] = after_last[c-1] | last_winner[m][c-1];
      end
      pick = first_one(eligible[m] & after_last);
      if (pick == '0) begin
        pick = first_one(eligible[m]);
      end
      winner[m] = pick;
      macro_grant[m] = macro_free[m] && (pick != '0);
      grant_row[m] = '0;
      for (int c = 0; c < CLIENTS; c++) begin
        grant_row[m] = grant_row[m] | (pick[c] ? key_row[c] : 7'd0);
      end
      for (int c = 0; c < CLIENTS; c++) begin
        logic joins;
        joins = 1'b0;
        for (int d = 0; d < CLIENTS; d++) begin
          joins = joins | (pick[d] && same[d][c]);
        end
        grant_mask[m][c] = macro_free[m] && eligible[m][c] && joins;
      end
    end
    for (int c = 0; c < CLIENTS; c++) begin
      granted[c] = 1'b0;
      for (int m = 0; m < MACROS; m++) begin
        granted[c] = granted[c] | grant_mask[m][c];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (rst) begin
        rd1_valid[m] <= 1'b0;
        rd2_valid[m] <= 1'b0;
        last_winner[m] <= '0;
        last_winner[m][CLIENTS-1] <= 1'b1;
      end else begin
        rd1_valid[m] <= macro_grant[m];
        rd2_valid[m] <= rd1_valid[m];
        if (macro_grant[m]) begin
          last_winner[m] <= winner[m];
        end
      end
      rd1_row[m] <= grant_row[m];
      rd1_mask[m] <= grant_mask[m];
      rd2_mask[m] <= rd1_mask[m];
    end
  end

  // macro ports
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      ram_ce[m] = 1'b0;
      ram_we[m] = 1'b0;
      ram_addr[m] = {grant_row[m], 1'b0};
      ram_wdata[m] = wa_data[127:0];
      if (wa_valid && wa_phase && wa_macro == 3'(m)) begin
        ram_ce[m] = 1'b1;
        ram_we[m] = 1'b1;
        ram_addr[m] = {wa_row, 1'b0};
      end else if (wb_valid && wb_macro == 3'(m)) begin
        ram_ce[m] = 1'b1;
        ram_we[m] = 1'b1;
        ram_addr[m] = {wb_row, 1'b1};
        ram_wdata[m] = wb_data;
      end else if (rd1_valid[m]) begin
        ram_ce[m] = 1'b1;
        ram_addr[m] = {rd1_row[m], 1'b1};
      end else if (macro_grant[m]) begin
        ram_ce[m] = 1'b1;
      end
    end
  end

  // client state and responses
  always_ff @(posedge clk) begin
    for (int c = 0; c < CLIENTS; c++) begin
      logic take;
      logic first;
      logic second;
      take = req_valid[c] && ready_q[c];
      first = 1'b0;
      second = 1'b0;
      for (int m = 0; m < MACROS; m++) begin
        first = first | (rd1_valid[m] && rd1_mask[m][c]);
        second = second | (rd2_valid[m] && rd2_mask[m][c]);
      end

      if (rst) begin
        busy[c] <= 1'b0;
        waiting[c] <= 1'b0;
        ready_q[c] <= 1'b0;
        rsp_valid[c] <= 1'b0;
      end else begin
        rsp_valid[c] <= second;
        if (take) begin
          busy[c] <= 1'b1;
          waiting[c] <= 1'b1;
        end else begin
          if (granted[c]) begin
            waiting[c] <= 1'b0;
          end
          if (second) begin
            busy[c] <= 1'b0;
          end
        end
        ready_q[c] <= !(take || (busy[c] && !second));
      end

      if (take) begin
        key[c] <= {req_slot[c], req_cell[c]};
        key_macro[c] <= macro_of(req_slot[c], req_cell[c]);
        key_select[c] <= MACROS'(1) << macro_of(req_slot[c], req_cell[c]);
        key_row[c] <= row_of(req_cell[c]);
      end
      if (first) begin
        rsp_data[c][127:0] <= ram_rdata[key_macro[c]];
      end
      if (second) begin
        rsp_data[c][255:128] <= ram_rdata[key_macro[c]];
      end
    end
  end

  assign req_ready = ready_q;

endmodule
