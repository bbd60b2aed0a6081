module pix_harness
  import tnr_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic clk,
  output logic done,
  output int   errors
);

  localparam int FRAMES = 12;

  logic rst;
  logic scan_en;
  logic gclk_pix;
  logic gclk_cache;
  logic gclk_mesh;
  logic pix_active;

  tnr_clock_ctrl u_clock_ctrl (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .pix_active   (pix_active),
    .cache_active (1'b0),
    .mesh_active  (1'b0),
    .gclk_pix     (gclk_pix),
    .gclk_cache   (gclk_cache),
    .gclk_mesh    (gclk_mesh)
  );

  logic [39:0] s_tdata;
  logic        s_tvalid;
  logic        s_tready;
  logic        s_tlast;
  logic [4:0]  s_tuser;
  cfg_t        cfg_copy [2];
  logic        frame_start_valid;
  logic [3:0]  frame_start_num;
  logic        frame_resp_valid;
  logic        frame_resp_warp;
  logic        frame_resp_slot;
  logic        frm_valid;
  logic        frm_warp;
  logic        frm_slot;
  cfg_t        frm_cfg;
  logic        smp_valid [LANES];
  logic        smp_ready [LANES];
  logic [9:0]  smp_data [LANES];
  logic        meta_valid;
  logic        meta_ready;
  logic        meta_last;
  logic [4:0]  meta_user;
  logic        meta_frame_end;
  logic        meta_first;
  logic        out_first;
  logic        out_valid [LANES];
  logic        out_ready [LANES];
  logic [9:0]  out_data [LANES];
  logic [39:0] m_tdata;
  logic        m_tvalid;
  logic        m_tready;
  logic        m_tlast;
  logic [4:0]  m_tuser;
  logic        frame_done_valid;
  logic        frame_done_slot;
  logic [11:0] frame_count;
  logic        in_active;
  logic        out_active;
  logic        lanes_active;

  tnr_pix_in #(.LANES(LANES)) u_pix_in (
    .clk               (clk),
    .gclk              (gclk_pix),
    .rst               (rst),
    .s_axis_pix_tdata  (s_tdata),
    .s_axis_pix_tvalid (s_tvalid),
    .s_axis_pix_tready (s_tready),
    .s_axis_pix_tlast  (s_tlast),
    .s_axis_pix_tuser  (s_tuser),
    .cfg_copy          (cfg_copy),
    .frame_start_valid (frame_start_valid),
    .frame_start_num   (frame_start_num),
    .frame_resp_valid  (frame_resp_valid),
    .frame_resp_warp   (frame_resp_warp),
    .frame_resp_slot   (frame_resp_slot),
    .frm_valid         (frm_valid),
    .frm_warp          (frm_warp),
    .frm_slot          (frm_slot),
    .frm_cfg           (frm_cfg),
    .smp_valid         (smp_valid),
    .smp_ready         (smp_ready),
    .smp_data          (smp_data),
    .meta_valid        (meta_valid),
    .meta_ready        (meta_ready),
    .meta_last         (meta_last),
    .meta_user         (meta_user),
    .meta_frame_end    (meta_frame_end),
    .meta_first        (meta_first),
    .active            (in_active)
  );

  tnr_pix_out #(.LANES(LANES)) u_pix_out (
    .clk               (gclk_pix),
    .rst               (rst),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .meta_valid        (meta_valid),
    .meta_ready        (meta_ready),
    .meta_last         (meta_last),
    .meta_user         (meta_user),
    .meta_frame_end    (meta_frame_end),
    .meta_first        (meta_first),
    .frm_slot          (frm_slot),
    .m_axis_pix_tdata  (m_tdata),
    .m_axis_pix_tvalid (m_tvalid),
    .m_axis_pix_tready (m_tready),
    .m_axis_pix_tlast  (m_tlast),
    .m_axis_pix_tuser  (m_tuser),
    .out_first         (out_first),
    .frame_done_valid  (frame_done_valid),
    .frame_done_slot   (frame_done_slot),
    .frame_count       (frame_count),
    .active            (out_active)
  );

  assign pix_active = in_active | out_active | lanes_active;

  int mutate;
  int quick;
  int latency_bound;
  int source_gap;
  int sink_stall;
  int lane_stall;
  int cycle;
  int gated;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    gated <= gated + int'(!u_clock_ctrl.pix_enable);
  end

  // stand-in lanes mark every sample with their number
  function automatic logic [9:0] mark(int lane, logic [9:0] sample);
    return sample ^ 10'((lane * 37 + 5) & 1023);
  endfunction

  logic [LANES-1:0] lane_busy;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [9:0] queue [$];
    int         due [$];
    int         now;

    always @(posedge gclk_pix) begin
      now <= now + 1;
      if (rst) begin
        smp_ready[lane] <= 1'b0;
        out_valid[lane] <= 1'b0;
        queue.delete();
        due.delete();
      end else begin
        if (frm_valid && (queue.size() != 0 || out_valid[lane])) begin
          $display("error: LANES=%0d frame broadcast while lane %0d holds a sample", LANES, lane);
          errors++;
        end
        if (smp_valid[lane] && smp_ready[lane]) begin
          queue.push_back(smp_data[lane]);
          due.push_back(now + 1 + (($urandom % 100) < lane_stall ? $urandom % 12 : 0));
        end
        smp_ready[lane] <= queue.size() < 6 && ($urandom % 100) >= lane_stall;
        if (out_valid[lane] && out_ready[lane]) begin
          out_valid[lane] <= 1'b0;
        end
        if ((!out_valid[lane] || out_ready[lane]) && queue.size() != 0 && due[0] <= now) begin
          out_valid[lane] <= 1'b1;
          out_data[lane] <= mark(lane, queue.pop_front());
          void'(due.pop_front());
        end
      end
    end

    assign lane_busy[lane] = queue.size() != 0 || out_valid[lane];
  end

  assign lanes_active = |lane_busy;

  // stand-in frame pairing
  bit          answer_due;
  int          answer_at;
  bit          answer_warp;
  bit          answer_slot;
  int          starts;
  bit          warp_of [$];
  bit          slot_of [$];

  always @(posedge clk) begin
    frame_resp_valid <= 1'b0;
    if (rst) begin
      answer_due <= 1'b0;
    end else begin
      if (frame_start_valid) begin
        if (answer_due) begin
          $display("error: LANES=%0d second frame start before the answer", LANES);
          errors++;
        end
        answer_due <= 1'b1;
        answer_at <= cycle + 1 + (quick ? 0 : $urandom % 4 == 0 ? $urandom % 300 : $urandom % 4);
        answer_warp <= warp_of[starts];
        answer_slot <= slot_of[starts];
        if (frame_start_num != 4'(starts + 3)) begin
          $display("error: LANES=%0d frame start %0d carries number %0d", LANES, starts,
                   frame_start_num);
          errors++;
        end
        starts <= starts + 1;
      end else if (answer_due && cycle >= answer_at) begin
        frame_resp_valid <= 1'b1;
        frame_resp_warp <= answer_warp;
        frame_resp_slot <= answer_slot;
        answer_due <= 1'b0;
      end
    end
  end

  // frame broadcasts
  bit opened [$];

  always @(posedge gclk_pix) begin
    if (!rst && frm_valid) begin
      if (frm_warp !== warp_of[opened.size()] || frm_slot !== slot_of[opened.size()]) begin
        $display("error: LANES=%0d broadcast of frame %0d has warp %0d slot %0d", LANES,
                 opened.size(), frm_warp, frm_slot);
        errors++;
      end
      if (frm_cfg.height !== cfg_copy[frm_slot].height) begin
        $display("error: LANES=%0d broadcast copy is not the slot's", LANES);
        errors++;
      end
      opened.push_back(1'b1);
    end
  end

  // sink
  typedef struct {
    logic [39:0] data;
    logic        last;
    logic [4:0]  user;
    int          sent_at;
    bit          lone;
    bit          settled;
  } beat_t;

  beat_t expected [$];
  int    done_expected [$];
  int    beats_out;
  int    latency_max;
  int    dones;
  int    done_pulses;
  int    frames_seen;

  always @(posedge clk) begin
    if (rst) begin
      m_tready <= 1'b0;
    end else begin
      m_tready <= ($urandom % 100) >= sink_stall;
      // the pulse follows the handshake of the frame's last beat
      if (frame_done_valid) begin
        if (done_expected.size() == 0 || done_expected[0] != beats_out) begin
          $display("error: LANES=%0d frame done after beat %0d", LANES, beats_out);
          errors++;
        end else begin
          void'(done_expected.pop_front());
        end
        while (dones < FRAMES && !warp_of[dones]) begin
          dones++;
        end
        if (frame_done_slot !== slot_of[dones]) begin
          $display("error: LANES=%0d frame done slot %0d", LANES, frame_done_slot);
          errors++;
        end
        dones++;
        done_pulses++;
      end
      if (m_tvalid && m_tready) begin
        if (expected.size() == 0) begin
          $display("error: LANES=%0d beat %h with none expected", LANES, m_tdata);
          errors++;
        end else begin
          beat_t want;
          want = expected.pop_front();
          if (m_tdata !== want.data || m_tlast !== want.last || m_tuser !== want.user) begin
            if (errors < 6) begin
              $display("error: LANES=%0d beat %0d is %h last %0d user %h, expected %h %0d %h",
                       LANES, beats_out, m_tdata, m_tlast, m_tuser, want.data, want.last,
                       want.user);
            end
            errors++;
          end
          if (cycle - want.sent_at > latency_max && sink_stall == 0 && lane_stall == 0 &&
              quick != 0 && want.settled && want.lone) begin
            latency_max = cycle - want.sent_at;
          end
          frames_seen += int'(m_tuser[0]);
        end
        beats_out++;
      end
    end
  end

  // source
  int beats_sent;

  task automatic send_beat(logic [39:0] data, logic last, logic [4:0] user, output int sent_at);
    while (($urandom % 100) < source_gap) begin
      s_tvalid = 1'b0;
      @(negedge clk);
    end
    s_tvalid = 1'b1;
    s_tdata = data;
    s_tlast = last;
    s_tuser = user;
    @(posedge clk);
    while (!s_tready) begin
      @(posedge clk);
    end
    sent_at = cycle;
    @(negedge clk);
    s_tvalid = 1'b0;
  endtask

  // a beat is lone when the lanes have taken the one before, at one sample a lane and cycle
  int last_sent_at = 0;

  // frame of H luma rows and H chroma rows of half width
  task automatic send_frame(int number, int width, int height);
    int beat_index;
    int rows;
    beat_index = 0;
    rows = height + 2 * (height / 2);
    for (int row = 0; row < rows; row++) begin
      int beats;
      beats = (row < height ? width : width / 2) / 4;
      for (int b = 0; b < beats; b++) begin
        logic [39:0] data;
        beat_t want;
        data = {$urandom, $urandom};
        want.data = data;
        for (int k = 0; k < 4; k++) begin
          want.data[10*k +: 10] = mark((4 * b + k + int'(mutate == 2)) % LANES, data[10*k +: 10]);
        end
        want.last = b == beats - 1;
        want.user = beat_index == 0 ? {4'(number), 1'b1} : 5'd0;
        want.settled = row > 0;
        send_beat(data, want.last, want.user, want.sent_at);
        want.lone = want.sent_at - last_sent_at >= (4 + LANES - 1) / LANES;
        last_sent_at = want.sent_at;
        expected.push_back(want);
        beats_sent++;
        beat_index++;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("mutate=%d", mutate)) mutate = 0;
    if (!$value$plusargs("quick=%d", quick)) quick = 0;
    if (!$value$plusargs("latency=%d", latency_bound)) latency_bound = 0;
    if (!$value$plusargs("gap=%d", source_gap)) source_gap = 20;
    if (!$value$plusargs("sink=%d", sink_stall)) sink_stall = 25;
    if (!$value$plusargs("lanestall=%d", lane_stall)) lane_stall = 15;
    done = 1'b0;
    errors = 0;
    cycle = 0;
    gated = 0;
    starts = 0;
    dones = 0;
    done_pulses = 0;
    beats_out = 0;
    latency_max = 0;
    frames_seen = 0;
    scan_en = 1'b0;
    s_tvalid = 1'b0;
    s_tdata = '0;
    s_tlast = 1'b0;
    s_tuser = '0;
    cfg_copy[0] = '0;
    cfg_copy[1] = '0;
    cfg_copy[0].height = 13'd6;
    cfg_copy[1].height = 13'd4;
    for (int f = 0; f < FRAMES; f++) begin
      warp_of.push_back(1'($urandom));
      slot_of.push_back(1'($urandom));
    end
    if (mutate == 1) begin
      cfg_copy[1].height = 13'd5;
    end

    rst = 1'b1;
    repeat (5) @(negedge clk);
    rst = 1'b0;

    // beats before the first frame start are dropped
    for (int b = 0; b < 5; b++) begin
      int ignored;
      send_beat({$urandom, $urandom}, b == 4, 5'd0, ignored);
    end

    beats_sent = 0;
    for (int f = 0; f < FRAMES; f++) begin
      int height;
      int width;
      height = slot_of[f] ? 4 : 6;
      width = f % 3 == 0 ? 40 : f % 3 == 1 ? 56 : 24;
      send_frame(f + 3, width, height);
      if (warp_of[f]) begin
        done_expected.push_back(beats_sent);
      end
      // idle gaps close the gate
      if (f % 4 == 3) begin
        repeat (60) @(negedge clk);
      end
    end

    while (expected.size() != 0 && cycle < 2000000) begin
      @(negedge clk);
    end
    repeat (40) @(negedge clk);
    if (expected.size() != 0) begin
      $display("error: LANES=%0d %0d beats missing", LANES, expected.size());
      errors++;
    end
    if (done_expected.size() != 0) begin
      $display("error: LANES=%0d %0d frame ends missing", LANES, done_expected.size());
      errors++;
    end
    if (frame_count != 12'(FRAMES) || frames_seen != FRAMES) begin
      $display("error: LANES=%0d frame_count %0d, %0d first beats seen", LANES, frame_count,
               frames_seen);
      errors++;
    end
    if (latency_bound != 0 && latency_max > latency_bound) begin
      $display("error: LANES=%0d latency %0d above %0d", LANES, latency_max, latency_bound);
      errors++;
    end
    if (pix_active) begin
      $display("error: LANES=%0d still active when idle", LANES);
      errors++;
    end
    $display("figures LANES=%0d: %0d beats, %0d frame ends, %0d of %0d cycles gated, latency %0d",
             LANES, beats_out, done_pulses, gated, cycle, latency_max);
    $display("pix LANES=%0d: %0d errors", LANES, errors);
    done = 1'b1;
  end

endmodule
