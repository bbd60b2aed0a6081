module tb_xbar;

  parameter int LANES = 4;
  localparam int CHANNELS = 4 * LANES;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;
  int   errors = 0;
  int   sabotage = 0;

  always #1 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  logic             tap_valid [LANES][4];
  logic             tap_ready [LANES][4];
  logic [3:0]       tap_bank [LANES][4];
  logic [7:0]       tap_addr [LANES][4];
  logic             tap_rvalid [LANES][4];
  logic [59:0]      tap_rdata [LANES][4];
  logic             fill_valid;
  logic [1:0][3:0]  fill_bank;
  logic [7:0]       fill_addr;
  logic [1:0][63:0] fill_data;
  logic             fill_written;
  logic             active;

  tnr_tap_xbar #(.LANES(LANES)) u_dut (
    .clk          (clk),
    .rst          (rst),
    .tap_valid    (tap_valid),
    .tap_ready    (tap_ready),
    .tap_bank     (tap_bank),
    .tap_addr     (tap_addr),
    .tap_rvalid   (tap_rvalid),
    .tap_rdata    (tap_rdata),
    .fill_valid   (fill_valid),
    .fill_bank    (fill_bank),
    .fill_addr    (fill_addr),
    .fill_data    (fill_data),
    .fill_written (fill_written),
    .active       (active)
  );

  task automatic fail(string what);
    errors++;
    $error("cycle %0d: %s", cycle, what);
  endtask

  // memory image as written by fill beats
  logic [59:0] image [16][256];
  bit          known [16][256];

  function automatic logic [59:0] pattern(int bank, int addr, int salt);
    return {28'(salt * 7919 + bank), 32'(addr * 2654435761 + salt)};
  endfunction

  // tap drivers, one request register per channel
  typedef struct packed {
    logic [3:0] bank;
    logic [7:0] addr;
  } request_t;

  request_t pending [CHANNELS][$];
  int       transferred [CHANNELS][$];
  int       returned_at [CHANNELS][$];
  int       gap_percent = 0;
  logic     drive_valid [CHANNELS];
  request_t drive_request [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_drive
    assign tap_valid[c / 4][c % 4] = drive_valid[c];
    assign tap_bank[c / 4][c % 4] = drive_request[c].bank;
    assign tap_addr[c / 4][c % 4] = drive_request[c].addr;
  end

  always @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (rst) begin
        drive_valid[c] <= 1'b0;
      end else begin
        bit free;
        free = !drive_valid[c];
        if (drive_valid[c] && tap_ready[c / 4][c % 4]) begin
          transferred[c].push_back(256 * int'(tap_bank[c / 4][c % 4]) + int'(tap_addr[c / 4][c % 4]));
          free = 1;
        end
        if (free) begin
          if (pending[c].size() > 0 && $urandom_range(99) >= gap_percent) begin
            drive_request[c] <= pending[c][0];
            void'(pending[c].pop_front());
            drive_valid[c] <= 1'b1;
          end else begin
            drive_valid[c] <= 1'b0;
          end
        end
      end
    end
  end

  // returns in transfer order, one per transfer
  request_t returned;

  always @(posedge clk) begin
    if (!rst) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (tap_rvalid[c / 4][c % 4]) begin
          if (transferred[c].size() == 0) begin
            fail($sformatf("channel %0d returned a word it was never asked for", c));
          end else begin
            returned = 12'(transferred[c].pop_front());
            returned_at[c].push_back(cycle);
            if (known[returned.bank][returned.addr] &&
                tap_rdata[c / 4][c % 4] !== image[returned.bank][returned.addr]) begin
              fail($sformatf("channel %0d bank %0d addr %0d: got %h, expected %h", c, returned.bank,
                             returned.addr, tap_rdata[c / 4][c % 4], image[returned.bank][returned.addr]));
            end
          end
        end
      end
    end
  end

  // fill beats
  typedef struct packed {
    logic [1:0][3:0]  bank;
    logic [7:0]       addr;
    logic [1:0][63:0] data;
  } beat_t;

  beat_t fill_queue [$];
  beat_t fill_sent [$];
  int    fill_gap_percent = 0;
  int    written_count = 0;
  int    written_at [$];

  always @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= 1'b0;
      if (fill_queue.size() > 0 && $urandom_range(99) >= fill_gap_percent) begin
        beat_t f;
        f = fill_queue.pop_front();
        fill_valid <= 1'b1;
        fill_bank <= f.bank;
        fill_addr <= f.addr;
        fill_data <= f.data;
        fill_sent.push_back(f);
      end
      if (fill_written) begin
        if (fill_sent.size() == 0) begin
          fail("fill_written without a beat");
        end else begin
          beat_t f;
          f = fill_sent.pop_front();
          for (int k = 0; k < 2; k++) begin
            image[f.bank[k]][f.addr] = f.data[k][59:0];
            known[f.bank[k]][f.addr] = 1;
          end
          written_count++;
          written_at.push_back(cycle);
        end
      end
    end
  end

  function automatic beat_t make_beat(int row, int pair, int addr, int salt);
    beat_t f;
    for (int k = 0; k < 2; k++) begin
      f.bank[k] = 4'(4 * row + 2 * pair + k);
      f.data[k] = {4'hf, pattern(4 * row + 2 * pair + k, addr, salt)};
    end
    f.addr = 8'(addr);
    return f;
  endfunction

  // arbitration rules checked against the state of the centre registers
  logic [15:0] bank_we;
  logic [15:0] bank_ce;
  logic [7:0]  bank_addr [16];

  for (genvar b = 0; b < 16; b++) begin : g_probe
    assign bank_we[b] = u_dut.g_bank[b].we;
    assign bank_ce[b] = u_dut.g_bank[b].ce;
    assign bank_addr[b] = u_dut.g_bank[b].addr;
  end

  int merged_grants = 0;
  int forced_writes = 0;
  int waiting_writes = 0;
  int tap_losses_to_fill = 0;

  always @(negedge clk) begin
    if (!rst) begin
      bit        expect_grant [CHANNELS];
      bit        full;
      bit        head;
      int        hb [2];
      bit        any [16];
      bit        go;
      int        winner [16];
      for (int b = 0; b < 16; b++) begin
        any[b] = 0;
        winner[b] = -1;
      end
      full = u_dut.fill_full;
      head = u_dut.fill_head_valid;
      hb[0] = int'(u_dut.fill_head_bank[0]);
      hb[1] = int'(u_dut.fill_head_bank[1]);
      for (int c = 0; c < CHANNELS; c++) begin
        int order;
        order = sabotage == 1 ? CHANNELS - 1 - c : c;
        if (u_dut.centre_valid[order]) begin
          int b;
          b = int'(u_dut.centre_bank[order]);
          any[b] = 1;
          if (winner[b] < 0) begin
            winner[b] = order;
          end
        end
      end
      go = head && (full || (!any[hb[0]] && !any[hb[1]]));
      for (int c = 0; c < CHANNELS; c++) begin
        int b;
        b = int'(u_dut.centre_bank[c]);
        expect_grant[c] = u_dut.centre_valid[c] && !(full && (b == hb[0] || b == hb[1])) &&
                          u_dut.centre_addr[c] == u_dut.centre_addr[winner[b]];
        if (u_dut.centre_valid[c] && !expect_grant[c] && full && (b == hb[0] || b == hb[1])) begin
          tap_losses_to_fill++;
        end
        if (expect_grant[c] && winner[b] != c) begin
          merged_grants++;
        end
        if (u_dut.grant[c] !== expect_grant[c]) begin
          fail($sformatf("channel %0d grant %b, expected %b", c, u_dut.grant[c], expect_grant[c]));
        end
      end
      if (u_dut.fill_go !== go) begin
        fail($sformatf("fill write %b, expected %b", u_dut.fill_go, go));
      end
      if (go) begin
        if (full) forced_writes++;
        else waiting_writes++;
      end
      for (int b = 0; b < 16; b++) begin
        bit we;
        we = go && (b == hb[0] || b == hb[1]);
        if (bank_we[b] !== we || bank_ce[b] !== (we || any[b])) begin
          fail($sformatf("bank %0d enables ce %b we %b", b, bank_ce[b], bank_we[b]));
        end
        if (we && bank_addr[b] !== u_dut.fill_head_addr) begin
          fail($sformatf("bank %0d write address", b));
        end
        if (!we && any[b] && bank_addr[b] !== u_dut.centre_addr[winner[b]]) begin
          fail($sformatf("bank %0d read address %0d, expected %0d", b, bank_addr[b],
                         u_dut.centre_addr[winner[b]]));
        end
      end
    end
  end

  task automatic settle(int limit);
    int start;
    start = cycle;
    while (cycle - start < limit) begin
      bit busy;
      busy = fill_queue.size() > 0 || fill_sent.size() > 0;
      for (int c = 0; c < CHANNELS; c++) begin
        busy = busy || pending[c].size() > 0 || transferred[c].size() > 0 || drive_valid[c];
      end
      if (!busy) break;
      @(negedge clk);
    end
    repeat (6) @(negedge clk);
    if (cycle - start >= limit) fail("traffic did not drain");
    for (int c = 0; c < CHANNELS; c++) begin
      if (transferred[c].size() != 0) fail($sformatf("channel %0d lost %0d returns", c, transferred[c].size()));
    end
  endtask

  task automatic clear_times();
    for (int c = 0; c < CHANNELS; c++) returned_at[c].delete();
    written_at.delete();
  endtask

  // tests
  initial begin
    int start;
    void'($value$plusargs("sabotage=%d", sabotage));
    // 1 reverses the expected priority, 2 and 3 break the crossbar itself
    if (sabotage == 2) force u_dut.fill_full = 1'b0;
    if (sabotage == 3) force u_dut.tap_addr_of[5] = 8'd0;
    repeat (4) @(negedge clk);
    if (tap_ready[0][0] !== 1'b0) fail("tap_ready high in reset");
    rst = 1'b0;
    @(negedge clk);

    // fill every word once, no taps: each beat is written as a waiting fill
    for (int addr = 0; addr < 256; addr++) begin
      for (int row = 0; row < 4; row++) begin
        for (int pair = 0; pair < 2; pair++) begin
          fill_queue.push_back(make_beat(row, pair, addr, 1));
        end
      end
    end
    settle(20000);
    if (written_count != 2048) fail($sformatf("%0d beats written, expected 2048", written_count));
    if (forced_writes != 0) fail("forced writes without taps");
    $display("fill of the image: %0d beats, all waiting writes", written_count);

    // priority: lanes 0 and 1 ask bank 5 for different words in one cycle
    clear_times();
    @(negedge clk);
    pending[4].push_back('{bank: 4'd5, addr: 8'd20});
    pending[0].push_back('{bank: 4'd5, addr: 8'd10});
    settle(100);
    if (returned_at[0][0] + 1 != returned_at[4][0]) begin
      fail($sformatf("priority: lane 0 at %0d, lane 1 at %0d", returned_at[0][0], returned_at[4][0]));
    end

    // latency of a lone tap is four cycles from the transfer
    clear_times();
    @(negedge clk);
    start = cycle;
    pending[9].push_back('{bank: 4'd12, addr: 8'd200});
    settle(100);
    if (returned_at[9][0] - start != 5) begin
      fail($sformatf("lone tap returned %0d cycles after it was queued", returned_at[9][0] - start));
    end

    // merge: four channels share bank 3 word 7, one asks for word 9
    clear_times();
    @(negedge clk);
    pending[0].push_back('{bank: 4'd3, addr: 8'd7});
    pending[6].push_back('{bank: 4'd3, addr: 8'd9});
    pending[5].push_back('{bank: 4'd3, addr: 8'd7});
    pending[9].push_back('{bank: 4'd3, addr: 8'd7});
    pending[15].push_back('{bank: 4'd3, addr: 8'd7});
    settle(100);
    if (returned_at[0][0] != returned_at[5][0] || returned_at[0][0] != returned_at[9][0] ||
        returned_at[0][0] != returned_at[15][0]) begin
      fail("merge: same-address taps not returned together");
    end
    if (returned_at[6][0] != returned_at[0][0] + 1) fail("merge: other address not one cycle later");

    // waiting fill against steady taps on its banks, then forced on the fourth beat
    clear_times();
    written_count = 0;
    forced_writes = 0;
    waiting_writes = 0;
    for (int i = 0; i < 400; i++) begin
      pending[0].push_back('{bank: 4'd0, addr: 8'(i % 64)});
      pending[1].push_back('{bank: 4'd1, addr: 8'(64 + i % 64)});
    end
    repeat (20) @(negedge clk);
    for (int i = 0; i < 3; i++) fill_queue.push_back(make_beat(0, 0, 200 + i, 2));
    repeat (40) @(negedge clk);
    if (written_count != 0) fail("waiting fill written while taps held its banks");
    fill_queue.push_back(make_beat(0, 0, 203, 2));
    repeat (6) @(negedge clk);
    if (written_count != 1 || forced_writes != 1) begin
      fail($sformatf("full buffer: %0d written, %0d forced", written_count, forced_writes));
    end
    repeat (30) @(negedge clk);
    if (written_count != 1) fail("a buffer of three beats was forced");
    settle(2000);
    if (written_count != 4) fail($sformatf("%0d of 4 beats written", written_count));
    if (tap_losses_to_fill == 0) fail("no tap lost to the forced write");
    $display("forced writes %0d, waiting writes %0d", forced_writes, waiting_writes);

    // random traffic: reads below 128, fills above
    clear_times();
    gap_percent = 30;
    fill_gap_percent = 60;
    merged_grants = 0;
    forced_writes = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int i = 0; i < 600; i++) begin
        pending[c].push_back('{bank: 4'($urandom_range(15)), addr: 8'($urandom_range(i % 3 == 0 ? 7 : 127))});
      end
    end
    for (int i = 0; i < 1500; i++) begin
      fill_queue.push_back(make_beat($urandom_range(3), $urandom_range(1), 128 + $urandom_range(127), 3 + i));
    end
    settle(40000);
    $display("random traffic: %0d merged grants, %0d forced writes", merged_grants, forced_writes);
    if (merged_grants == 0 || forced_writes == 0) fail("random traffic did not reach merge and forced write");

    // reset in mid-traffic
    for (int c = 0; c < CHANNELS; c++) begin
      for (int i = 0; i < 50; i++) pending[c].push_back('{bank: 4'($urandom_range(15)), addr: 8'($urandom_range(127))});
    end
    for (int i = 0; i < 20; i++) fill_queue.push_back(make_beat($urandom_range(3), $urandom_range(1), 128 + $urandom_range(127), 9000 + i));
    repeat (25) @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    for (int c = 0; c < CHANNELS; c++) begin
      pending[c].delete();
      transferred[c].delete();
    end
    foreach (fill_sent[i]) begin
      for (int k = 0; k < 2; k++) known[fill_sent[i].bank[k]][fill_sent[i].addr] = 0;
    end
    foreach (fill_queue[i]) begin
      for (int k = 0; k < 2; k++) known[fill_queue[i].bank[k]][fill_queue[i].addr] = 0;
    end
    fill_sent.delete();
    fill_queue.delete();
    repeat (3) @(negedge clk);
    for (int c = 0; c < CHANNELS; c++) begin
      if (tap_ready[c / 4][c % 4] !== 1'b0) fail("tap_ready high in reset");
      if (tap_rvalid[c / 4][c % 4] !== 1'b0) fail("return in reset");
    end
    rst = 1'b0;
    repeat (8) @(negedge clk);
    if (active !== 1'b0) fail("active after reset with nothing queued");
    for (int c = 0; c < CHANNELS; c++) begin
      for (int i = 0; i < 100; i++) pending[c].push_back('{bank: 4'($urandom_range(15)), addr: 8'($urandom_range(127))});
    end
    settle(5000);
    $display("after reset: traffic drained");

    if (errors == 0) $display("tb_xbar: 1 passed, 0 failed");
    else $fatal(1, "tb_xbar: %0d errors", errors);
    $finish;
  end

  initial begin
    #400000;
    $fatal(1, "tb_xbar: timeout");
  end

endmodule
