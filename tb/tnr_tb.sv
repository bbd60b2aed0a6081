module tnr_tb;

  import tnr_pkg::*;
  import tnr_model_pkg::*;
  import tnr_tb_pkg::*;

  // clocks and resets
  real    period_ns;
  int     clk_high_ps;
  int     clk_low_ps;
  logic   clk;
  logic   ring_clk;
  logic   rst_n;
  logic   ring_rst_n;
  longint cycle;
  longint ring_cycle;
  string  test;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.6667;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    void'($value$plusargs("lanes=%d", lanes));
    clk_high_ps = $rtoi(period_ns * 500.0);
    clk_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - clk_high_ps;
    cycle = 0;
    ring_cycle = 0;

    // the resets run starts uninitialised, with both resets released
    rst_n = test == "resets" ? 1'b1 : 1'b0;
    ring_rst_n = test == "resets" ? 1'b1 : 1'b0;
  end

  // verilator lint_off ZERODLY
  initial begin
    clk = 1'b0;
    #(100ps);
    forever begin
      clk = 1'b1;
      #(clk_high_ps * 1ps);
      clk = 1'b0;
      #(clk_low_ps * 1ps);
    end
  end
  // verilator lint_on ZERODLY

  // ring clock at 200 MHz
  initial begin
    ring_clk = 1'b0;
    #(1300ps);
    forever begin
      ring_clk = 1'b1;
      #(2500ps);
      ring_clk = 1'b0;
      #(2500ps);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // design
  logic [39:0]  s_axis_pix_tdata;
  logic         s_axis_pix_tvalid;
  logic         s_axis_pix_tready;
  logic         s_axis_pix_tlast;
  logic [4:0]   s_axis_pix_tuser;
  logic [63:0]  s_axis_feat_tdata;
  logic         s_axis_feat_tvalid;
  logic         s_axis_feat_tready;
  logic         s_axis_feat_tlast;
  logic [4:0]   s_axis_feat_tuser;
  logic [39:0]  m_axis_pix_tdata;
  logic         m_axis_pix_tvalid;
  logic         m_axis_pix_tready;
  logic         m_axis_pix_tlast;
  logic [4:0]   m_axis_pix_tuser;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         ring_in_valid;
  logic         ring_in_first;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_first;
  logic [31:0]  ring_out_data;
  logic [15:0]  scan_out;
  logic         core_armed;
  logic         ring_armed;

  tnr dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .s_axis_pix_tdata   (s_axis_pix_tdata),
    .s_axis_pix_tvalid  (s_axis_pix_tvalid),
    .s_axis_pix_tready  (s_axis_pix_tready),
    .s_axis_pix_tlast   (s_axis_pix_tlast),
    .s_axis_pix_tuser   (s_axis_pix_tuser),
    .s_axis_feat_tdata  (s_axis_feat_tdata),
    .s_axis_feat_tvalid (s_axis_feat_tvalid),
    .s_axis_feat_tready (s_axis_feat_tready),
    .s_axis_feat_tlast  (s_axis_feat_tlast),
    .s_axis_feat_tuser  (s_axis_feat_tuser),
    .m_axis_pix_tdata   (m_axis_pix_tdata),
    .m_axis_pix_tvalid  (m_axis_pix_tvalid),
    .m_axis_pix_tready  (m_axis_pix_tready),
    .m_axis_pix_tlast   (m_axis_pix_tlast),
    .m_axis_pix_tuser   (m_axis_pix_tuser),
    .m_axi_arvalid      (m_axi_arvalid),
    .m_axi_arready      (m_axi_arready),
    .m_axi_araddr       (m_axi_araddr),
    .m_axi_arlen        (m_axi_arlen),
    .m_axi_rvalid       (m_axi_rvalid),
    .m_axi_rready       (m_axi_rready),
    .m_axi_rdata        (m_axi_rdata),
    .m_axi_rresp        (m_axi_rresp),
    .m_axi_rlast        (m_axi_rlast),
    .ring_in_valid      (ring_in_valid),
    .ring_in_first      (ring_in_first),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_first     (ring_out_first),
    .ring_out_data      (ring_out_data),
    .scan_en            (1'b0),
    .scan_in            (16'd0),
    .scan_out           (scan_out)
  );

  // bench components
  tnr_tb_stream_source #(.WIDTH(40)) u_pix (
    .clk    (clk),
    .tdata  (s_axis_pix_tdata),
    .tvalid (s_axis_pix_tvalid),
    .tready (s_axis_pix_tready),
    .tlast  (s_axis_pix_tlast),
    .tuser  (s_axis_pix_tuser)
  );

  tnr_tb_stream_source #(.WIDTH(64)) u_feat (
    .clk    (clk),
    .tdata  (s_axis_feat_tdata),
    .tvalid (s_axis_feat_tvalid),
    .tready (s_axis_feat_tready),
    .tlast  (s_axis_feat_tlast),
    .tuser  (s_axis_feat_tuser)
  );

  tnr_tb_stream_sink u_sink (
    .clk    (clk),
    .rst_n  (rst_n),
    .armed  (core_armed),
    .tdata  (m_axis_pix_tdata),
    .tvalid (m_axis_pix_tvalid),
    .tready (m_axis_pix_tready),
    .tlast  (m_axis_pix_tlast),
    .tuser  (m_axis_pix_tuser)
  );

  tnr_tb_axi_memory u_memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .armed   (core_armed),
    .cycle   (cycle),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast)
  );

  tnr_tb_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data)
  );

  tnr_tb_scoreboard u_scoreboard (
    .clk         (clk),
    .rst_n       (rst_n),
    .armed       (core_armed),
    .cycle       (cycle),
    .pix_tdata   (s_axis_pix_tdata),
    .pix_tvalid  (s_axis_pix_tvalid),
    .pix_tready  (s_axis_pix_tready),
    .pix_tlast   (s_axis_pix_tlast),
    .pix_tuser   (s_axis_pix_tuser),
    .feat_tdata  (s_axis_feat_tdata),
    .feat_tvalid (s_axis_feat_tvalid),
    .feat_tready (s_axis_feat_tready),
    .feat_tlast  (s_axis_feat_tlast),
    .feat_tuser  (s_axis_feat_tuser),
    .out_tdata   (m_axis_pix_tdata),
    .out_tvalid  (m_axis_pix_tvalid),
    .out_tready  (m_axis_pix_tready),
    .out_tlast   (m_axis_pix_tlast),
    .out_tuser   (m_axis_pix_tuser)
  );

  tnr_tb_port_checker u_ports (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .pix_tready     (s_axis_pix_tready),
    .feat_tready    (s_axis_feat_tready),
    .out_tvalid     (m_axis_pix_tvalid),
    .out_tdata      (m_axis_pix_tdata),
    .out_tlast      (m_axis_pix_tlast),
    .out_tuser      (m_axis_pix_tuser),
    .arvalid        (m_axi_arvalid),
    .araddr         (m_axi_araddr),
    .arlen          (m_axi_arlen),
    .rready         (m_axi_rready),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .core_armed     (core_armed),
    .ring_armed     (ring_armed)
  );

  // frame numbers and regions
  bit [3:0] number;
  int       last_store;

  // runs split over processes hand their state on here
  frame_record frames [10];
  list_record  lists [10];
  bit [31:0]   handover;
  int          phase;

  initial begin
    number = 4'd1;
    last_store = 1;
    handover = 32'd0;
    phase = 0;
  end

  // resets at exactly their minimum lengths
  longint core_reset_cycle;
  longint core_reset_ring_cycle;

  task automatic core_reset_assert();
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_cycle = cycle;
    core_reset_ring_cycle = ring_cycle;
  endtask

  task automatic core_reset_release();
    while (cycle - core_reset_cycle < 32 || ring_cycle - core_reset_ring_cycle < 6) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
  endtask

  task automatic core_reset();
    core_reset_assert();
    core_reset_release();
  endtask

  task automatic ring_reset();
    longint ring_start;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_start = ring_cycle;
    while (ring_cycle - ring_start < 8) begin
      @(negedge ring_clk);
    end
    ring_rst_n = 1'b1;
  endtask

  task automatic start_clean();
    repeat (64) @(negedge clk);
    while (ring_cycle < 12) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (16) @(negedge clk);
  endtask

  // both resets, frame numbers and regions as at the start of a run, for cases that a run
  // takes on after its own
  task automatic restart();
    ring_reset();
    core_reset();
    number = 4'd1;
    last_store = 1;
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // configuration over the ring
  function automatic config_t list_config(int width, int height);
    return region_config(width, height, last_store);
  endfunction

  task automatic configure(config_t c, bit hold = 1'b0);
    u_ring.configure(c, hold);
  endtask

  task automatic read_status(output status_t status);
    bit [31:0] value;
    bit error;
    u_ring.read(REG_STATUS, value, error);
    if (error) begin
      fail("ring: STATUS read answered with an error");
    end
    status.busy = value[0];
    status.axi_error = value[1];
    status.feature_overflow = value[2];
    status.dropped = value[15:8];
    status.frame_count = value[27:16];
    if (value[31:28] != 4'd0 || value[7:3] != 5'd0) begin
      fail($sformatf("ring: STATUS %h has unused bits set", value));
    end
  endtask

  // the status crossing takes up to 7 ring cycles
  task automatic expect_status(int busy, int axi_error, int overflow, int dropped, int frame_count);
    status_t status;
    u_ring.idle_cycles(12);
    read_status(status);
    if ((busy >= 0 && status.busy != busy[0]) || (axi_error >= 0 && status.axi_error != axi_error[0]) ||
        (overflow >= 0 && status.feature_overflow != overflow[0]) ||
        (dropped >= 0 && int'(status.dropped) != dropped) ||
        (frame_count >= 0 && int'(status.frame_count) != frame_count)) begin
      fail($sformatf("ring: STATUS busy %b axi_error %b overflow %b dropped %0d frames %0d, expected %0d %0d %0d %0d %0d",
                     status.busy, status.axi_error, status.feature_overflow, status.dropped,
                     status.frame_count, busy, axi_error, overflow, dropped, frame_count));
    end
  endtask

  // streams
  function automatic list_record send_list(bit [3:0] list_number, feature_list_t features);
    list_record list = new();
    list.number = list_number;
    list.features = features;
    list.copy = image_config(u_ring.regs);
    u_scoreboard.push_list(list);
    list_stream(features, list_number, u_feat.beats);
    return list;
  endfunction

  function automatic frame_record make_frame(string name, bit [3:0] frame_number, int width,
                                             int height, int seed, int store);
    frame_record frame = new();
    frame.name = name;
    frame.number = frame_number;
    frame.geometry = region_config(width, height, store);
    frame.current = picture(frame.geometry, seed);
    return frame;
  endfunction

  function automatic void queue_frame(frame_record frame, bit record = 1'b1);
    if (record) begin
      u_scoreboard.push_frame(frame);
    end
    frame_stream(frame, u_pix.beats);
  endfunction

  // frames alternate between regions 0 and 1
  function automatic frame_record send_frame(string name, bit [3:0] frame_number, int width,
                                             int height, int seed, int expect_warp = -1);
    frame_record frame;
    last_store = 1 - last_store;
    frame = make_frame(name, frame_number, width, height, seed, last_store);
    frame.expect_warp = expect_warp;
    queue_frame(frame);
    return frame;
  endfunction

  task automatic wait_started(list_record list, int limit = 50000);
    longint start = cycle;
    while (!list.started && cycle - start < longint'(limit)) begin
      @(posedge clk);
    end
    if (!list.started) begin
      fail($sformatf("list %0d was not accepted within %0d cycles", list.number, limit));
    end
  endtask

  // the copy is taken about 36 cycles after the list start
  task automatic wait_copy(list_record list);
    wait_started(list);
    u_ring.idle_cycles(60);
  endtask

  task automatic wait_frame(frame_record frame, int cycles_at_two_lanes);
    longint start = cycle;
    longint limit = allowance(cycles_at_two_lanes);
    while (!frame.finished && cycle - start < limit) begin
      @(posedge clk);
    end
    if (!frame.finished) begin
      fail($sformatf("frame %0d (%s) not complete after %0d cycles: %0d beats in, output %s",
                     frame.number, frame.name, limit, frame.in_cycles.size(),
                     frame.output_started ? "started" : "not started"));
    end
  endtask

  task automatic wait_output_started(frame_record frame, int cycles_at_two_lanes);
    longint start = cycle;
    longint limit = allowance(cycles_at_two_lanes);
    while (!frame.output_started && cycle - start < limit) begin
      @(posedge clk);
    end
    if (!frame.output_started) begin
      fail($sformatf("frame %0d (%s) produced no output in %0d cycles", frame.number, frame.name, limit));
    end
  endtask

  // walker started and quiet
  task automatic wait_prefetch(int limit = 40000);
    longint start = cycle;
    longint bursts = u_memory.burst_count;
    while (u_memory.burst_count == bursts && cycle - start < longint'(limit)) begin
      @(posedge clk);
    end
    if (u_memory.burst_count == bursts) begin
      fail($sformatf("the walker issued no read within %0d cycles", limit));
    end
    while (cycle - u_memory.last_request_cycle < 300) begin
      @(posedge clk);
    end
  endtask

  function automatic real lane_rate(frame_record frame);
    return real'(frame.samples()) / real'(lanes) /
           real'(frame.last_out_cycle - frame.in_cycles[0]);
  endfunction

  function automatic void check_warp_stats(frame_record frame, int min_passed, int min_flagged);
    if (frame.stats.passed < min_passed || frame.stats.flagged < min_flagged) begin
      fail($sformatf("bench: frame %0d (%s) has %0d passed and %0d flagged samples, the case needs %0d and %0d",
                     frame.number, frame.name, frame.stats.passed, frame.stats.flagged, min_passed,
                     min_flagged));
    end
  endfunction

  // history frame
  task automatic history(int width, int height, output frame_record frame, output list_record list);
    config_t c = list_config(width, height);
    c.sweeps = 5'd1;
    configure(c);
    list = send_list(number, empty_list());
    frame = send_frame("history", number, width, height, 1, 0);
    number++;
  endtask

  // warped frame after the last copy
  task automatic warped(string name, config_t c, feature_list_t features, int seed,
                        list_record previous_list, output frame_record frame,
                        output list_record list);
    wait_copy(previous_list);
    configure(c);
    list = send_list(number, features);
    frame = send_frame(name, number, int'(c.width), int'(c.height), seed, 1);
    number++;
  endtask

  // runs

  task automatic test_workload();
    frame_record first;
    frame_record measured;
    list_record first_list;
    list_record list;
    config_t c;
    real rate;
    real idle_start;
    longint bursts;
    longint beats;
    status_t status;

    start_clean();
    history(1024, 32, first, first_list);
    c = list_config(1024, 32);
    warped("rotated", c, rotated(c, 2.0), 2, first_list, measured, list);
    wait_frame(measured, 200000);

    rate = lane_rate(measured);
    $display("FIGURE samples_per_lane_cycle %0.4f", rate);
    $display("FIGURE cycles %0d", measured.last_out_cycle - measured.in_cycles[0]);
    $display("FIGURE busy_start_ns %0.1f", measured.first_in_ns);
    $display("FIGURE busy_end_ns %0.1f", measured.last_out_ns);
    $display("workload: %0d bursts, %0d outstanding at most", u_memory.burst_count,
             u_memory.most_outstanding);
    if (rate < 0.5) begin
      fail($sformatf("workload: %0.4f samples per lane cycle, at least 0.5 is required", rate));
    end

    // idle window
    cycles(64);
    idle_start = $realtime;
    bursts = u_memory.burst_count;
    beats = u_sink.transfers;
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    while ($realtime < idle_start + 2100.0) begin
      @(posedge clk);
    end
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (u_memory.burst_count != bursts || u_sink.transfers != beats) begin
      fail("workload: traffic during the idle window");
    end
    read_status(status);
    if (status.busy || int'(status.frame_count) != 2 || status.axi_error) begin
      fail($sformatf("workload: STATUS busy %b frames %0d axi_error %b after the frames, expected 0 2 0",
                     status.busy, status.frame_count, status.axi_error));
    end
  endtask

  task automatic test_latency();
    frame_record first;
    frame_record measured;
    list_record first_list;
    list_record list;
    config_t c;

    start_clean();
    history(512, 32, first, first_list);
    wait_frame(first, 60000);
    c = list_config(512, 32);
    wait_copy(first_list);
    configure(c);
    list = send_list(number, shifted(c, 8, 8));
    wait_prefetch();
    measured = make_frame("shifted", number, 512, 32, 2, 1 - last_store);
    last_store = 1 - last_store;
    measured.expect_warp = 1;
    measured.check_latency = 1'b1;

    // a third of a sample per lane and cycle keeps the input FIFO empty
    u_pix.gap = beat_gap(3);
    queue_frame(measured);
    number++;
    wait_frame(measured, 60000);
    $display("latency: %0d cycles at the frame start, then up to %0d over %0d beats (%0d over %0d)",
             measured.start_latency, measured.max_latency, measured.beats(), measured.late_beats,
             LATENCY_BOUND);
  endtask

  // groups with a bank conflict
  function automatic int conflict_groups(frame_record frame);
    config_t c = frame.list.copy;
    int count = 0;
    for (int plane = 0; plane < PLANES; plane++) begin
      int wp = plane_width(c, plane);
      int hp = plane_height(c, plane);
      for (int y = 0; y < hp; y++) begin
        for (int start = 0; start < wp; start += lanes) begin
          int address [16];
          bit clash = 1'b0;
          foreach (address[b]) begin
            address[b] = -1;
          end
          for (int s = start; s < start + lanes && s < wp; s++) begin
            footprint_t f = footprint(sample_position(c, frame.transforms, plane, s, y), wp, hp);
            bit [3:0] used = tap_channels(f);
            for (int channel = 0; channel < 4; channel++) begin
              if (used[channel]) begin
                tap_t t = tap_word(f, channel);
                int bank = int'(tap_bank(t.wx, t.y));
                int word = int'(tap_address(t.wx));
                if (address[bank] >= 0 && address[bank] != word) begin
                  clash = 1'b1;
                end
                address[bank] = word;
              end
            end
          end
          count += int'(clash);
        end
      end
    end
    return count;
  endfunction

  task automatic test_conflicts();
    frame_record first;
    frame_record measured;
    frame_record zoom_frame;
    list_record first_list;
    list_record list;
    list_record zoom_list;
    config_t c;

    start_clean();
    history(512, 32, first, first_list);
    c = list_config(512, 32);
    c.rigidity = 16'd16;
    warped("zigzag", c, read_features("tests/cases/zigzag_512x32.txt"), 2, first_list, measured, list);
    wait_frame(measured, 200000);
    begin
      int clashes = conflict_groups(measured);
      int groups = frame_groups(measured.list.copy, lanes);
      $display("conflicts: %0d of %0d groups ask one bank for two addresses, %0.4f samples per lane cycle",
               clashes, groups, lane_rate(measured));
      // the four taps of one sample never share a bank, so one lane meets only fill writes
      if (lanes > 1 && clashes < groups / 4) begin
        fail($sformatf("bench: the conflict case gives only %0d clashing groups of %0d", clashes, groups));
      end
    end

    // zoomed out four times, so a tap that loses its bank to a forced fill write often
    // needs a word other than the one its bank read last
    c = list_config(512, 32);
    warped("zoomed", c, zoomed(c, 400), 3, list, zoom_frame, zoom_list);
    wait_frame(zoom_frame, 200000);
  endtask

  task automatic test_misses();
    frame_record first;
    frame_record measured;
    list_record first_list;
    list_record list;
    config_t c;

    start_clean();
    u_memory.latency = 100;
    u_memory.latency_spread = 200;
    u_memory.max_outstanding = 8;
    u_memory.ready_percent = 70;
    u_sink.ready_percent = 85;
    u_pix.idle_percent = 10;
    error_every = 7;
    expect_status(0, 0, 0, 0, 0);

    history(512, 32, first, first_list);
    c = list_config(512, 32);
    warped("rotated", c, rotated(c, 3.0), 2, first_list, measured, list);
    wait_frame(measured, 300000);
    $display("misses: %0d bursts, %0d error beats, %0.4f samples per lane cycle", u_memory.burst_count,
             u_memory.error_beats, lane_rate(measured));
    if (u_memory.error_beats == 0) begin
      fail("misses: no error response was given");
    end
    expect_status(0, 1, 0, 0, 2);
  endtask

  task automatic test_extreme();
    frame_record first;
    frame_record folded;
    frame_record sheared;
    frame_record tall;
    list_record first_list;
    list_record folded_list;
    list_record sheared_list;
    config_t c;
    feature_list_t features;

    start_clean();
    history(512, 32, first, first_list);

    // folded cells on the left half of the mesh, still ones on the right
    c = list_config(512, 32);
    features = extreme_features(c);
    foreach (features[k]) begin
      if (k % MESH_X >= 12) begin
        features[k] = make_feature(int'(features[k].x), int'(features[k].y), 0, 0, 63);
      end
    end
    warped("folded", c, features, 2, first_list, folded, folded_list);
    c = list_config(512, 32);
    c.rigidity = 16'd16;
    warped("sheared", c, read_features("tests/cases/shear_512x32.txt"), 3, folded_list, sheared,
           sheared_list);
    wait_frame(sheared, 200000);
    check_warp_stats(folded, 1, 1);
    if (folded.stats.flagged >= folded.samples()) begin
      fail("bench: every cell of the folded mesh is flagged, so no sample is warped");
    end

    // the footprints of a one-sample part span at most three rows, so only groups of two and more pass
    if (lanes > 1) begin
      check_warp_stats(sheared, sheared.stats.flagged + 1, 0);
    end

    // 448 rows, so that a small error in the walker's row step adds up over the frame
    core_reset();
    tall_frame(448, tall);
  endtask

  task automatic test_altbase();
    frame_record frames [6];
    list_record lists [6];
    frame_record short_frame;
    list_record short_list;
    config_t c;
    feature_list_t features;

    start_clean();
    history(512, 32, frames[0], lists[0]);

    // bases change while ENABLE is set
    for (int k = 1; k < 6; k++) begin
      c = list_config(512, 32);
      if (k > 1) begin
        wait_output_started(frames[k - 1], 60000);
      end

      // the last two read 28 rows down, so both start on the bottom lines
      features = k < 4 ? rotated(c, k % 2 == 0 ? -1.5 : 1.5) : shifted(c, 0, 28 * 16);
      warped($sformatf("%s %0d", k < 4 ? "base" : "down 28", last_store), c, features, k + 1,
             lists[k - 1], frames[k], lists[k]);
    end

    // a list that ends before its copy is taken, with the mesh idle, must still use its own copy
    wait_output_started(frames[5], 60000);
    c = list_config(512, 32);
    c.rigidity = 16'd60000;
    warped("short list", c, shifted(c, 48, 32, 4, 2), 7, lists[5], short_frame, short_list);
    wait_frame(short_frame, 200000);
    $display("altbase: %0d bursts at base %h, %0d at base %h", u_memory.region_bursts[0],
             REGION_BASE[0], u_memory.region_bursts[1], REGION_BASE[1]);
    if (u_memory.region_bursts[0] == 0 || u_memory.region_bursts[1] == 0) begin
      fail("altbase: the frames did not read from both bases");
    end
  endtask

  // warped samples of the second parts whose index is walk_index, and those the blend changes
  function automatic void check_split_parts(frame_record frame, int walk_index);
    config_t c = frame.list.copy;
    bit pass [];
    int warped_samples = 0;
    int changed = 0;

    // a group of one sample has no second part
    if (lanes < 2) begin
      $display("dense: one lane, so no group of the %0d x %0d frame splits", c.width, c.height);
      return;
    end
    walk_pass_bits(c, frame.transforms, lanes, pass);
    for (int plane = 0; plane < PLANES; plane++) begin
      for (int y = 0; y < plane_height(c, plane); y++) begin
        for (int s = 0; s < plane_width(c, plane); s++) begin
          int part = sample_part(c, lanes, plane, y, s);
          int index = plane_offset(c, plane) + y * plane_width(c, plane) + s;
          if (part % PASS_DEPTH == walk_index && !pass[part]) begin
            warped_samples++;
            changed += int'(frame.expected[index] != frame.current[index]);
          end
        end
      end
    end
    $display("dense: %0d x %0d frame, luma row 3 sample 87 in part %0d, %0d samples warped in parts %0d mod %0d, %0d of them changed by the blend",
             c.width, c.height, sample_part(c, lanes, 0, 3, 87), warped_samples, walk_index,
             PASS_DEPTH, changed);
    if (changed == 0) begin
      fail($sformatf("bench: no sample of a warped part %0d mod %0d differs from the current frame",
                     walk_index, PASS_DEPTH));
    end
  endfunction

  task automatic test_dense();
    frame_record first;
    frame_record dense;
    frame_record long_frame;
    list_record first_list;
    list_record dense_list;
    list_record long_list;
    list_record saturated;
    frame_record split_history;
    frame_record split;
    list_record split_history_list;
    list_record split_list;
    feature_list_t features;
    config_t c;

    start_clean();
    history(512, 32, first, first_list);
    c = list_config(512, 32);
    warped("dense", c, dense_features(c, 12, 8), 2, first_list, dense, dense_list);
    wait_frame(dense, 200000);
    expect_status(-1, 0, 0, 0, 2);

    // list of 513 features
    c = list_config(512, 32);
    features = shifted(c, 40, -24, 27, 19);
    warped("long list", c, features, 3, dense_list, long_frame, long_list);
    while (!long_list.complete) begin
      @(posedge clk);
    end
    expect_status(-1, 0, 1, 1, -1);
    wait_frame(long_frame, 200000);

    // list of 800 features
    c = list_config(512, 32);
    wait_copy(long_list);
    configure(c);
    saturated = send_list(number, shifted(c, 4, 4, 40, 20));
    while (!saturated.complete) begin
      @(posedge clk);
    end
    expect_status(-1, 0, 1, 255, 3);

    // core reset clears the status
    core_reset();
    expect_status(0, 0, 0, 0, 0);

    // cell edges split groups at width 520
    history(520, 32, split_history, split_history_list);
    c = list_config(520, 32);
    warped("split", c, shifted(c, 24, 8), 4, split_history_list, split, split_list);
    wait_frame(split, 200000);
    check_split_parts(split, 111);

    // sign-off takes twelve runs at most, so the static scene and the DROPPED cases follow here
    core_reset();
    static_frames();
    phase = 1;
  endtask

  // identity mesh on a static scene: every sample must blend with its co-located previous
  // sample; +static_dx=N moves the mesh by N/16 sample, which the check must report
  int static_dx = 0;

  initial begin
    void'($value$plusargs("static_dx=%d", static_dx));
  end

  function automatic void check_static(frame_record frame);
    config_t c = frame.list.copy;
    int samples = 0;
    int moved = 0;
    int differ = 0;
    int changed = 0;
    for (int plane = 0; plane < PLANES; plane++) begin
      int wp = plane_width(c, plane);
      int hp = plane_height(c, plane);
      for (int y = 0; y < hp; y++) begin
        for (int x = 0; x < wp; x++) begin
          int index = plane_offset(c, plane) + y * wp + x;
          position_t p = sample_position(c, frame.transforms, plane, x, y);
          footprint_t f = footprint(p, wp, hp);
          moved += int'(p.x != 32 * x || p.y != 32 * y || f.xa != x || f.ya != y || f.fx != 0 ||
                        f.fy != 0);
          differ += int'(frame.seen_previous[index] != frame.current[index]);
          changed += int'(frame.received[index] != frame.current[index]);
          samples++;
        end
      end
    end
    $display("static: %0d x %0d frame %0d, %0d samples, %0d not blended with their co-located previous sample, %0d previous samples differ, %0d outputs differ from the input, %0d passed",
             c.width, c.height, frame.number, samples, moved, differ, changed, frame.stats.passed);
    if (moved != 0 || differ != 0 || changed != 0 || frame.mismatches != 0 ||
        frame.stats.passed != 0 || frame.stats.flagged != 0 || samples != frame.samples()) begin
      fail($sformatf("static: frame %0d (%s) is not its own previous frame blended in place",
                     frame.number, frame.name));
    end
  endfunction

  task automatic static_frames();
    frame_record first;
    frame_record still;
    frame_record narrow;
    list_record first_list;
    list_record still_list;
    list_record narrow_list;
    config_t c;
    frame_t previous;

    // 1000 is not a multiple of 24; its previous frame waits in region 2
    c = region_config(1000, 32, 2);
    pattern_frame(c, 9, previous);
    image_frame(c, previous, memory);

    // the history picture again, under features that do not move
    history(1024, 32, first, first_list);
    c = list_config(1024, 32);
    warped("static", c, shifted(c, static_dx, 0), 1, first_list, still, still_list);

    // no features at all
    wait_copy(still_list);
    c = region_config(1000, 32, 2);
    configure(c);
    narrow_list = send_list(number, empty_list());
    last_store = 1 - last_store;
    narrow = make_frame("static 1000", number, 1000, 32, 9, last_store);
    narrow.expect_warp = 1;
    narrow.own_previous = 1'b1;
    narrow.previous = previous;
    queue_frame(narrow);
    number++;
    wait_frame(still, 200000);
    wait_frame(narrow, 200000);
    check_static(still);
    check_static(narrow);
  endtask

  task automatic test_static();
    start_clean();
    static_frames();
  endtask

  task automatic test_b2b();
    frame_record frames [3];
    list_record lists [3];
    config_t c;
    feature_list_t features;
    longint limit;

    // half a sample per lane and cycle, two samples a cycle at four lanes
    start_clean();
    u_pix.gap = beat_gap(2);
    history(512, 32, frames[0], lists[0]);
    for (int k = 1; k < 3; k++) begin
      c = list_config(512, 32);
      c.sweeps = 5'd16;
      features = rotated(c, k == 1 ? 1.0 : -1.0, 32, 16);
      if (k > 1) begin
        wait_output_started(frames[k - 1], 60000);
      end
      warped($sformatf("b2b %0d", k), c, features, k + 1, lists[k - 1], frames[k], lists[k]);
    end
    wait_frame(frames[2], 200000);

    // only the walker restart may stall the input
    limit = 256;
    for (int k = 1; k < 3; k++) begin
      $display("b2b: frame %0d stalled the input for %0d cycles (Y %0d, Cb %0d, Cr %0d), first output %0d cycles after its first beat",
               frames[k].number, frames[k].stall_cycles, frames[k].plane_stalls[0],
               frames[k].plane_stalls[1], frames[k].plane_stalls[2],
               frames[k].first_out_cycle - frames[k].in_cycles[0]);
      $display("FIGURE b2b_stall_cycles_%0d %0d", k, frames[k].stall_cycles);
    end
    for (int k = 1; k < 3; k++) begin
      if (frames[k].first_out_cycle - frames[k].in_cycles[0] > longint'(limit)) begin
        fail($sformatf("b2b: frame %0d waited %0d cycles at its first beat, so its list was late",
                       frames[k].number, frames[k].first_out_cycle - frames[k].in_cycles[0]));
      end
      if (frames[k].stall_cycles > limit) begin
        fail($sformatf("b2b: frame %0d stalled the input for %0d cycles, more than %0d",
                       frames[k].number, frames[k].stall_cycles, limit));
      end
    end
  endtask

  task automatic test_wide();
    frame_record first;
    frame_record measured;
    list_record first_list;
    list_record list;
    config_t c;
    frame_t previous;

    start_clean();

    // synthetic previous frame
    c = region_config(7680, 32, 0);
    pattern_frame(c, 5, previous);
    image_frame(c, previous, memory);
    c = region_config(512, 32, 2);
    c.sweeps = 5'd1;
    configure(c);
    first_list = send_list(number, empty_list());
    first = make_frame("history", number, 512, 32, 1, 2);
    first.expect_warp = 0;
    queue_frame(first);
    number++;

    c = region_config(7680, 32, 0);
    wait_copy(first_list);
    configure(c);
    list = send_list(number, rotated(c, 0.1));

    // part numbers wrap inside the frame, and lines bx and bx + 256 of a row share an index
    begin
      int last_part = sample_part(c, lanes, 2, plane_height(c, 2) - 1, plane_width(c, 2) - 1);
      int reuse = sample_part(c, lanes, 0, 0, 256 * 4 * WORD_SAMPLES) - sample_part(c, lanes, 0, 0, 0);
      $display("wide: parts run to %0d, and an index is used again %0d parts later within a luma row",
               last_part, reuse);
      if (last_part < 2 * (1 << PART_W) || reuse < (1 << (PART_W - 1))) begin
        fail("bench: the wide frame no longer wraps the part numbers or reuses an index half a range later");
      end
    end
    measured = make_frame("wide", number, 7680, 32, 2, 1);
    measured.expect_warp = 1;
    measured.own_previous = 1'b1;
    measured.previous = previous;
    queue_frame(measured);
    number++;
    wait_frame(measured, 600000);
    $display("FIGURE wide_samples_per_lane_cycle %0.4f", lane_rate(measured));
    $display("wide: %0d bursts for %0d line rows of the previous frame", u_memory.burst_count,
             (7680 / 24) * 32 + 2 * (3840 / 24) * 16);
  endtask

  // the previous picture of a tall frame is placed in memory, so its history frame is small
  task automatic tall_frame(int height, output frame_record measured);
    frame_record first;
    list_record first_list;
    list_record list;
    config_t c;
    frame_t previous;

    c = region_config(512, height, 0);
    pattern_frame(c, 5, previous);
    image_frame(c, previous, memory);
    c = region_config(512, 32, 2);
    c.sweeps = 5'd1;
    configure(c);
    first_list = send_list(number, empty_list());
    first = make_frame("history", number, 512, 32, 1, 2);
    first.expect_warp = 0;
    queue_frame(first);
    number++;

    c = region_config(512, height, 0);
    wait_copy(first_list);
    configure(c);
    list = send_list(number, rotated(c, 1.0));
    measured = make_frame("tall", number, 512, height, 2, 1);
    measured.expect_warp = 1;
    measured.own_previous = 1'b1;
    measured.previous = previous;
    queue_frame(measured);
    number++;
    wait_frame(measured, 8000000);
  endtask

  task automatic test_tall();
    frame_record measured;

    start_clean();
    tall_frame(4320, measured);
    $display("FIGURE tall_samples_per_lane_cycle %0.4f", lane_rate(measured));
  endtask

  // height whose last part lies in the second quarter of the part range
  function automatic int watermark_height();
    for (int height = 34; height < 128; height += 2) begin
      config_t c = region_config(512, height, 0);
      int last_part = sample_part(c, lanes, 2, plane_height(c, 2) - 1, plane_width(c, 2) - 1);
      if (last_part % (1 << PART_W) >= (1 << (PART_W - 3)) && last_part % (1 << PART_W) < (3 << (PART_W - 3))) begin
        return height;
      end
    end
    return 34;
  endfunction

  // frames that follow one another without a gap
  task automatic test_handover();
    frame_record first;
    frame_record marked;
    frame_record next;
    list_record first_list;
    list_record marked_list;
    list_record next_list;
    config_t c;
    int last_part;
    int height = watermark_height();

    start_clean();
    history(512, height, first, first_list);

    // the first warped frame leaves part_ready in the lower half of the part range
    c = list_config(512, height);
    last_part = sample_part(c, lanes, 2, plane_height(c, 2) - 1, plane_width(c, 2) - 1);
    $display("handover: a %0d x %0d frame ends at part %0d, %0d modulo %0d", c.width, c.height, last_part,
             last_part % (1 << PART_W), 1 << PART_W);
    if (last_part % (1 << PART_W) >= (1 << (PART_W - 1))) begin
      fail($sformatf("bench: the watermark case ends at part %0d, which is not in the lower half",
                     last_part % (1 << PART_W)));
    end
    warped("marked", c, rotated(c, 2.0), 2, first_list, marked, marked_list);
    c = list_config(512, height);
    warped("next", c, shifted(c, 40, -24), 3, marked_list, next, next_list);
    if (marked.in_cycles.size() >= marked.beats()) begin
      fail($sformatf("bench: frame %0d was queued after the input of frame %0d had ended",
                     next.number, marked.number));
    end
    wait_frame(next, 200000);
    phase = 1;
  endtask

  // a walk of a list that a later frame frees, at several arrival times of that frame
  task automatic test_handover_aborts();
    int before_read [9] = '{4, 5, 6, 7, 8, 9, 10, 11, 12};
    frame_record first;
    frame_record measured;
    list_record first_list;
    list_record dead;
    list_record list;
    config_t c;
    longint reference;
    longint lead;
    longint bursts;
    int wait_cycles;
    longint delay;
    longint first_delay;
    longint shortest;

    wait (phase == 1);

    lead = 0;
    first_delay = 0;
    shortest = 0;
    for (int k = 0; k <= $size(before_read); k++) begin
      core_reset();
      history(512, 32, first, first_list);
      c = list_config(512, 32);
      wait_copy(first_list);
      configure(c);
      dead = send_list(number, rotated(c, 1.5));
      number++;
      list = send_list(number, rotated(c, -1.0));
      wait_copy(list);

      // the walker is offered the dead list once the history frame has left
      while (first.in_cycles.size() < first.beats()) begin
        @(posedge clk);
      end
      reference = cycle;
      bursts = u_memory.burst_count;
      if (k == 0) begin
        while (u_memory.burst_count == bursts && cycle - reference < 20000) begin
          @(posedge clk);
        end
        if (u_memory.burst_count == bursts) begin
          fail("abort: the walker did not start on the offered list");
        end
        lead = cycle - reference;
        wait_cycles = int'(lead);
      end else begin
        wait_cycles = int'(lead) - before_read[k - 1];
        wait_cycles = wait_cycles < 1 ? 1 : wait_cycles;
        cycles(wait_cycles);
      end
      if (!list.complete || !dead.started) begin
        fail("bench: the lists of the abort case were not both taken before its frame");
      end
      measured = send_frame("abort", number, 512, 32, 20 + k, 1);
      number++;
      wait_frame(measured, 100000);
      delay = measured.first_out_cycle - measured.in_cycles[0];
      $display("abort: frame %0d sent %0d cycles after the last beat of the history frame (first read at %0d), first output after %0d cycles",
               measured.number, wait_cycles, lead, delay);
      first_delay = k == 0 ? delay : first_delay;
      shortest = k == 0 || delay < shortest ? delay : shortest;
    end

    // a walk that had started delays the frame, so the sweep must cover both sides of the take
    if (shortest >= first_delay) begin
      fail($sformatf("bench: every abort frame waited at least %0d cycles, so no arrival came before the walker's take",
                     shortest));
    end
    phase = 2;
  endtask

  // 512 x 32 frame whose beats after the first carry random tuser bits if scramble is set
  function automatic frame_record user_frame(string name, bit [3:0] frame_number, int seed,
                                             int expect_warp, bit scramble);
    frame_record frame;
    last_store = 1 - last_store;
    frame = make_frame(name, frame_number, 512, 32, seed, last_store);
    frame.expect_warp = expect_warp;
    frame.users = new[frame.beats()];
    foreach (frame.users[b]) begin
      frame.users[b] = b == 0 || !scramble ? beat_user(b, frame_number) : 5'($urandom_range(31));
    end
    return frame;
  endfunction

  // 512 x 32 frame whose chroma row long_row has as many beats as a luma row. Its samples
  // repeat the picture from its start past the picture's end
  function automatic frame_record long_chroma_frame(string name, bit [3:0] frame_number, int seed,
                                                    int long_row);
    frame_record frame;
    frame_t picture_samples;
    last_store = 1 - last_store;
    frame = make_frame(name, frame_number, 512, 32, seed, last_store);
    frame.expect_warp = 0;
    frame.row_beats = new[64];
    foreach (frame.row_beats[r]) begin
      frame.row_beats[r] = r < 32 || r == 32 + long_row ? 128 : 64;
    end
    picture_samples = frame.current;
    frame.current = new[frame.samples()];
    foreach (frame.current[n]) begin
      frame.current[n] = picture_samples[n % picture_samples.size()];
    end
    return frame;
  endfunction

  function automatic int later_starts(frame_record frame);
    int count = 0;
    for (int b = 1; b < frame.beats(); b++) begin
      bit [4:0] user = frame.user(b);
      count += int'(user[0]);
    end
    return count;
  endfunction

  // tuser[0] on a later beat of a frame starts no frame, after the pairing cases
  task automatic test_resets_tuser();
    frame_record plain;
    frame_record marked;
    config_t c;

    wait (phase == 4);

    // one marked beat in the first luma row, nothing programmed
    restart();
    plain = send_frame("plain", 4'd3, 512, 32, 1, 0);
    marked = user_frame("marked", 4'd4, 2, 0, 1'b0);
    marked.users[100] = 5'b10011;
    queue_frame(marked);
    wait_frame(marked, 60000);
    expect_status(-1, 0, 0, 0, 2);

    // random tuser bits on every beat but the first, warped frames
    core_reset();
    number = 4'd5;
    c = list_config(512, 32);
    configure(c);
    lists[0] = send_list(number, shifted(c, 12, -8, 16, 8));
    frames[0] = user_frame("scrambled", number, 3, 0, 1'b1);
    queue_frame(frames[0]);
    number++;
    for (int k = 1; k < 3; k++) begin
      c = list_config(512, 32);
      wait_copy(lists[k - 1]);
      configure(c);
      lists[k] = send_list(number, shifted(c, 12, -8, 16, 8));
      frames[k] = user_frame("scrambled", number, k + 3, 1, 1'b1);
      queue_frame(frames[k]);
      number++;
    end
    for (int k = 0; k < 3; k++) begin
      $display("tuser: frame %0d has tuser[0] set on %0d of its later beats", frames[k].number,
               later_starts(frames[k]));
      wait_frame(frames[k], 40000);
    end
    $display("tuser: frame %0d row 0 samples 0 to 3 expected %h", frames[2].number,
             beat_data(frames[2].expected, 0));
    expect_status(-1, 0, 0, 0, 3);

    // a later chroma row as long as a luma row is still a chroma row, no list
    restart();
    frames[0] = long_chroma_frame("long Cb row", number, 6, 2);
    queue_frame(frames[0]);
    number++;
    frames[1] = send_frame("after long", number, 512, 32, 7, 0);
    number++;
    wait_frame(frames[1], 60000);
    $display("chroma: frame %0d has %0d beats in %0d rows, frame %0d follows", frames[0].number,
             frames[0].beats(), frames[0].row_beats.size(), frames[1].number);
    expect_status(-1, 0, 0, 0, 2);
  endtask

  // frames and lists pair by number, whatever order the lists come in, after the aborts
  task automatic test_handover_order();
    config_t c;

    wait (phase == 2);
    restart();
    u_memory.latency = 8;

    // list 3 ahead of list 2
    number = 4'd0;
    c = list_config(512, 32);
    configure(c);
    lists[0] = send_list(number, shifted(c, 8, 8, 10, 10));
    frames[0] = send_frame("first", number, 512, 32, 1, 0);
    number++;
    c = list_config(512, 32);
    warped("second", c, rotated(c, 1.0, 10, 10), 2, lists[0], frames[1], lists[1]);
    wait_frame(frames[1], 100000);

    // list 3 reads the output of frame 2, which goes to the other region
    c = region_config(512, 32, 1 - last_store);
    configure(c);
    lists[3] = send_list(4'd3, shifted(c, -20, 8, 10, 10));
    wait_copy(lists[3]);
    cycles(15000);
    c = list_config(512, 32);
    configure(c);
    lists[2] = send_list(4'd2, shifted(c, 12, -8, 10, 10));
    wait_copy(lists[2]);
    cycles(15000);
    frames[2] = send_frame("list 2 late", 4'd2, 512, 32, 3, 1);
    frames[3] = send_frame("list 3 early", 4'd3, 512, 32, 4, 1);
    wait_frame(frames[2], 60000);
    wait_frame(frames[3], 60000);

    // a list whose frame never comes keeps its slot while later frames pass it by
    core_reset();
    number = 4'd4;
    history(512, 32, frames[4], lists[4]);
    c = list_config(512, 32);
    warped("after history", c, rotated(c, -1.0), 6, lists[4], frames[5], lists[5]);
    c = list_config(512, 32);
    wait_copy(lists[5]);
    configure(c);
    lists[6] = send_list(number, rotated(c, 1.5));
    wait_copy(lists[6]);
    cycles(20000);

    // 8 ahead of the held list, so it stays
    number += 4'd8;
    frames[6] = send_frame("no list", number, 512, 32, 7, 0);
    number++;
    c = list_config(512, 32);
    configure(c);
    lists[7] = send_list(number, shifted(c, 8, -8));
    frames[7] = send_frame("no history", number, 512, 32, 8, 0);
    number++;
    c = list_config(512, 32);
    warped("held beside", c, rotated(c, 2.0), 9, lists[7], frames[8], lists[8]);
    wait_frame(frames[8], 200000);
    $display("order: list %0d kept its slot through frames %0d to %0d", lists[6].number,
             frames[6].number, frames[8].number);
  endtask

  // STATUS.DROPPED of the latest list and FEATURE_OVERFLOW, 12 ring cycles after the list
  task automatic expect_dropped(list_record list);
    longint start = cycle;
    longint limit = allowance(60000);
    string fate;
    while (!(list.complete && u_feat.idle()) && cycle - start < limit) begin
      @(posedge clk);
    end
    if (!list.complete) begin
      fail($sformatf("list %0d of %0d features was not taken within %0d cycles", list.number,
                     list.features.size(), limit));
    end
    fate = list.kept ? "kept" : "discarded";
    $display("dropped: list %0d of %0d features %s, DROPPED %0d and FEATURE_OVERFLOW %b expected",
             list.number, list.features.size(), fate,
             u_scoreboard.status.dropped, u_scoreboard.status.feature_overflow);
    expect_status(-1, 0, int'(u_scoreboard.status.feature_overflow),
                  int'(u_scoreboard.status.dropped), -1);
  endtask

  // DROPPED after lists of many lengths, after the static scene
  task automatic test_dense_dropped();
    int lengths [10] = '{1, 512, 513, 767, 800, 600, 100, 1000, 700, 2};
    list_record list;
    frame_record frame;
    config_t c;

    wait (phase == 1);
    restart();
    c = list_config(512, 32);
    c.enable = 1'b0;
    configure(c);
    foreach (lengths[k]) begin
      list = send_list(number, shifted(c, 5, -3, lengths[k], 1));
      expect_dropped(list);
      if (int'(u_scoreboard.status.dropped) != dropped_features(lengths[k])) begin
        fail($sformatf("bench: the model gives DROPPED %0d for a list of %0d features",
                       u_scoreboard.status.dropped, lengths[k]));
      end

      // a repeat of a held number, then a list behind the frame that started, leave the status
      if (k == 8) begin
        list = send_list(number, shifted(c, 5, -3, 600, 1));
        expect_dropped(list);
        frame = send_frame("list", number, 512, 32, k + 1, 0);
        wait_output_started(frame, 60000);
        list = send_list(number, shifted(c, 5, -3, 513, 1));
        expect_dropped(list);
      end else begin
        frame = send_frame("list", number, 512, 32, k + 1, 0);
      end
      number++;
    end
    wait_frame(frame, 100000);
  endtask

  task automatic register_checks();
    bit [31:0] value;
    bit error;
    bit refused;
    bit lost;
    bit [31:0] reply_header;
    bit [31:0] reply_data;
    bit [11:0] unmapped [5] = '{12'h00a, 12'h00f, 12'h018, 12'h022, 12'hfff};

    u_ring.read(REG_ID, value, error);
    if (error || value != ID_VALUE) begin
      fail($sformatf("ring: ID reads %h (error %b)", value, error));
    end
    for (int k = 0; k < 18; k++) begin
      u_ring.read(config_register(k), value, error);
      if (error || value != 32'd0) begin
        fail($sformatf("ring: register %h reads %h after reset", config_register(k), value));
      end
    end

    // writable bits
    for (int k = 1; k < 18; k++) begin
      u_ring.write(config_register(k), 32'hffff_ffff, refused);
      u_ring.read(config_register(k), value, error);
      if (refused || error || value != register_mask(config_register(k))) begin
        fail($sformatf("ring: register %h reads %h after writing ones", config_register(k), value));
      end
      u_ring.write(config_register(k), 32'd0, refused);
    end
    u_ring.write(REG_CTRL, 32'hffff_fffc, refused);
    u_ring.read(REG_CTRL, value, error);
    if (value != 32'd0) begin
      fail($sformatf("ring: CTRL reads %h, unused bits were written", value));
    end

    // read-only and unmapped words
    u_ring.write(REG_ID, 32'h1234_5678, refused);
    u_ring.write(REG_STATUS, 32'hffff_ffff, refused);
    u_ring.read(REG_ID, value, error);
    if (value != ID_VALUE) begin
      fail("ring: a write changed ID");
    end
    foreach (unmapped[k]) begin
      u_ring.read(unmapped[k], value, error);
      if (!error || value != 32'd0) begin
        fail($sformatf("ring: unmapped %h reads %h with error %b", unmapped[k], value, error));
      end
      u_ring.write(unmapped[k], 32'h5a5a_5a5a, refused);
    end

    // packets that pass unchanged
    u_ring.packet(ring_header(OP_READ, 8'd5, REG_ID), 32'hcafe_0001, 0, reply_header, reply_data, lost);
    u_ring.packet(ring_header(OP_WRITE, 8'd255, REG_CTRL), 32'hcafe_0002, 3, reply_header, reply_data, lost);
    u_ring.packet(ring_header(OP_READ_RESP, 8'd0, REG_ID), 32'hcafe_0003, 1, reply_header, reply_data, lost);
    u_ring.packet(ring_header(OP_WRITE_ACK, 8'd0, REG_CTRL), 32'hcafe_0004, 0, reply_header, reply_data, lost);
    u_ring.packet(ring_header(OP_WRITE, 8'd0, REG_BLEND0 + 12'd3), 32'h0102_0304, 5, reply_header,
                  reply_data, lost);
    u_ring.read(REG_BLEND0 + 12'd3, value, error);
    if (value != 32'h0102_0304) begin
      fail("ring: a write with a gap between its flits was not applied");
    end
    u_ring.write(REG_BLEND0 + 12'd3, 32'd0, refused);
    expect_status(0, 0, 0, 0, 0);
  endtask

  // writes across a list start
  task automatic stream_across_snapshot(list_record list, int lead, int gap, bit [31:0] first_value,
                                        output bit [31:0] final_value);
    bit [31:0] values [$];
    bit refused [$];
    bit lost;
    int first_refused = -1;
    int last_refused = -1;
    config_t copy;
    longint stream_start = cycle;

    for (int k = 0; k < 24; k++) begin
      values.push_back(first_value + 32'h0101_0101 * k);
    end
    fork
      u_ring.write_stream(REG_BLEND0, values, gap, refused, lost);
      begin
        u_ring.idle_cycles(lead);
        u_feat.push('{data: 64'(list.features[0]), last: list.features.size() == 1,
                      user: {list.number, 1'b1}});
        for (int k = 1; k < list.features.size(); k++) begin
          u_feat.push('{data: 64'(list.features[k]), last: k == list.features.size() - 1, user: 5'd0});
        end
      end
    join
    if (lost) begin
      fail("ring: a write of the stream was lost");
    end
    begin
      string pattern = "";
      foreach (refused[k]) begin
        pattern = {pattern, refused[k] ? "x" : "."};
      end
      $display("ring: stream from cycle %0d to %0d across the start of list %0d at cycle %0d: %s",
               stream_start, cycle, list.number, list.start_cycle, pattern);
    end
    foreach (refused[k]) begin
      if (refused[k]) begin
        if (first_refused < 0) begin
          first_refused = k;
        end
        last_refused = k;
      end
    end
    if (first_refused <= 0) begin
      fail($sformatf("ring: the snapshot of list %0d (start at cycle %0d) %s", list.number,
                     list.start_cycle, first_refused < 0 ? "refused no write of the stream"
                                                          : "began before the stream"));
      final_value = values[$];
      return;
    end
    for (int k = first_refused; k <= last_refused; k++) begin
      if (!refused[k]) begin
        fail($sformatf("ring: write %0d accepted inside the freeze of list %0d", k, list.number));
      end
    end
    if (last_refused == values.size() - 1) begin
      fail("ring: the freeze outlasted the stream");
    end
    $display("ring: list %0d froze writes %0d to %0d of the stream", list.number, first_refused,
             last_refused);
    copy = list.copy;
    for (int m = 0; m < 4; m++) begin
      copy.blend[m] = values[first_refused - 1][8 * m +: 8];
    end
    list.copy = copy;
    final_value = values[$];
  endtask

  // a list whose start falls inside a stream of writes to BLEND0
  task automatic streamed_list(string name, config_t c, int gap, int seed, list_record previous_list,
                               output list_record list, output frame_record frame,
                               output bit [31:0] final_value);
    wait_copy(previous_list);
    configure(c);
    list = new();
    list.number = number;
    list.features = rotated(c, gap == 0 ? -2.0 : 1.0);
    list.copy = image_config(u_ring.regs);
    u_scoreboard.push_list(list);
    stream_across_snapshot(list, 9, gap, 32'h1020_3040 + 32'h0001_0001 * seed, final_value);
    frame = send_frame(name, number, 512, 32, seed, 1);
    number++;
    if (u_ring.regs[REG_BLEND0[4:0]] != final_value) begin
      fail("ring: the last write of the stream did not land after the freeze");
    end
  endtask

  task automatic test_ring();
    start_clean();
    register_checks();
    phase = 1;
  endtask

  task automatic test_ring_snapshots();
    config_t c;
    bit [31:0] final_value;
    bit refused;

    wait (phase == 1);

    history(512, 32, frames[0], lists[0]);

    // writes across a snapshot, one idle cycle between packets
    c = list_config(512, 32);
    streamed_list("gapped", c, 1, 2, lists[0], lists[1], frames[1], final_value);

    // group of writes under HOLD, after the last write of the stream
    c = list_config(512, 32);
    for (int m = 0; m < 4; m++) begin
      c.blend[m] = final_value[8 * m +: 8];
    end
    wait_copy(lists[1]);
    configure(c);
    u_ring.write_retry(REG_CTRL, 32'h3);
    lists[2] = send_list(number, rotated(c, 1.0));
    wait_started(lists[2]);
    u_ring.idle_cycles(20);
    for (int k = 1; k < 8; k++) begin
      u_ring.write(REG_BLEND0 + 12'(k), 32'h0810_1820 + 32'h0404_0404 * k, refused);
      if (refused) begin
        fail($sformatf("ring: write of BLEND%0d refused while HOLD is set", k));
      end
    end
    u_ring.write(REG_SOLVER, {16'd200, 11'd0, 5'd4}, refused);
    if (refused) begin
      fail("ring: write of SOLVER refused while HOLD is set");
    end
    lists[2].copy = image_config(u_ring.regs);
    u_ring.write_retry(REG_CTRL, 32'h1);
    frames[2] = send_frame("hold", number, 512, 32, 3, 1);
    number++;
    phase = 2;
  endtask

  task automatic test_ring_after();
    config_t c;
    bit [31:0] final_value;
    bit [31:0] value;
    bit error;

    wait (phase == 2);

    // ring reset mid-frame
    c = list_config(512, 32);
    wait_copy(lists[2]);
    configure(c);
    lists[3] = send_list(number, rotated(c, 2.0));
    frames[3] = send_frame("ring reset", number, 512, 32, 4, 1);
    number++;
    wait_output_started(frames[3], 60000);
    while (u_scoreboard.out_frame != frames[3] || u_scoreboard.out_beat < 2000) begin
      @(posedge clk);
    end
    ring_reset();
    u_ring.idle_cycles(6);
    u_ring.read(REG_CTRL, value, error);
    if (value != 32'd0) begin
      fail($sformatf("ring: CTRL reads %h after a ring reset", value));
    end
    wait_frame(frames[3], 100000);
    lists[4] = send_list(number, rotated(c, 1.0));
    frames[4] = send_frame("defaults", number, 512, 32, 5, 0);
    number++;
    wait_copy(lists[4]);

    // programmed again
    c = list_config(512, 32);
    configure(c);
    lists[5] = send_list(number, empty_list());
    frames[5] = send_frame("again", number, 512, 32, 6, 0);
    number++;
    c = list_config(512, 32);
    warped("warped again", c, rotated(c, -1.0), 7, lists[5], frames[6], lists[6]);

    // writes across a snapshot, packets back to back
    wait_output_started(frames[5], 60000);
    c = list_config(512, 32);
    streamed_list("in a row", c, 0, 8, lists[6], lists[7], frames[7], final_value);
    wait_frame(frames[7], 200000);
  endtask

  // pairing cases
  task automatic pairing_cases();
    frame_record lonely;
    frame_record first;
    frame_record measured;
    list_record late;
    list_record first_list;
    list_record list;
    list_record repeated;
    config_t c;
    longint start;
    longint stalls;

    c = list_config(512, 32);
    configure(c);
    lonely = send_frame("no list", number, 512, 32, 11, 0);
    wait_output_started(lonely, 60000);
    late = send_list(number, shifted(c, 16, 0));
    number++;
    start = cycle;
    while (!(late.complete && u_feat.idle()) && cycle - start < 4000) begin
      @(posedge clk);
    end
    if (!late.complete || !u_feat.idle() || late.kept) begin
      fail("pairing: the list of a frame that had started was not consumed and discarded");
    end
    wait_frame(lonely, 60000);

    // with both slots free the next list takes slot 0, and its number comes again with
    // other features while it is held
    history(512, 32, first, first_list);
    wait_frame(first, 60000);
    c = list_config(512, 32);
    configure(c);
    list = send_list(number, rotated(c, 1.0));
    wait_copy(list);
    stalls = u_feat.stall_cycles;
    repeated = send_list(number, shifted(c, 16, 0));
    start = cycle;
    while (!(repeated.complete && u_feat.idle()) && cycle - start < 4000) begin
      @(posedge clk);
    end
    if (!repeated.complete || !u_feat.idle() || repeated.kept || u_feat.stall_cycles != stalls) begin
      fail($sformatf("pairing: a second list %0d was not consumed at full rate and discarded (%0d stalls)",
                     repeated.number, u_feat.stall_cycles - stalls));
    end
    measured = send_frame("recovered", number, 512, 32, 12, 1);
    number++;
    wait_frame(measured, 200000);
  endtask

  task automatic test_resets();
    config_t c;
    bit [31:0] value;
    bit error;

    // uninitialised start
    cycles(40);

    // both resets, with accesses waiting
    frames[0] = make_frame("first", number, 512, 32, 1, 0);
    last_store = 0;
    lists[0] = new();
    lists[0].number = number;
    lists[0].features = empty_list();
    lists[0].copy = '0;
    frames[0].expect_warp = 0;
    fork
      begin
        core_reset_assert();
        repeat (8) @(negedge clk);
        queue_frame(frames[0], 1'b0);
        u_feat.push('{data: 64'(lists[0].features[0]), last: 1'b1, user: {number, 1'b1}});
        core_reset_release();
        u_scoreboard.push_list(lists[0]);
        u_scoreboard.push_frame(frames[0]);
      end
      begin
        ring_reset();
        u_ring.read(REG_ID, value, error);
        if (value != ID_VALUE) begin
          fail($sformatf("reset: ID reads %h after the ring reset", value));
        end
      end
    join
    number++;
    $display("resets: streams ready %0d and %0d cycles after the core reset", u_ports.pix_ready_cycle,
             u_ports.feat_ready_cycle);
    wait_frame(frames[0], 60000);

    // history and a warped frame
    history(512, 32, frames[1], lists[1]);
    c = list_config(512, 32);
    warped("after both", c, rotated(c, 2.0), 2, lists[1], frames[2], lists[2]);
    wait_frame(frames[2], 200000);
    expect_status(-1, 0, 0, 0, 3);
    phase = 1;
  endtask

  task automatic test_resets_core();
    frame_record dropped;
    config_t c;
    feature_list_t features;

    wait (phase == 1);

    // core reset alone, mid-frame and mid-list
    c = list_config(512, 32);
    warped("cut", c, rotated(c, 1.0), 3, lists[2], frames[3], lists[3]);
    wait_output_started(frames[3], 60000);
    c = list_config(512, 32);
    features = shifted(c, 24, 8, 32, 16);
    wait_copy(lists[3]);
    configure(c);
    lists[4] = send_list(number, features);
    while (frames[3].in_cycles.size() < 1500 || u_scoreboard.in_word < 100) begin
      @(posedge clk);
    end
    dropped = frames[3];
    fork
      core_reset();
      begin
        // rest of the frame and list
        repeat (8) @(negedge clk);
        u_pix.flush();
        u_feat.flush();
        for (int b = 1600; b < 1664; b++) begin
          u_pix.push('{data: 64'(beat_data(dropped.current, b)), last: beat_last(dropped.geometry, b),
                       user: 5'd0});
        end
        for (int k = 200; k < 232; k++) begin
          u_feat.push('{data: 64'(features[k]), last: 1'b0, user: 5'd0});
        end
      end
    join
    cycles(200);
    if (u_scoreboard.dropped_beats < 64 || u_scoreboard.dropped_words < 32) begin
      fail("reset: the rest of the cut frame or list was not taken and dropped");
    end
    expect_status(-1, 0, 0, 0, 0);
    history(512, 32, frames[4], lists[4]);
    c = list_config(512, 32);
    warped("after core", c, rotated(c, -2.0), 4, lists[4], frames[5], lists[5]);
    phase = 2;
  endtask

  task automatic test_resets_ring();
    bit [31:0] value;
    bit error;
    bit [31:0] reply_header;
    bit [31:0] reply_data;
    bit lost;

    wait (phase == 2);

    // ring reset alone, mid-packet
    wait_output_started(frames[5], 60000);
    fork
      u_ring.packet(ring_header(OP_WRITE, 8'd0, REG_BLEND0), 32'h1111_2222, 20, reply_header,
                    reply_data, lost);
      begin
        u_ring.idle_cycles(4);
        ring_reset();
      end
    join
    u_ring.read(REG_BLEND0, value, error);
    if (value != 32'd0) begin
      fail($sformatf("reset: BLEND0 reads %h after a ring reset cut its write", value));
    end
    u_ring.write_retry(REG_BLEND0, 32'h1111_2222);
    u_ring.read(REG_BLEND0, value, error);
    if (value != 32'h1111_2222) begin
      fail("reset: the repeated write did not land");
    end

    // a packet inside a ring reset is ignored
    fork
      ring_reset();
      begin
        u_ring.idle_cycles(5);
        u_ring.packet(ring_header(OP_WRITE, 8'd0, REG_BLEND0), 32'h3333_4444, 0, reply_header,
                      reply_data, lost);
      end
    join
    u_ring.read(REG_BLEND0, value, error);
    if (!lost || value != 32'd0) begin
      fail($sformatf("reset: a write inside the ring reset came out (lost %b, BLEND0 %h)", lost, value));
    end
    u_ring.write_retry(REG_BLEND0, 32'h1111_2222);
    wait_frame(frames[5], 100000);
    phase = 3;
  endtask

  task automatic test_resets_sweep();
    bit [31:0] value;
    bit error;
    longint refusals;

    wait (phase == 3);

    // core reset across the snapshot
    refusals = u_ring.refused_writes;
    for (int k = 0; k < 96; k++) begin
      list_record list = send_list(number, empty_list());
      number++;
      wait_started(list, 2000);
      cycles(k);
      core_reset();
      u_ring.write_retry(REG_BLEND0 + 12'd1, 32'(k), 24);
    end

    $display("resets: core reset at 96 points of the snapshot, %0d writes refused after them",
             u_ring.refused_writes - refusals);

    // ring reset across the snapshot
    // the list keeps its slot, so a core reset frees it after each step
    refusals = u_ring.refused_writes;
    for (int k = 0; k < 96; k += 2) begin
      list_record list = send_list(number, empty_list());
      number++;
      wait_started(list, 2000);
      cycles(k);
      ring_reset();
      u_ring.read(REG_BLEND0 + 12'd1, value, error);
      if (value != 32'd0) begin
        fail($sformatf("reset: BLEND1 reads %h after ring reset %0d", value, k));
      end
      u_ring.write_retry(REG_BLEND0 + 12'd1, 32'(k), 24);
      core_reset();
    end
    $display("resets: ring reset at 48 points of the snapshot, %0d writes refused after them",
             u_ring.refused_writes - refusals);
    expect_status(0, 0, 0, 0, 0);

    // pairing and recovery
    pairing_cases();
    phase = 4;
  endtask

  // watchdog and verdict
  // verilator lint_off ZERODLY
  initial begin
    longint limit_ns;
    case (test)
      "wide": limit_ns = 1_000_000;
      "tall": limit_ns = 20_000_000;
      default: limit_ns = 600_000;
    endcase
    limit_ns = allowance(limit_ns);
    #(limit_ns * 1ns);
    fail($sformatf("watchdog: run %s still going after %0d ns", test, limit_ns));
    $finish;
  end
  // verilator lint_on ZERODLY

  task automatic finish_run();
    cycles(32);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    string runs [$];
    runs = '{"workload", "latency", "conflicts", "misses", "resets", "ring", "wide", "b2b", "extreme", "altbase", "dense", "tall", "handover", "static"};
    #(1ns);
    $display("run %s, clk period %0.4f ns, %0d lanes", test, period_ns, lanes);
    if (runs.find(name) with (name == test) .size() == 0) begin
      fail($sformatf("no run is named %s", test));
      $finish;
    end
  end

  // one process for each run keeps the code of every process small
  initial begin
    #(1ns);
    if (test == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    #(1ns);
    if (test == "latency") begin
      test_latency();
      finish_run();
    end
  end

  initial begin
    #(1ns);
    if (test == "conflicts") begin
      test_conflicts();
      finish_run();
    end
  end

  initial begin
    #(1ns);
    if (test == "misses") begin
      test_misses();
      finish_run();
    end
  end

  initial begin
    #(1ns);
    if (test == "resets") begin
      test_resets();
    end
  end

  initial begin
    #(1ns);
    if (test == "resets") begin
      test_resets_core();
    end
  end

  initial begin
    #(1ns);
    if (test == "resets") begin
      test_resets_ring();
    end
  end

  initial begin
    #(1ns);
    if (test == "resets") begin
      test_resets_sweep();
    end
  end

  initial begin
    #(1ns);
    if (test == "resets") begin
      test_resets_tuser();
      finish_run();
    end
  end

  initial begin
    #(1ns);
    if (test == "ring") begin
      test_ring();
    end
  end

  initial begin
    #(1ns);
    if (test == "ring") begin
      test_ring_snapshots();
    end
  end

  initial begin
    #(1ns);
    if (test == "ring") begin
      test_ring_after();
      finish_run();
    end
  end

  initial begin
    #(1ns);
    if (test == "wide") begin
      test_wide();
      finish_run();
    end
  end

  initial begin
    #(1ns);
    if (test == "b2b") begin
      test_b2b();
      finish_run();
    end
  end

  initial begin
    #(1ns);
    if (test == "extreme") begin
      test_extreme();
      finish_run();
    end
  end

  initial begin
    #(1ns);
    if (test == "altbase") begin
      test_altbase();
      finish_run();
    end
  end

  initial begin
    #(1ns);
    if (test == "dense") begin
      test_dense();
    end
  end

  initial begin
    #(1ns);
    if (test == "dense") begin
      test_dense_dropped();
      finish_run();
    end
  end

  initial begin
    #(1ns);
    if (test == "handover") begin
      test_handover();
    end
  end

  initial begin
    #(1ns);
    if (test == "handover") begin
      test_handover_aborts();
    end
  end

  initial begin
    #(1ns);
    if (test == "handover") begin
      test_handover_order();
      finish_run();
    end
  end

  initial begin
    #(1ns);
    if (test == "tall") begin
      test_tall();
      finish_run();
    end
  end

  initial begin
    #(1ns);
    if (test == "static") begin
      test_static();
      finish_run();
    end
  end

endmodule
