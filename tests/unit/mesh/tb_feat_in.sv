module tb_feat_in
  import tnr_pkg::*;
(
  output logic finished,
  output int   errors
);

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #1 clk = ~clk;

  int cycle = 0;
  int corrupt = 0;
  always @(posedge clk) cycle <= cycle + 1;

  logic [63:0] feat_tdata = '0;
  logic        feat_tvalid = 1'b0;
  logic        feat_tready;
  logic        feat_tlast = 1'b0;
  logic [4:0]  feat_tuser = '0;
  cfg_t        cfg_copy [2];
  logic        snap_valid;
  logic        snap_slot;
  logic        snap_done = 1'b0;
  logic        list_valid;
  logic        list_slot;
  logic [9:0]  list_count;
  logic        list_ready;
  logic        flist_rd_valid = 1'b0;
  logic        flist_rd_slot = 1'b0;
  logic [8:0]  flist_rd_index = '0;
  logic [63:0] flist_rd_data;
  logic        xform_done_valid = 1'b0;
  logic        xform_done_slot = 1'b0;
  logic        frame_start_valid = 1'b0;
  logic [3:0]  frame_start_num = '0;
  logic        frame_resp_valid;
  logic        frame_resp_warp;
  logic        frame_resp_slot;
  logic        frame_done_valid = 1'b0;
  logic        frame_done_slot = 1'b0;
  logic        output_beat = 1'b0;
  logic        output_first = 1'b0;
  logic        output_last = 1'b0;
  logic        walk_offer_valid;
  logic        walk_offer_slot;
  logic        walk_offer_take = 1'b0;
  logic        walk_abort;
  logic [7:0]  dropped;
  logic        feature_overflow;
  logic        active;

  tnr_feat_in u_dut (
    .clk                (clk),
    .rst                (rst),
    .s_axis_feat_tdata  (feat_tdata),
    .s_axis_feat_tvalid (feat_tvalid),
    .s_axis_feat_tready (feat_tready),
    .s_axis_feat_tlast  (feat_tlast),
    .s_axis_feat_tuser  (feat_tuser),
    .cfg_copy           (cfg_copy),
    .snap_valid         (snap_valid),
    .snap_slot          (snap_slot),
    .snap_done          (snap_done),
    .list_valid         (list_valid),
    .list_slot          (list_slot),
    .list_count         (list_count),
    .list_ready         (list_ready),
    .flist_rd_valid     (flist_rd_valid),
    .flist_rd_slot      (flist_rd_slot),
    .flist_rd_index     (flist_rd_index),
    .flist_rd_data      (flist_rd_data),
    .xform_done_valid   (xform_done_valid),
    .xform_done_slot    (xform_done_slot),
    .frame_start_valid  (frame_start_valid),
    .frame_start_num    (frame_start_num),
    .frame_resp_valid   (frame_resp_valid),
    .frame_resp_warp    (frame_resp_warp),
    .frame_resp_slot    (frame_resp_slot),
    .frame_done_valid   (frame_done_valid),
    .frame_done_slot    (frame_done_slot),
    .output_beat        (output_beat),
    .output_first       (output_first),
    .output_last        (output_last),
    .walk_offer_valid   (walk_offer_valid),
    .walk_offer_slot    (walk_offer_slot),
    .walk_offer_take    (walk_offer_take),
    .walk_abort         (walk_abort),
    .dropped            (dropped),
    .feature_overflow   (feature_overflow),
    .active             (active)
  );

  task automatic fail(string what);
    errors++;
    if (errors < 30) $display("ERROR %0t: %s", $time, what);
  endtask

  function automatic logic [63:0] feature(int number, int k);
    return {8'ha5, 4'(number), 12'(k), 8'(number * 37 + k), 32'(k * 2654435761 + number)};
  endfunction

  // lists that must reach the mesh pipeline, in order
  typedef struct {
    int   number;
    int   count;
    logic enable;
  } expect_t;

  expect_t accepted [$];
  expect_t snapped [$];
  int      snaps = 0;
  int      snap_delay = 10;
  int      snap_done_cycle = 0;

  // every copy describes frames of 2 x 4 rows of two beats
  localparam int HEIGHT = 4;

  // snapshot responder
  initial begin
    cfg_copy[0] = '0;
    cfg_copy[1] = '0;
    cfg_copy[0].height = 13'(HEIGHT);
    cfg_copy[1].height = 13'(HEIGHT);
    forever begin
      @(negedge clk);
      if (!rst && snap_valid) begin
        logic    target;
        expect_t e;
        target = snap_slot;
        snaps++;
        if (snapped.size() == 0) begin
          fail("snapshot for a list that should be discarded");
        end else begin
          e = snapped.pop_front();
          repeat (snap_delay) @(negedge clk);
          cfg_copy[target].enable = e.enable;
          snap_done = 1'b1;
          snap_done_cycle = cycle;
          @(negedge clk);
          snap_done = 1'b0;
        end
      end
    end
  end

  // mesh pipeline stand-in, reads every entry back
  logic fake_idle = 1'b1;
  int   fake_delay = 10;
  int   lists_done = 0;
  int   done_cycle = 0;
  assign list_ready = fake_idle;

  initial begin
    forever begin
      @(negedge clk);
      if (!rst && list_valid && list_ready) begin
        expect_t e;
        logic    slot;
        int      count;
        slot = list_slot;
        count = int'(list_count);
        @(negedge clk);
        fake_idle = 1'b0;
        if (accepted.size() == 0) begin
          fail("unexpected list handoff");
          e.number = -1;
          e.count = 0;
        end else begin
          e = accepted.pop_front();
        end
        if (count != e.count) fail($sformatf("list %0d count %0d, expected %0d", e.number, count, e.count));
        for (int k = 0; k <= count; k++) begin
          if (k > 0) begin
            logic [63:0] want;
            want = feature(e.number, k - 1);
            if (corrupt == 1 && e.number == 7 && k == 300) want[0] = ~want[0];
            if (flist_rd_data != want) begin
              fail($sformatf("list %0d entry %0d: %h, expected %h", e.number, k - 1, flist_rd_data, want));
            end
          end
          flist_rd_valid = (k < count);
          flist_rd_slot = slot;
          flist_rd_index = 9'(k);
          @(negedge clk);
        end
        flist_rd_valid = 1'b0;
        repeat (fake_delay + $urandom % 50) @(negedge clk);
        xform_done_valid = 1'b1;
        xform_done_slot = slot;
        @(negedge clk);
        xform_done_valid = 1'b0;
        lists_done++;
        done_cycle = cycle;
        fake_idle = 1'b1;
      end
    end
  end

  // walker stand-in
  logic take_offers = 1'b1;
  int   offers = 0;
  int   takes = 0;
  int   aborts = 0;
  logic offer_seen = 1'b0;

  initial begin
    forever begin
      @(negedge clk);
      if (walk_abort) aborts++;
      if (walk_offer_valid && !offer_seen) offers++;
      offer_seen = walk_offer_valid;
      if (walk_offer_valid && take_offers && $urandom % 3 == 0) begin
        walk_offer_take = 1'b1;
        takes++;
        @(negedge clk);
        walk_offer_take = 1'b0;
        offer_seen = walk_offer_valid;
        if (walk_abort) aborts++;
      end
    end
  end

  // output port stand-in, answered frames leave in order
  logic output_hold = 1'b0;
  int   frames_due = 0;
  int   beats_out = 0;

  always @(negedge clk) begin
    output_beat = 1'b0;
    output_first = 1'b0;
    output_last = 1'b0;
    if (rst) begin
      frames_due = 0;
      beats_out = 0;
    end else begin
      if (frame_resp_valid) frames_due++;
      if (frames_due > 0 && !output_hold && $urandom % 2 == 0) begin
        output_beat = 1'b1;
        output_first = beats_out == 0;
        output_last = beats_out % 2 == 1;
        beats_out++;
        if (beats_out == 4 * HEIGHT) begin
          beats_out = 0;
          frames_due--;
        end
      end
    end
  end

  // feature stream
  int first_accept_cycle = 0;
  logic feeding = 1'b0;

  task automatic send_list(int number, int count, int stop_after = -1);
    feeding = 1'b1;
    for (int k = 0; k < count; k++) begin
      if (k == stop_after) begin
        feeding = 1'b0;
        return;
      end
      while ($urandom % 5 == 0) @(negedge clk);
      feat_tdata = feature(number, k);
      feat_tuser = (k == 0) ? {4'(number), 1'b1} : 5'd0;
      feat_tlast = (k == count - 1);
      feat_tvalid = 1'b1;
      while (!feat_tready) @(negedge clk);
      if (k == 0) first_accept_cycle = cycle;
      @(negedge clk);
      feat_tvalid = 1'b0;
    end
    feeding = 1'b0;
  endtask

  task automatic send_rest(int number, int first, int count);
    for (int k = first; k < count; k++) begin
      feat_tdata = feature(number, k);
      feat_tuser = 5'd0;
      feat_tlast = (k == count - 1);
      feat_tvalid = 1'b1;
      while (!feat_tready) @(negedge clk);
      @(negedge clk);
      feat_tvalid = 1'b0;
    end
  endtask

  task automatic expect_list(int number, int count, logic enable);
    expect_t e;
    e.number = number;
    e.count = count;
    e.enable = enable;
    accepted.push_back(e);
    snapped.push_back(e);
  endtask

  task automatic wait_done(int n);
    int limit;
    limit = cycle + 20000;
    while (lists_done < n && cycle < limit) @(negedge clk);
    if (lists_done < n) fail($sformatf("list %0d never completed", n));
  endtask

  // frames
  int resp_cycle = 0;

  task automatic frame(int number, logic expect_warp, output logic slot);
    int limit;
    frame_start_num = 4'(number);
    frame_start_valid = 1'b1;
    @(negedge clk);
    frame_start_valid = 1'b0;
    limit = cycle + 20000;
    while (!frame_resp_valid && cycle < limit) @(negedge clk);
    if (!frame_resp_valid) fail($sformatf("frame %0d got no answer", number));
    resp_cycle = cycle;
    slot = frame_resp_slot;
    if (frame_resp_warp != expect_warp) begin
      fail($sformatf("frame %0d warp %0d, expected %0d", number, frame_resp_warp, expect_warp));
    end
    @(negedge clk);
    if (frame_resp_valid) fail($sformatf("frame %0d answered twice", number));
  endtask

  task automatic frame_end(logic slot);
    repeat (5 + $urandom % 20) @(negedge clk);
    frame_done_slot = slot;
    frame_done_valid = 1'b1;
    @(negedge clk);
    frame_done_valid = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  // the answer to every frame start is counted
  int answers = 0;
  always @(negedge clk) if (frame_resp_valid) answers++;

  logic rst_seen = 1'b0;
  always @(posedge clk) rst_seen <= rst;

  always @(negedge clk) begin
    if (rst && rst_seen && feat_tready) fail("tready during reset");
    if (!rst && ($isunknown(feat_tready) || $isunknown(list_valid) || $isunknown(walk_offer_valid)
                 || $isunknown(frame_resp_valid) || $isunknown(snap_valid) || $isunknown(walk_abort))) begin
      fail("unknown control output");
    end
    if (!rst && list_valid && !active) fail("list offered while the mesh clock may be off");
  end

  initial begin
    logic slot;
    logic slot_b;
    int   takes_before;
    int   offers_before;
    int   snaps_before;
    int   seed;
    errors = 0;
    finished = 1'b0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("corrupt_feat=%d", corrupt)) corrupt = 0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // first frame after reset has no history
    expect_list(1, 3, 1'b1);
    send_list(1, 3);
    wait_done(1);
    repeat (20) @(negedge clk);
    if (offers != 0) fail("offer without history");
    output_hold = corrupt != 2;
    frame(1, 1'b0, slot);

    // no offer until the frame that gave history has left
    expect_list(2, 5, 1'b1);
    send_list(2, 5);
    wait_done(2);
    repeat (30) @(negedge clk);
    if (offers != 0) fail("offer while the frame that gave history is still leaving");
    output_hold = 1'b0;
    repeat (4 * 4 * HEIGHT) @(negedge clk);
    if (frames_due != 0) fail("frame 1 did not leave");

    // warped frame with the walker on its slot
    if (takes != 1) fail($sformatf("%0d takes for list 2", takes));
    frame(2, 1'b1, slot);
    frame_end(slot);
    if (aborts != 0) fail("abort on a warped frame");

    // ENABLE clear passes the frame and clears history
    take_offers = 1'b0;
    offers_before = offers;
    expect_list(3, 2, 1'b0);
    send_list(3, 2);
    wait_done(3);
    repeat (20) @(negedge clk);
    frame(3, 1'b0, slot);
    expect_list(4, 2, 1'b1);
    send_list(4, 2);
    wait_done(4);
    repeat (20) @(negedge clk);
    if (offers != offers_before) fail("offer without ENABLE or history");
    frame(4, 1'b0, slot);

    // walker on a list whose frame is skipped
    take_offers = 1'b1;
    takes_before = takes;
    expect_list(5, 4, 1'b1);
    send_list(5, 4);
    wait_done(5);
    repeat (30) @(negedge clk);
    if (takes != takes_before + 1) fail("list 5 not taken");
    frame(6, 1'b0, slot);
    repeat (5) @(negedge clk);
    if (aborts != 1) fail($sformatf("%0d aborts after the skipped frame", aborts));

    // list after its frame is discarded
    snaps_before = snaps;
    send_list(6, 3);
    repeat (30) @(negedge clk);
    if (snaps != snaps_before) fail("snapshot for a discarded list");

    // 530 features, 512 kept
    expect_list(7, 512, 1'b1);
    send_list(7, 530);
    wait_done(6);
    if (dropped != 8'd18 || !feature_overflow) fail($sformatf("dropped %0d overflow %0d", dropped, feature_overflow));
    frame(7, 1'b0, slot);

    // list start waits for a free slot
    expect_list(8, 2, 1'b1);
    send_list(8, 2);
    expect_list(9, 2, 1'b1);
    send_list(9, 2);
    wait_done(8);
    expect_list(10, 2, 1'b1);
    fork
      send_list(10, 2);
    join_none
    repeat (100) @(negedge clk);
    if (first_accept_cycle > 0 && lists_done == 8 && u_dut.state[0] != u_dut.FREE
        && u_dut.state[1] != u_dut.FREE && feat_tready) begin
      fail("tready with both slots held");
    end
    if (u_dut.word_valid || u_dut.mode != u_dut.M_IDLE) fail("list 10 started without a slot");
    frame(8, 1'b1, slot);
    repeat (40) @(negedge clk);
    if (!feeding) fail("list 10 accepted while frame 8 holds its slot");
    frame_end(slot);
    wait_done(9);
    while (feeding) @(negedge clk);
    frame(9, 1'b1, slot);
    frame_end(slot);
    frame(10, 1'b1, slot);
    frame_end(slot);

    // frame ahead of its list waits
    expect_list(11, 40, 1'b1);
    fork
      send_list(11, 40);
    join_none
    while (first_accept_cycle == 0 || !feeding) @(negedge clk);
    repeat (3) @(negedge clk);
    frame(11, 1'b1, slot);
    if (resp_cycle < done_cycle || lists_done != 10) fail("frame 11 answered before its list was ready");
    frame_end(slot);

    // second list of one number
    snaps_before = snaps;
    expect_list(12, 3, 1'b1);
    send_list(12, 3);
    send_list(12, 4);
    wait_done(11);
    repeat (20) @(negedge clk);
    if (snaps != snaps_before + 1) fail("duplicate list took a slot");
    frame(12, 1'b1, slot);
    frame_end(slot);

    // one snapshot at a time
    snap_delay = 80;
    expect_list(13, 1, 1'b1);
    expect_list(14, 1, 1'b1);
    send_list(13, 1);
    send_list(14, 1);
    if (first_accept_cycle < snap_done_cycle) fail("list start accepted while a snapshot was pending");
    snap_delay = 10;
    wait_done(13);
    repeat (20) @(negedge clk);
    frame(13, 1'b1, slot);
    frame_end(slot);
    frame(14, 1'b1, slot);
    frame_end(slot);

    // core reset in the middle of a list
    begin
      expect_t e;
      e.number = 15;
      e.count = 20;
      e.enable = 1'b1;
      snapped.push_back(e);
    end
    send_list(15, 20, 8);
    while (snapped.size() != 0) @(negedge clk);
    repeat (snap_delay + 5) @(negedge clk);
    rst = 1'b1;
    accepted.delete();
    snapped.delete();
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    send_rest(15, 8, 20);
    repeat (10) @(negedge clk);
    if (u_dut.state[0] != u_dut.FREE || u_dut.state[1] != u_dut.FREE) fail("features kept after reset");
    expect_list(16, 3, 1'b1);
    send_list(16, 3);
    wait_done(14);
    frame(16, 1'b0, slot_b);
    repeat (20) @(negedge clk);

    // lists behind a frame, in the mesh and waiting
    fake_delay = 400;
    expect_list(17, 6, 1'b1);
    send_list(17, 6);
    while (fake_idle) @(negedge clk);
    expect_list(18, 6, 1'b1);
    send_list(18, 6);
    repeat (40) @(negedge clk);
    accepted.delete();
    frame(19, 1'b0, slot);
    repeat (5) @(negedge clk);
    if (u_dut.state[0] != u_dut.MESH && u_dut.state[1] != u_dut.MESH) fail("list 17 left the mesh early");
    if (u_dut.state[0] == u_dut.COMPLETE || u_dut.state[1] == u_dut.COMPLETE) fail("list 18 kept");
    wait_done(15);
    repeat (10) @(negedge clk);
    if (u_dut.state[0] != u_dut.FREE || u_dut.state[1] != u_dut.FREE) fail("killed lists kept their slots");
    if (list_valid) fail("killed list handed over");
    fake_delay = 10;

    // list behind a frame while it is received
    snaps_before = snaps;
    begin
      expect_t e;
      e.number = 20;
      e.count = 30;
      e.enable = 1'b1;
      snapped.push_back(e);
    end
    send_list(20, 30, 10);
    frame(21, 1'b0, slot);
    send_rest(20, 10, 30);
    send_list(21, 5);
    repeat (20) @(negedge clk);
    if (snaps != snaps_before + 1) fail("list of a started frame took a slot");
    if (u_dut.state[0] != u_dut.FREE || u_dut.state[1] != u_dut.FREE) fail("discarded lists kept slots");
    expect_list(22, 2, 1'b1);
    send_list(22, 2);
    wait_done(16);
    frame(22, 1'b0, slot);

    // take in flight while the frame of the next list frees the offered slot
    take_offers = 1'b0;
    expect_list(23, 2, 1'b1);
    send_list(23, 2);
    expect_list(24, 2, 1'b1);
    send_list(24, 2);
    wait_done(18);
    begin
      int limit;
      int abort_cycle;
      int answer_cycle;
      logic offered;
      limit = cycle + 2000;
      while (!walk_offer_valid && cycle < limit) @(negedge clk);
      if (!walk_offer_valid) fail("list 23 not offered");
      offered = walk_offer_slot;
      frame_start_num = 4'(24);
      frame_start_valid = 1'b1;
      @(negedge clk);
      frame_start_valid = 1'b0;
      @(negedge clk);
      walk_offer_take = 1'b1;
      abort_cycle = 0;
      answer_cycle = 0;
      limit = cycle + 200;
      while ((abort_cycle == 0 || answer_cycle == 0) && cycle < limit) begin
        if (walk_abort && abort_cycle == 0) abort_cycle = cycle;
        if (frame_resp_valid && answer_cycle == 0) begin
          answer_cycle = cycle;
          slot = frame_resp_slot;
          if (!frame_resp_warp) fail("frame 24 not warped");
          if (frame_resp_slot == offered) fail("frame 24 answered with the freed slot");
        end
        @(negedge clk);
        walk_offer_take = 1'b0;
      end
      if (abort_cycle == 0) fail("take of the freed slot 23 not aborted");
      if (answer_cycle == 0) fail("frame 24 got no answer");
      if (answer_cycle != 0 && answer_cycle <= abort_cycle) begin
        fail($sformatf("frame 24 answered in cycle %0d before the walker was told to abort in cycle %0d",
                       answer_cycle, abort_cycle));
      end
    end
    frame_end(slot);

    // the same without a take: the answer waits until the offer is gone
    expect_list(25, 2, 1'b1);
    send_list(25, 2);
    expect_list(26, 2, 1'b1);
    send_list(26, 2);
    wait_done(20);
    begin
      int limit;
      int aborts_before;
      logic offered;
      logic offer_before;
      logic answered;
      aborts_before = aborts;
      limit = cycle + 2000;
      while (!walk_offer_valid && cycle < limit) @(negedge clk);
      if (!walk_offer_valid) fail("list 25 not offered");
      offered = walk_offer_slot;
      frame_start_num = 4'(26);
      frame_start_valid = 1'b1;
      offer_before = 1'b1;
      @(negedge clk);
      frame_start_valid = 1'b0;
      answered = 1'b0;
      limit = cycle + 200;
      while (!answered && cycle < limit) begin
        if (frame_resp_valid) begin
          answered = 1'b1;
          slot = frame_resp_slot;
          if (!frame_resp_warp || frame_resp_slot == offered) fail("frame 26 answered wrongly");
          if (offer_before) fail("frame 26 answered while the walker could still take the freed slot");
        end
        offer_before = walk_offer_valid && walk_offer_slot == offered;
        @(negedge clk);
      end
      if (!answered) fail("frame 26 got no answer");
      if (aborts != aborts_before) fail("abort for an offer that was never taken");
    end
    frame_end(slot);

    if (answers != 19) fail($sformatf("%0d answers to 19 frame starts", answers));
    $display("%0d lists handed over, %0d snapshots, %0d offers, %0d takes, %0d aborts, %0d dropped",
             lists_done, snaps, offers, takes, aborts, dropped);
    finished = 1'b1;
  end

endmodule
