module tnr_tap_xbar #(
  parameter int LANES = 4
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              tap_valid [LANES][4],
  output logic              tap_ready [LANES][4],
  input  logic [3:0]        tap_bank [LANES][4],
  input  logic [7:0]        tap_addr [LANES][4],
  output logic              tap_rvalid [LANES][4],
  output logic [59:0]       tap_rdata [LANES][4],

  input  logic              fill_valid,
  input  logic [1:0][3:0]   fill_bank,
  input  logic [7:0]        fill_addr,
  input  logic [1:0][63:0]  fill_data,
  output logic              fill_written,

  output logic              active
);

  localparam int CHANNELS = 4 * LANES;

  // request queues, channel c = 4 lane + t, lower c wins
  logic        centre_valid [CHANNELS];
  logic [3:0]  centre_bank [CHANNELS];
  logic [15:0] centre_onehot [CHANNELS];
  logic [7:0]  centre_addr [CHANNELS];
  logic        grant [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_queue
    tnr_xbar_queue u_queue (
      .clk                (clk),
      .rst                (rst),
      .in_valid           (tap_valid[c / 4][c % 4]),
      .in_ready           (tap_ready[c / 4][c % 4]),
      .in_bank            (tap_bank[c / 4][c % 4]),
      .in_addr            (tap_addr[c / 4][c % 4]),
      .grant              (grant[c]),
      .centre_valid       (centre_valid[c]),
      .centre_bank        (centre_bank[c]),
      .centre_bank_onehot (centre_onehot[c]),
      .centre_addr        (centre_addr[c])
    );
  end

  // fill beats
  logic             fill_head_valid;
  logic             fill_full;
  logic [1:0][3:0]  fill_head_bank;
  logic [7:0]       fill_head_addr;
  logic [1:0][63:0] fill_head_data;
  logic             fill_go;

  tnr_xbar_fill u_fill (
    .clk        (clk),
    .rst        (rst),
    .push       (fill_valid),
    .push_bank  (fill_bank),
    .push_addr  (fill_addr),
    .push_data  (fill_data),
    .pop        (fill_go),
    .head_valid (fill_head_valid),
    .full       (fill_full),
    .head_bank  (fill_head_bank),
    .head_addr  (fill_head_addr),
    .head_data  (fill_head_data)
  );

  // arbitration
  logic [CHANNELS-1:0] same_bank [CHANNELS];
  logic [CHANNELS-1:0] same_addr [CHANNELS];
  logic                first [CHANNELS];
  logic                forced [CHANNELS];
  logic [15:0]         tap_any;
  logic [7:0]          tap_addr_of [16];

  always_comb begin
    for (int j = 0; j < CHANNELS; j++) begin
      same_bank[j] = '0;
      same_addr[j] = '0;
      for (int i = 0; i < j; i++) begin
        same_bank[j][i] = centre_bank[i] == centre_bank[j];
        same_addr[j][i] = centre_addr[i] == centre_addr[j];
      end
    end

    // first request per bank
    for (int j = 0; j < CHANNELS; j++) begin
      first[j] = centre_valid[j];
      for (int i = 0; i < j; i++) begin
        if (centre_valid[i] && same_bank[j][i]) begin
          first[j] = 1'b0;
        end
      end
    end

    // forced fill write
    for (int j = 0; j < CHANNELS; j++) begin
      forced[j] = fill_full && (centre_bank[j] == fill_head_bank[0] ||
                                centre_bank[j] == fill_head_bank[1]);
      grant[j] = centre_valid[j] & ~forced[j];
      for (int i = 0; i < j; i++) begin
        if (first[i] && same_bank[j][i] && !same_addr[j][i]) begin
          grant[j] = 1'b0;
        end
      end
    end

    for (int b = 0; b < 16; b++) begin
      tap_any[b] = 1'b0;
      tap_addr_of[b] = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        tap_any[b] = tap_any[b] | (centre_valid[c] & centre_onehot[c][b]);
        tap_addr_of[b] = tap_addr_of[b] | ({8{first[c] & centre_onehot[c][b]}} & centre_addr[c]);
      end
    end
  end

  // banks of the head beat
  logic [15:0] head_banks;

  assign head_banks = (16'(1) << fill_head_bank[0]) | (16'(1) << fill_head_bank[1]);
  assign fill_go = fill_head_valid & (fill_full | ~|(tap_any & head_banks));

  // tile cache banks with their output registers
  logic [15:0] bank_read;
  logic [15:0] bank_read_q;
  // packed, so that every reading of the RTL names these register bits alike
  logic [15:0][59:0] bank_q;

  for (genvar b = 0; b < 16; b++) begin : g_bank
    logic        we;
    logic        ce;
    logic [7:0]  addr;
    logic [63:0] wdata;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] rdata;
    /* verilator lint_on UNUSEDSIGNAL */

    assign we = fill_go & head_banks[b];
    assign ce = we | tap_any[b];
    // the address needs only this bank's own requests, because an idle bank may take any
    assign addr = head_banks[b] & (fill_full | ~tap_any[b]) ? fill_head_addr : tap_addr_of[b];
    assign wdata = fill_head_bank[0] == 4'(b) ? fill_head_data[0] : fill_head_data[1];
    assign bank_read[b] = ce & ~we;

    tnr_sram_256x64 u_bank (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (rdata)
    );

    always_ff @(posedge clk) begin
      if (bank_read_q[b]) begin
        bank_q[b] <= rdata[59:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_read_q <= '0;
      fill_written <= 1'b0;
    end else begin
      bank_read_q <= bank_read;
      fill_written <= fill_go;
    end
  end

  // return pipeline: grant, bank register, return register
  logic        read_valid [CHANNELS];
  logic [3:0]  read_bank [CHANNELS];
  logic        select_valid [CHANNELS];
  logic [15:0] select_onehot [CHANNELS];
  logic        return_valid [CHANNELS];
  logic [59:0] return_data [CHANNELS];

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (rst) begin
        read_valid[c] <= 1'b0;
        select_valid[c] <= 1'b0;
        return_valid[c] <= 1'b0;
      end else begin
        read_valid[c] <= grant[c];
        select_valid[c] <= read_valid[c];
        return_valid[c] <= select_valid[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (grant[c]) begin
        read_bank[c] <= centre_bank[c];
      end
      if (read_valid[c]) begin
        select_onehot[c] <= 16'(1) << read_bank[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (select_valid[c]) begin
        logic [59:0] word;
        word = '0;
        for (int b = 0; b < 16; b++) begin
          word = word | ({60{select_onehot[c][b]}} & bank_q[b]);
        end
        return_data[c] <= word;
      end
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_return
    assign tap_rvalid[c / 4][c % 4] = return_valid[c];
    assign tap_rdata[c / 4][c % 4] = return_data[c];
  end

  // activity
  always_comb begin
    active = fill_valid | fill_head_valid | fill_written;
    for (int c = 0; c < CHANNELS; c++) begin
      active = active | centre_valid[c] | ~tap_ready[c / 4][c % 4] |
               read_valid[c] | select_valid[c] | return_valid[c];
    end
  end

endmodule
