module tb_xform_buf (
  output logic finished,
  output int   errors
);

  localparam int CLIENTS = 6;
  localparam int LATENCY_LIMIT = 40;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #1 clk = ~clk;

  int cycle = 0;
  int corrupt = 0;
  always @(posedge clk) cycle <= cycle + 1;

  logic         wr_valid = 1'b0;
  logic         wr_slot = 1'b0;
  logic [6:0]   wr_row = '0;
  logic [1:0]   wr_bank = '0;
  logic [255:0] wr_data = '0;
  logic         req_valid [CLIENTS];
  logic         req_ready [CLIENTS];
  logic         req_slot [CLIENTS];
  logic [8:0]   req_cell [CLIENTS];
  logic         rsp_valid [CLIENTS];
  logic [255:0] rsp_data [CLIENTS];

  tnr_xform_buf #(.CLIENTS(CLIENTS)) u_dut (
    .clk       (clk),
    .rst       (rst),
    .wr_valid  (wr_valid),
    .wr_slot   (wr_slot),
    .wr_row    (wr_row),
    .wr_bank   (wr_bank),
    .wr_data   (wr_data),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .req_slot  (req_slot),
    .req_cell  (req_cell),
    .rsp_valid (rsp_valid),
    .rsp_data  (rsp_data)
  );

  logic [255:0] shadow [2][384];
  logic         readable [2];
  int           requests = 0;
  int           merged = 0;
  int           worst = 0;
  logic         stop_clients = 1'b0;
  logic         corrupted = 1'b0;

  task automatic fail(string what);
    errors++;
    if (errors < 20) $display("ERROR %0t: %s", $time, what);
  endtask

  function automatic logic [255:0] random_word();
    logic [255:0] w;
    for (int k = 0; k < 8; k++) w[32*k +: 32] = $urandom;
    return w;
  endfunction

  // writes of a whole half, at most every other cycle
  task automatic write_half(logic slot);
    for (int c = 0; c < 384; c++) begin
      logic [255:0] w;
      w = random_word();
      wr_valid = 1'b1;
      wr_slot = slot;
      wr_row = 7'(c / 3);
      wr_bank = 2'(c % 3);
      wr_data = w;
      shadow[slot][c] = w;
      @(negedge clk);
      wr_valid = 1'b0;
      repeat (1 + ($urandom % 3)) @(negedge clk);
    end
    repeat (4) @(negedge clk);
  endtask

  // one client, exactly one response a request
  task automatic client(int id);
    forever begin
      logic         slot;
      logic [8:0]   c;
      int           accepted_at;
      logic [255:0] expect_word;
      while (stop_clients || !readable[0] && !readable[1] || ($urandom % 3 == 0)) @(negedge clk);
      slot = readable[0] && readable[1] ? 1'($urandom % 2) : (readable[1] ? 1'b1 : 1'b0);
      c = ($urandom % 2 == 0) ? 9'($urandom % 4) : 9'($urandom % 384);
      req_valid[id] = 1'b1;
      req_slot[id] = slot;
      req_cell[id] = c;
      while (!req_ready[id]) begin
        if (rsp_valid[id]) fail($sformatf("client %0d response without request", id));
        @(negedge clk);
      end
      accepted_at = cycle;
      expect_word = shadow[slot][c];
      if (corrupt == 1 && id == 2 && requests >= 100 && !corrupted) begin
        expect_word[7] = ~expect_word[7];
        corrupted = 1'b1;
      end
      requests++;
      @(negedge clk);
      req_valid[id] = 1'b0;
      while (!rsp_valid[id]) begin
        if (cycle - accepted_at > LATENCY_LIMIT) begin
          fail($sformatf("client %0d waits %0d cycles for cell %0d", id, cycle - accepted_at, c));
          break;
        end
        @(negedge clk);
      end
      if (cycle - accepted_at > worst) worst = cycle - accepted_at;
      if (rsp_data[id] !== expect_word) begin
        fail($sformatf("client %0d slot %0d cell %0d: %h, expected %h", id, slot, c, rsp_data[id], expect_word));
      end
      @(negedge clk);
      if (rsp_valid[id]) fail($sformatf("client %0d second response", id));
    end
  endtask

  always @(negedge clk) begin
    if (!rst) begin
      for (int m = 0; m < 6; m++) begin
        if ($countones(u_dut.grant_mask[m]) > 1) merged++;
      end
    end
    if (rst) begin
      for (int k = 0; k < CLIENTS; k++) begin
        if (req_ready[k] || rsp_valid[k]) fail("ready or response during reset");
      end
    end
  end

  initial begin
    int seed;
    errors = 0;
    finished = 1'b0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("corrupt_xform=%d", corrupt)) corrupt = 0;
    readable[0] = 1'b0;
    readable[1] = 1'b0;
    for (int k = 0; k < CLIENTS; k++) begin
      req_valid[k] = 1'b0;
      req_slot[k] = 1'b0;
      req_cell[k] = '0;
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;
    for (int k = 0; k < CLIENTS; k++) begin
      fork
        automatic int id = k;
        client(id);
      join_none
    end

    write_half(1'b1);
    readable[1] = 1'b1;
    write_half(1'b0);
    readable[0] = 1'b1;
    repeat (3000) @(negedge clk);
    readable[0] = 1'b0;
    repeat (60) @(negedge clk);
    write_half(1'b0);
    readable[0] = 1'b1;
    repeat (2000) @(negedge clk);
    stop_clients = 1'b1;
    repeat (60) @(negedge clk);

    $display("%0d requests, %0d merged grants, worst latency %0d cycles", requests, merged, worst);
    if (merged == 0) fail("no merged grant");
    if (requests < 1000) fail("too few requests");
    finished = 1'b1;
  end

endmodule
