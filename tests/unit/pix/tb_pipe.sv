module tb;
  import tnr_pkg::*;

  localparam int LANES = 2;
  localparam int WIDTH = 192;
  localparam int HEIGHT = 32;

  logic clk;
  logic rst;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  logic gclk_pix;
  logic gclk_cache;
  logic gclk_mesh;
  logic pix_active;

  tnr_clock_ctrl u_clock_ctrl (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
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
  logic        lane_active [LANES];

  logic              xf_req_valid [LANES];
  logic              xf_req_ready [LANES];
  logic              xf_req_slot [LANES];
  logic [8:0]        xf_req_cell [LANES];
  logic              xf_rsp_valid [LANES];
  logic [255:0]      xf_rsp_data [LANES];
  logic              tap_valid [LANES][4];
  logic              tap_ready [LANES][4];
  logic [3:0]        tap_bank [LANES][4];
  logic [7:0]        tap_addr [LANES][4];
  logic              tap_rvalid [LANES][4];
  logic [59:0]       tap_rdata [LANES][4];
  logic [PART_W-1:0] progress [LANES];
  logic              frame_toggle [LANES];
  logic [PART_W-1:0] part_ready;
  logic              part_ready_any;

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
    .active            (in_active)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tnr_warp_lane #(.LANES(LANES), .LANE(lane)) u_lane (
      .clk            (gclk_pix),
      .rst            (rst),
      .frm_valid      (frm_valid),
      .frm_warp       (frm_warp),
      .frm_slot       (frm_slot),
      .frm_cfg        (frm_cfg),
      .smp_valid      (smp_valid[lane]),
      .smp_ready      (smp_ready[lane]),
      .smp_data       (smp_data[lane]),
      .xf_req_valid   (xf_req_valid[lane]),
      .xf_req_ready   (xf_req_ready[lane]),
      .xf_req_slot    (xf_req_slot[lane]),
      .xf_req_cell    (xf_req_cell[lane]),
      .xf_rsp_valid   (xf_rsp_valid[lane]),
      .xf_rsp_data    (xf_rsp_data[lane]),
      .tap_valid      (tap_valid[lane]),
      .tap_ready      (tap_ready[lane]),
      .tap_bank       (tap_bank[lane]),
      .tap_addr       (tap_addr[lane]),
      .tap_rvalid     (tap_rvalid[lane]),
      .tap_rdata      (tap_rdata[lane]),
      .part_ready     (part_ready),
      .part_ready_any (part_ready_any),
      .walk_pass      ('0),
      .progress       (progress[lane]),
      .frame_toggle   (frame_toggle[lane]),
      .out_valid      (out_valid[lane]),
      .out_ready      (out_ready[lane]),
      .out_data       (out_data[lane]),
      .active         (lane_active[lane])
    );
  end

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
    .frm_slot          (frm_slot),
    .m_axis_pix_tdata  (m_tdata),
    .m_axis_pix_tvalid (m_tvalid),
    .m_axis_pix_tready (m_tready),
    .m_axis_pix_tlast  (m_tlast),
    .m_axis_pix_tuser  (m_tuser),
    .frame_done_valid  (frame_done_valid),
    .frame_done_slot   (frame_done_slot),
    .frame_count       (frame_count),
    .active            (out_active)
  );

  always_comb begin
    pix_active = in_active | out_active;
    for (int lane = 0; lane < LANES; lane++) begin
      pix_active = pix_active | lane_active[lane];
    end
  end

  // previous frame and identity transforms
  function automatic logic [9:0] image(int x, int y);
    int h;
    h = (x * 7919 + (y & 3) * 104729 + 12345) ^ (x * 31);
    h = h ^ (h >> 7);
    return 10'(h * 2654435 >> 5);
  endfunction

  function automatic logic [255:0] identity_cell(int cell_index);
    logic [255:0] k;
    int i;
    int j;
    i = cell_index % 24;
    j = cell_index / 24;
    k = '0;
    k[31:0] = 32'((WIDTH / 24) * 65536);
    k[95:64] = 32'(i * (WIDTH / 24) * 65536);
    k[159:128] = 32'((HEIGHT / 16) * 65536);
    k[191:160] = 32'(j * (HEIGHT / 16) * 65536);
    return k;
  endfunction

  int cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // frame answers and transform buffer
  int answer_at;
  bit answer_due;

  always @(posedge clk) begin
    frame_resp_valid <= 1'b0;
    if (rst) begin
      answer_due <= 1'b0;
    end else if (frame_start_valid) begin
      answer_due <= 1'b1;
      answer_at <= cycle + 3;
    end else if (answer_due && cycle >= answer_at) begin
      frame_resp_valid <= 1'b1;
      frame_resp_warp <= frame_start_num != 4'd9;
      frame_resp_slot <= 1'b0;
      answer_due <= 1'b0;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_xf
    int wait_left;
    bit busy;
    logic [8:0] cell_index;

    always @(posedge clk) begin
      xf_rsp_valid[lane] <= 1'b0;
      if (rst) begin
        xf_req_ready[lane] <= 1'b0;
        busy <= 1'b0;
      end else begin
        xf_req_ready[lane] <= 1'b1;
        if (xf_req_valid[lane] && xf_req_ready[lane]) begin
          busy <= 1'b1;
          wait_left <= 3;
          cell_index <= xf_req_cell[lane];
        end else if (busy) begin
          if (wait_left == 0) begin
            xf_rsp_valid[lane] <= 1'b1;
            xf_rsp_data[lane] <= identity_cell(int'(cell_index));
            busy <= 1'b0;
          end else begin
            wait_left <= wait_left - 1;
          end
        end
      end
    end
  end

  // crossbar that never loses
  for (genvar lane = 0; lane < LANES; lane++) begin : g_xbar
    for (genvar c = 0; c < 4; c++) begin : g_channel
      logic [59:0] pipe [3];
      logic        pipe_valid [3];

      always @(posedge gclk_pix) begin
        if (rst) begin
          tap_ready[lane][c] <= 1'b0;
          tap_rvalid[lane][c] <= 1'b0;
          pipe_valid <= '{1'b0, 1'b0, 1'b0};
        end else begin
          logic [59:0] word;
          int wx;
          wx = {tap_addr[lane][c], tap_bank[lane][c][1:0]};
          for (int k = 0; k < 6; k++) begin
            word[10*k +: 10] = image(6 * wx + k, int'(tap_bank[lane][c][3:2]));
          end
          tap_ready[lane][c] <= 1'b1;
          pipe_valid[0] <= tap_valid[lane][c] && tap_ready[lane][c];
          pipe[0] <= word;
          pipe_valid[1] <= pipe_valid[0];
          pipe[1] <= pipe[0];
          pipe_valid[2] <= pipe_valid[1];
          pipe[2] <= pipe[1];
          tap_rvalid[lane][c] <= pipe_valid[2];
          tap_rdata[lane][c] <= pipe[2];
        end
      end
    end
  end

  // stand-in walker, far ahead of every lane
  always @(posedge gclk_pix) begin
    if (rst) begin
      part_ready_any <= 1'b0;
    end else begin
      part_ready_any <= 1'b1;
      part_ready <= progress[0] + 12'd300;
    end
  end

  // source and sink
  typedef struct {
    logic [39:0] data;
    logic        last;
    logic [4:0]  user;
    int          sent_at;
    bit          settled;
  } beat_t;

  beat_t expected [$];
  int    errors;
  int    latency_max;
  int    latency_min;
  int    received;

  always @(posedge clk) begin
    if (rst) begin
      m_tready <= 1'b0;
    end else begin
      m_tready <= 1'b1;
      if (m_tvalid && m_tready) begin
        beat_t want;
        want = expected.pop_front();
        if (m_tdata !== want.data || m_tlast !== want.last || m_tuser !== want.user) begin
          if (errors < 6) begin
            $display("error: beat %0d is %h, expected %h", received, m_tdata, want.data);
          end
          errors++;
        end
        if (want.settled) begin
          latency_max = cycle - want.sent_at > latency_max ? cycle - want.sent_at : latency_max;
          latency_min = cycle - want.sent_at < latency_min ? cycle - want.sent_at : latency_min;
        end
        received++;
      end
    end
  end

  function automatic logic [9:0] blended(logic [9:0] cur, logic [9:0] prev);
    int difference;
    int weight;
    difference = int'(cur) - int'(prev);
    difference = difference < 0 ? -difference : difference;
    weight = int'(cfg_copy[0].blend[8 * (difference >> 5) +: 8]);
    return 10'((int'(cur) * (256 - weight) + int'(prev) * weight + 128) >> 8);
  endfunction

  task automatic send_frame(int number, bit warp, int gap);
    int beat_index;
    beat_index = 0;
    for (int plane = 0; plane < 3; plane++) begin
      int wp;
      int hp;
      wp = plane == 0 ? WIDTH : WIDTH / 2;
      hp = plane == 0 ? HEIGHT : HEIGHT / 2;
      for (int y = 0; y < hp; y++) begin
        for (int b = 0; b < wp / 4; b++) begin
          beat_t want;
          logic [39:0] data;
          data = {$urandom, $urandom};
          want.data = data;
          for (int k = 0; k < 4; k++) begin
            if (warp) begin
              want.data[10*k +: 10] = blended(data[10*k +: 10], image(4 * b + k, y));
            end
          end
          want.last = b == wp / 4 - 1;
          want.user = beat_index == 0 ? {4'(number), 1'b1} : 5'd0;
          want.settled = (plane > 0 || y > 0) && gap > 0;
          repeat (gap) @(negedge clk);
          s_tvalid = 1'b1;
          s_tdata = data;
          s_tlast = want.last;
          s_tuser = want.user;
          @(posedge clk);
          while (!s_tready) begin
            @(posedge clk);
          end
          want.sent_at = cycle;
          expected.push_back(want);
          @(negedge clk);
          s_tvalid = 1'b0;
          beat_index++;
        end
      end
    end
  endtask

  initial begin
    int bound;
    if (!$value$plusargs("bound=%d", bound)) bound = 22;
    errors = 0;
    received = 0;
    cycle = 0;
    latency_max = 0;
    latency_min = 1000;
    s_tvalid = 1'b0;
    s_tdata = '0;
    s_tlast = 1'b0;
    s_tuser = '0;
    cfg_copy[0] = '0;
    cfg_copy[0].enable = 1'b1;
    cfg_copy[0].width = 13'(WIDTH);
    cfg_copy[0].height = 13'(HEIGHT);
    cfg_copy[0].rcp_cw = 16'(65536 * 24 / WIDTH);
    cfg_copy[0].rcp_ch = 16'(65536 * 16 / HEIGHT);
    for (int k = 0; k < 32; k++) begin
      cfg_copy[0].blend[8*k +: 8] = 8'(180 - 5 * k);
    end
    cfg_copy[1] = cfg_copy[0];

    rst = 1'b1;
    repeat (5) @(negedge clk);
    rst = 1'b0;

    // lone beats, then a dense frame
    send_frame(7, 1'b1, 40);
    send_frame(9, 1'b0, 40);
    send_frame(11, 1'b1, 0);

    while (expected.size() != 0 && cycle < 2000000) begin
      @(negedge clk);
    end
    repeat (40) @(negedge clk);
    if (expected.size() != 0) begin
      $display("error: %0d beats missing", expected.size());
      errors++;
    end
    if (latency_max > bound) begin
      $display("error: latency %0d above %0d", latency_max, bound);
      errors++;
    end
    if (pix_active) begin
      $display("error: the sample path is still active");
      errors++;
    end
    $display("figures: %0d beats, handshake to handshake %0d to %0d cycles", received,
             latency_min, latency_max);
    if (errors != 0) begin
      $error("pipe: %0d errors", errors);
    end else begin
      $display("pipe: beats match, latency within %0d", bound);
    end
    $finish;
  end

endmodule
