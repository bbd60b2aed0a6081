`timescale 1ps/1ps

module tb;

  // minimum reset lengths (Raiatea-TNR interface, Resets)
  localparam int RST_CLK_CYCLES = 32;
  localparam int RST_RING_CYCLES = 6;
  localparam int RING_RST_RING_CYCLES = 8;

  localparam int IDLE_CYCLES = 2000;
  localparam int TAIL_CYCLES = 3000;

  // stimulus frame: 16 x 4 luma samples, passed through
  localparam int WIDTH = 16;
  localparam int HEIGHT = 4;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // clocks of the function mode, asynchronous to each other
  always begin
    #333 clk = 1'b1;
    #334 clk = 1'b0;
  end

  initial begin
    #1300;
    forever begin
      #2500 ring_clk = 1'b1;
      #2500 ring_clk = 1'b0;
    end
  end

  logic [39:0]  s_axis_pix_tdata = '0;
  logic         s_axis_pix_tvalid = 1'b0;
  logic         s_axis_pix_tready;
  logic         s_axis_pix_tlast = 1'b0;
  logic [4:0]   s_axis_pix_tuser = '0;
  logic [63:0]  s_axis_feat_tdata = '0;
  logic         s_axis_feat_tvalid = 1'b0;
  logic         s_axis_feat_tready;
  logic         s_axis_feat_tlast = 1'b0;
  logic [4:0]   s_axis_feat_tuser = '0;
  logic [39:0]  m_axis_pix_tdata;
  logic         m_axis_pix_tvalid;
  logic         m_axis_pix_tready = 1'b0;
  logic         m_axis_pix_tlast;
  logic [4:0]   m_axis_pix_tuser;
  logic         m_axi_arvalid;
  logic         m_axi_arready = 1'b0;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_rready;
  logic [127:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_first = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_first;
  logic [31:0]  ring_out_data;
  logic [15:0]  scan_out;

  tnr dut (
    .scan_en (1'b0),
    .scan_in (16'd0),
    .*
  );

  // unknown outputs, counted by name
  string  order [$];
  int     unknown [string];
  longint first_unknown [string];

  function automatic void note(string name, bit is_unknown);
    if (!unknown.exists(name)) begin
      order.push_back(name);
      unknown[name] = 0;
      first_unknown[name] = -1;
    end
    if (is_unknown) begin
      if (unknown[name] == 0) begin
        first_unknown[name] = $time;
      end
      unknown[name]++;
    end
  endfunction

  // core outputs from the first clk cycle after reset; data only while its valid is high
  bit     core_checking = 1'b0;
  longint core_cycles = 0;

  always @(negedge clk) begin
    if (core_checking) begin
      core_cycles++;
      note("s_axis_pix_tready", $isunknown(s_axis_pix_tready));
      note("s_axis_feat_tready", $isunknown(s_axis_feat_tready));
      note("m_axis_pix_tvalid", $isunknown(m_axis_pix_tvalid));
      note("m_axis_pix_tlast", $isunknown(m_axis_pix_tlast));
      note("m_axis_pix_tuser", $isunknown(m_axis_pix_tuser));
      note("m_axi_arvalid", $isunknown(m_axi_arvalid));
      note("m_axi_rready", $isunknown(m_axi_rready));
      note("scan_out", $isunknown(scan_out));
      note("m_axis_pix_tdata", m_axis_pix_tvalid === 1'b1 && $isunknown(m_axis_pix_tdata));
      note("m_axi_araddr", m_axi_arvalid === 1'b1 && $isunknown(m_axi_araddr));
      note("m_axi_arlen", m_axi_arvalid === 1'b1 && $isunknown(m_axi_arlen));
    end
  end

  bit     ring_checking = 1'b0;
  longint ring_cycles = 0;

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_cycles++;
      note("ring_out_valid", $isunknown(ring_out_valid));
      note("ring_out_first", $isunknown(ring_out_first));
      note("ring_out_data", ring_out_valid === 1'b1 && $isunknown(ring_out_data));
    end
  end

  // what the stimulus brought back
  int output_beats = 0;
  int ring_flits = 0;

  always @(posedge clk) begin
    if (m_axis_pix_tvalid === 1'b1 && m_axis_pix_tready) begin
      output_beats++;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_checking && ring_out_valid === 1'b1) begin
      ring_flits++;
    end
  end

  // stimulus
  task automatic ring_flit(bit first, logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_first = first;
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic ring_write(logic [11:0] address, logic [31:0] value);
    ring_flit(1'b1, {2'b01, 18'd0, address});
    ring_flit(1'b0, value);
  endtask

  task automatic ring_read(logic [11:0] address);
    ring_flit(1'b1, {2'b00, 18'd0, address});
    ring_flit(1'b0, 32'd0);
  endtask

  task automatic pixel_beat(logic [39:0] data, bit last, logic [4:0] user);
    @(negedge clk);
    s_axis_pix_tvalid = 1'b1;
    s_axis_pix_tdata = data;
    s_axis_pix_tlast = last;
    s_axis_pix_tuser = user;
    do @(posedge clk); while (s_axis_pix_tready !== 1'b1);
    @(negedge clk);
    s_axis_pix_tvalid = 1'b0;
    s_axis_pix_tlast = 1'b0;
    s_axis_pix_tuser = '0;
  endtask

  // luma rows of WIDTH samples, then Cb and Cr rows of half as many
  task automatic frame(logic [3:0] number);
    int beat = 0;
    for (int row = 0; row < 2 * HEIGHT; row++) begin
      int beats = row < HEIGHT ? WIDTH / 4 : WIDTH / 8;
      for (int k = 0; k < beats; k++) begin
        pixel_beat({4{10'(row * 64 + k * 4)}}, k == beats - 1, {number, beat == 0});
        beat++;
      end
    end
  endtask

  task automatic feature(logic [12:0] x, logic [12:0] y, logic [3:0] number);
    @(negedge clk);
    s_axis_feat_tvalid = 1'b1;
    s_axis_feat_tdata = {6'd63, 16'd0, 16'd0, y, x};
    s_axis_feat_tlast = 1'b1;
    s_axis_feat_tuser = {number, 1'b1};
    do @(posedge clk); while (s_axis_feat_tready !== 1'b1);
    @(negedge clk);
    s_axis_feat_tvalid = 1'b0;
    s_axis_feat_tlast = 1'b0;
    s_axis_feat_tuser = '0;
  endtask

  longint idle_core_cycles;
  longint idle_ring_cycles;

  initial begin
    fork
      begin
        fork
          repeat (RST_CLK_CYCLES) @(posedge clk);
          repeat (RST_RING_CYCLES) @(posedge ring_clk);
        join
        @(negedge clk) rst_n = 1'b1;
        @(posedge clk) core_checking = 1'b1;
      end
      begin
        repeat (RING_RST_RING_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk) ring_rst_n = 1'b1;
        @(posedge ring_clk) ring_checking = 1'b1;
      end
    join

    // idle, inputs low
    repeat (IDLE_CYCLES) @(posedge clk);
    idle_core_cycles = core_cycles;
    idle_ring_cycles = ring_cycles;

    // a register write and reads, a frame without a list, then a list and its frame
    m_axis_pix_tready = 1'b1;
    m_axi_arready = 1'b1;
    ring_write(12'h001, {3'd0, 13'(HEIGHT), 3'd0, 13'(WIDTH)});
    ring_read(12'h021);
    ring_read(12'h020);
    frame(4'd0);
    feature(13'(WIDTH / 2), 13'(HEIGHT / 2), 4'd1);
    frame(4'd1);
    repeat (TAIL_CYCLES) @(posedge clk);
    ring_read(12'h020);
    repeat (20) @(posedge ring_clk);

    report();
    $finish;
  end

  function automatic void report();
    int failed = 0;
    string failing = "";
    int frame_beats = HEIGHT * WIDTH / 4 + HEIGHT * WIDTH / 8;
    $display("xcheck: %0d clk and %0d ring_clk cycles checked, %0d and %0d of them idle after reset",
             core_cycles, ring_cycles, idle_core_cycles, idle_ring_cycles);
    $display("xcheck: %0d output beats of %0d, %0d ring flits of 8", output_beats, 2 * frame_beats, ring_flits);
    if (output_beats != 2 * frame_beats || ring_flits != 8) begin
      $error("the stimulus did not complete");
    end
    foreach (order[k]) begin
      string name = order[k];
      if (unknown[name] == 0) begin
        $display("  %s known", name);
      end else begin
        $display("  %s unknown in %0d cycles, first at %0t ps  FAIL", name, unknown[name], first_unknown[name]);
        failed++;
        failing = {failing, " ", name};
      end
    end
    $display("xcheck: %0d passed, %0d failed", order.size() - failed, failed);
    if (failed > 0) begin
      $error("unknown outputs after reset:%s", failing);
    end
  endfunction

endmodule
