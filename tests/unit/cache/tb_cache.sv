module tb_cache;
  import tnr_pkg::*;

  parameter int LANES = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;
  int   errors = 0;
  int   sabotage = 0;

  always #1 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string what);
    errors++;
    $error("cycle %0d: %s", cycle, what);
    if (errors > 20) $fatal(1, "tb_cache: too many errors");
  endtask

  // frame and transform set-up, shared by the models
  int  width = 512;
  int  height = 32;
  int  image = 1;
  real m00 [2] = '{1.0, 1.0};
  real m01 [2] = '{0.0, 0.0};
  real m10 [2] = '{0.0, 0.0};
  real m11 [2] = '{1.0, 1.0};
  real tx [2] = '{0.0, 0.0};
  real ty [2] = '{0.0, 0.0};
  real gq [2] = '{0.0, 0.0};
  bit  flagged [2][384];
  bit  sheared [2][384];
  int  frame_slot = 0;

  // cell sizes in 1/16 luma sample and their reciprocals
  // IDLE is the walker's first state; the enum item is not named across the hierarchy,
  // because Verilator 5.046 stopped with an internal error on it in some build folders
  function automatic bit walker_idle();
    return 3'(u_dut.state) == 3'd0;
  endfunction

  function automatic longint cell_width(int frame_width);
    return longint'((2 * frame_width + 2) / 3);
  endfunction

  function automatic longint rcp(longint size);
    return ((64'sd1 <<< 32) + size / 2) / size;
  endfunction

  function automatic logic [255:0] coeff_word(int slot, int cell_index);
    int          i;
    int          j;
    real         cw;
    real         ch;
    real         x0;
    real         y0;
    real         shear;
    logic [31:0] a, b, c, d, e, f;
    logic [27:0] g;
    if (flagged[slot][cell_index]) return {1'b1, 255'd0};
    i = cell_index % 24;
    j = cell_index / 24;
    cw = real'(cell_width(width)) / 16.0;
    ch = real'(height) / 16.0;
    x0 = i * cw;
    y0 = j * ch;
    shear = sheared[slot][cell_index] ? 1.5 : m10[slot];
    a = 32'(longint'($rtoi(m00[slot] * cw * 65536.0)));
    b = 32'(longint'($rtoi(m01[slot] * ch * 65536.0)));
    c = 32'(longint'($rtoi((m00[slot] * x0 + m01[slot] * y0 + tx[slot]) * 65536.0)));
    d = 32'(longint'($rtoi(shear * cw * 65536.0)));
    e = 32'(longint'($rtoi(m11[slot] * ch * 65536.0)));
    f = 32'(longint'($rtoi((shear * x0 + m11[slot] * y0 + ty[slot]) * 65536.0)));
    g = 28'(longint'($rtoi(gq[slot] * 16777216.0)));
    return {1'b0, 3'd0, 28'd0, 4'd0, g, f, e, d, c, b, a};
  endfunction

  // position of a sample, as the specification gives it
  function automatic void position(logic [255:0] cf, int u, int v, bit chroma, output int x, output int y);
    longint a, b, c, d, e, f, g, h, p, q, dn, dq, r, xx, yy;
    a = longint'(signed'(cf[31:0]));
    b = longint'(signed'(cf[63:32]));
    c = longint'(signed'(cf[95:64]));
    d = longint'(signed'(cf[127:96]));
    e = longint'(signed'(cf[159:128]));
    f = longint'(signed'(cf[191:160]));
    g = longint'(signed'(cf[219:192]));
    h = longint'(signed'(cf[251:224]));
    p = a * u + b * v;
    q = d * u + e * v;
    dn = g * u + h * v + (64'sd1 <<< 40);
    dq = dn >>> 24;
    if (dq < 32768) dq = 32768;
    if (dq > 131071) dq = 131071;
    r = (64'sd1 <<< 34) / dq;
    xx = ((c >>> 11) <<< 24) + (p >>> 21) * r;
    yy = ((f >>> 11) <<< 24) + (q >>> 21) * r;
    if (chroma) begin
      xx = (xx + (64'sd1 <<< 24)) >>> 25;
      yy = (yy + (64'sd1 <<< 24)) >>> 25;
    end else begin
      xx = (xx + (64'sd1 <<< 23)) >>> 24;
      yy = (yy + (64'sd1 <<< 23)) >>> 24;
    end
    x = int'(xx);
    y = int'(yy);
  endfunction

  function automatic int plane_width(int plane);
    return plane == 0 ? width : width / 2;
  endfunction

  function automatic int plane_height(int plane);
    return plane == 0 ? height : height / 2;
  endfunction

  function automatic int clamp(int value, int size);
    if (value < 0) return 0;
    if (value > size - 1) return size - 1;
    return value;
  endfunction

  function automatic int floor32(int value);
    return value >>> 5;
  endfunction

  // cell_index and cell_index coordinates of a sample
  function automatic void locate(int plane, int row, int s, output int cell_index, output int u, output int v);
    longint ux, vy;
    int     i, j;
    ux = longint'(plane == 0 ? s : 2 * s) * rcp(cell_width(width));
    vy = longint'(plane == 0 ? row : 2 * row) * rcp(height);
    i = (ux >>> 28) > 23 ? 23 : int'(ux >>> 28);
    j = (vy >>> 28) > 15 ? 15 : int'(vy >>> 28);
    u = (ux >>> 12) - (longint'(i) <<< 16) > 65535 ? 65535 : int'((ux >>> 12) - (longint'(i) <<< 16));
    v = (vy >>> 12) - (longint'(j) <<< 16) > 65535 ? 65535 : int'((vy >>> 12) - (longint'(j) <<< 16));
    cell_index = 24 * j + i;
  endfunction

  function automatic void sample_position(int plane, int row, int s, output int x, output int y,
                                          output bit is_flagged);
    int cell_index, u, v;
    locate(plane, row, s, cell_index, u, v);
    position(coeff_word(frame_slot, cell_index), u, v, plane != 0, x, y);
    is_flagged = flagged[frame_slot][cell_index];
  endfunction

  // expected parts of the frame
  typedef struct {
    int number;
    int plane;
    bit pass;
    int bx_lo;
    int bx_hi;
    int by_lo;
    int by_hi;
  } part_t;

  part_t parts [$];
  part_t part_of [int];

  task automatic plan_frame();
    int q;
    parts.delete();
    part_of.delete();
    q = 0;
    for (int plane = 0; plane < 3; plane++) begin
      for (int row = 0; row < plane_height(plane); row++) begin
        for (int first = 0; first < plane_width(plane); first += LANES) begin
          int last, cell0, cell_index, u, v, boundary;
          last = first + LANES - 1 < plane_width(plane) - 1 ? first + LANES - 1 : plane_width(plane) - 1;
          locate(plane, row, first, cell0, u, v);
          boundary = last + 1;
          for (int s = last; s > first; s--) begin
            locate(plane, row, s, cell_index, u, v);
            if (cell_index != cell0) boundary = s;
          end
          for (int k = 0; k < 2; k++) begin
            int    lo, hi, x0, y0, x1, y1, xmin, xmax, ymin, ymax;
            bit    f0, f1;
            part_t p;
            if (k == 1 && boundary > last) break;
            lo = k == 0 ? first : boundary;
            hi = k == 0 ? boundary - 1 : last;
            sample_position(plane, row, lo, x0, y0, f0);
            sample_position(plane, row, hi, x1, y1, f1);
            xmin = (x0 < x1 ? x0 : x1) - 2;
            xmax = (x0 < x1 ? x1 : x0) + 2;
            ymin = (y0 < y1 ? y0 : y1) - 2;
            ymax = (y0 < y1 ? y1 : y0) + 2;
            p.number = 2 * q + k;
            p.plane = plane;
            p.bx_lo = clamp(floor32(xmin), plane_width(plane)) / 24;
            p.bx_hi = clamp(floor32(xmax) + 1, plane_width(plane)) / 24;
            p.by_lo = clamp(floor32(ymin), plane_height(plane)) / 2;
            p.by_hi = clamp(floor32(ymax) + 1, plane_height(plane)) / 2;
            p.pass = f0 || p.by_hi - p.by_lo > 1 || p.bx_hi - p.bx_lo >= 256;
            parts.push_back(p);
            part_of[p.number] = p;
          end
          q++;
        end
      end
    end
  endtask

  // memory image
  function automatic logic [59:0] word(int img, int plane, int y, int wx);
    logic [63:0] hash;
    hash = 64'(img) * 64'h9e3779b97f4a7c15 ^ 64'(plane * 1000003 + y * 8191 + wx) * 64'hc2b2ae3d27d4eb4f;
    hash = hash ^ (hash >> 29);
    return hash[59:0];
  endfunction

  localparam logic [31:0] BASE [3] = '{32'h0000_1000, 32'h0000_2000, 32'h0000_3000};
  int stride [2];

  // device under test with the real crossbar
  cfg_t             cfg_copy [2];
  logic             walk_offer_valid = 1'b0;
  logic             walk_offer_slot = 1'b0;
  logic             walk_offer_take;
  logic             walk_abort = 1'b0;
  logic             walk_frame;
  logic             xf_req_valid;
  logic             xf_req_ready;
  logic             xf_req_slot;
  logic [8:0]       xf_req_cell;
  logic             xf_rsp_valid;
  logic [255:0]     xf_rsp_data;
  logic [11:0]      lane_progress [LANES];
  logic             lane_frame_toggle [LANES];
  logic [11:0]      part_ready;
  logic             part_ready_any;
  logic [255:0]     walk_pass;
  logic             fill_valid;
  logic [1:0][3:0]  fill_bank;
  logic [7:0]       fill_addr;
  logic [1:0][63:0] fill_data;
  logic             fill_written;
  logic             m_axi_arvalid;
  logic             m_axi_arready;
  logic [39:0]      m_axi_araddr;
  logic [7:0]       m_axi_arlen;
  logic             m_axi_rvalid;
  logic             m_axi_rready;
  logic [127:0]     m_axi_rdata;
  logic [1:0]       m_axi_rresp;
  logic             m_axi_rlast;
  logic             axi_error;
  logic             active;
  logic             tap_valid [LANES][4];
  logic             tap_ready [LANES][4];
  logic [3:0]       tap_bank [LANES][4];
  logic [7:0]       tap_addr [LANES][4];
  logic             tap_rvalid [LANES][4];
  logic [59:0]      tap_rdata [LANES][4];
  logic             xbar_active;

  tnr_cache_ctrl #(.LANES(LANES)) u_dut (
    .clk               (clk),
    .rst               (rst),
    .cfg_copy          (cfg_copy),
    .walk_offer_valid  (walk_offer_valid),
    .walk_offer_slot   (walk_offer_slot),
    .walk_offer_take   (walk_offer_take),
    .walk_abort        (walk_abort),
    .walk_frame        (walk_frame),
    .xf_req_valid      (xf_req_valid),
    .xf_req_ready      (xf_req_ready),
    .xf_req_slot       (xf_req_slot),
    .xf_req_cell       (xf_req_cell),
    .xf_rsp_valid      (xf_rsp_valid),
    .xf_rsp_data       (xf_rsp_data),
    .lane_progress     (lane_progress),
    .lane_frame_toggle (lane_frame_toggle),
    .part_ready        (part_ready),
    .part_ready_any    (part_ready_any),
    .walk_pass         (walk_pass),
    .fill_valid        (fill_valid),
    .fill_bank         (fill_bank),
    .fill_addr         (fill_addr),
    .fill_data         (fill_data),
    .fill_written      (fill_written),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (m_axi_arready),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (m_axi_rready),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rlast       (m_axi_rlast),
    .axi_error         (axi_error),
    .active            (active)
  );

  tnr_tap_xbar #(.LANES(LANES)) u_xbar (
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
    .active       (xbar_active)
  );

  // transform buffer client: one request, one response some cycles later
  int  xf_wait = -1;
  int  xf_cell;
  bit  xf_slot;

  always @(posedge clk) begin
    if (rst) begin
      xf_req_ready <= 1'b0;
      xf_rsp_valid <= 1'b0;
      xf_wait = -1;
    end else begin
      xf_rsp_valid <= 1'b0;
      if (xf_req_valid && xf_req_ready) begin
        if (xf_wait >= 0) fail("second transform request while one is outstanding");
        xf_wait = $urandom_range(6, 2);
        xf_cell = int'(xf_req_cell);
        xf_slot = xf_req_slot;
      end else if (xf_wait > 0) begin
        xf_wait--;
      end else if (xf_wait == 0) begin
        xf_rsp_valid <= 1'b1;
        xf_rsp_data <= coeff_word(int'(xf_slot), xf_cell);
        xf_wait = -1;
      end
      xf_req_ready <= $urandom_range(3) != 0;
    end
  end

  // AXI read memory
  typedef struct {
    int  due;
    int  plane;
    int  y;
    int  bx;
  } burst_t;

  burst_t bursts [$];
  int     beat = 0;
  int     accepted = 0;
  int     completed = 0;
  int     error_beat = -1;
  int     beats_served = 0;
  int     latency_max = 24;
  int     bursts_in_frame = 0;

  function automatic bit decode(logic [39:0] address, output burst_t b);
    longint offset;
    for (int p = 2; p >= 0; p--) begin
      offset = longint'(address) - (longint'(BASE[p]) <<< 8);
      if (offset >= 0) begin
        int s;
        s = stride[p == 0 ? 0 : 1];
        b.plane = p;
        b.y = int'(offset / s);
        b.bx = int'((offset % s) / 32);
        return (offset % s) % 32 == 0 && b.y < plane_height(p) && b.bx * 24 < plane_width(p);
      end
    end
    return 0;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      m_axi_arready <= 1'b0;
      m_axi_rvalid <= 1'b0;
      bursts.delete();
      beat = 0;
      accepted = 0;
      completed = 0;
    end else begin
      if (m_axi_rvalid && !m_axi_rready) fail("rready low outside reset");
      if (m_axi_arvalid && m_axi_arready) begin
        burst_t b;
        if (m_axi_arlen !== 8'd1) fail("arlen is not 1");
        if (!decode(m_axi_araddr, b)) fail($sformatf("address %h is no line row", m_axi_araddr));
        b.due = cycle + $urandom_range(latency_max, 2);
        bursts.push_back(b);
        accepted++;
        bursts_in_frame++;
        if (accepted - completed > MAX_OUTSTANDING) fail("more than 32 bursts outstanding");
      end
      if (m_axi_rvalid && m_axi_rready) begin
        beat++;
        beats_served++;
        if (m_axi_rlast) begin
          void'(bursts.pop_front());
          beat = 0;
          completed++;
        end
      end
      m_axi_rvalid <= 1'b0;
      if (bursts.size() > 0 && bursts[0].due <= cycle && $urandom_range(3) != 0) begin
        burst_t b;
        b = bursts[0];
        m_axi_rvalid <= 1'b1;
        m_axi_rlast <= beat == 1;
        m_axi_rresp <= beats_served == error_beat ? 2'b10 : 2'b00;
        m_axi_rdata <= {4'ha, word(sabotage == 5 && completed == 100 ? image + 1 : image, b.plane, b.y,
                                   4 * b.bx + 2 * beat + 1),
                        4'h5, word(image, b.plane, b.y, 4 * b.bx + 2 * beat)};
      end
      m_axi_arready <= $urandom_range(3) != 0;
    end
  end

  // lanes: taps through the crossbar, progress and frame toggles
  typedef struct packed {
    logic [3:0] bank;
    logic [7:0] addr;
  } request_t;

  typedef struct {
    int          sample;
    logic [59:0] data;
  } expect_t;

  // queue arrays get a second lane at one lane, because Verilator mixes up the
  // queues of an array whose dimension is 1
  localparam int QUEUE_LANES = LANES > 1 ? LANES : 2;

  request_t pending [QUEUE_LANES][4][$];
  expect_t  expected [QUEUE_LANES][4][$];
  logic     drive_valid [LANES][4];
  request_t drive_request [LANES][4];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar t = 0; t < 4; t++) begin : g_channel
      assign tap_valid[l][t] = drive_valid[l][t];
      assign tap_bank[l][t] = drive_request[l][t].bank;
      assign tap_addr[l][t] = drive_request[l][t].addr;
    end
  end

  bit lane_running [LANES];
  bit lane_finished [LANES];
  bit lane_saw_low [LANES];
  int lane_plane [LANES];
  int lane_row [LANES];
  int lane_s [LANES];
  int lane_row_base [LANES];
  int lane_sample_id [LANES];
  int lane_next_part [LANES];
  int lane_progress_full [LANES];
  int lane_stall_percent = 0;
  int lane_hold [LANES];
  int inflight_part [QUEUE_LANES][$];
  int inflight_left [QUEUE_LANES][$];
  int inflight_id [QUEUE_LANES][$];
  int taps_checked = 0;
  int samples_passed = 0;
  int ready_waits = 0;

  function automatic int part_number(int plane, int row_base, int row, int s);
    int cell0, cell_index, u, v, first;
    first = (s / LANES) * LANES;
    locate(plane, row, first, cell0, u, v);
    locate(plane, row, s, cell_index, u, v);
    return 2 * (row_base + s / LANES) + (cell_index != cell0 ? 1 : 0);
  endfunction

  task automatic lane_start(int l);
    lane_running[l] = 1;
    lane_finished[l] = 0;
    lane_plane[l] = 0;
    lane_row[l] = 0;
    lane_s[l] = l;
    lane_row_base[l] = 0;
    lane_next_part[l] = part_number(0, 0, 0, l);
  endtask

  function automatic void lane_step(int l);
    lane_s[l] += LANES;
    if (lane_s[l] >= plane_width(lane_plane[l])) begin
      lane_row_base[l] += (plane_width(lane_plane[l]) + LANES - 1) / LANES;
      lane_s[l] = l;
      lane_row[l]++;
      if (lane_row[l] >= plane_height(lane_plane[l])) begin
        lane_row[l] = 0;
        lane_plane[l]++;
      end
    end
  endfunction

  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst) begin
        lane_progress[l] <= '0;
        lane_frame_toggle[l] <= 1'b0;
        lane_running[l] = 0;
        lane_finished[l] = 0;
        lane_saw_low[l] = 1;
        lane_progress_full[l] = 0;
        inflight_part[l].delete();
        inflight_left[l].delete();
        inflight_id[l].delete();
        for (int t = 0; t < 4; t++) begin
          drive_valid[l][t] <= 1'b0;
          pending[l][t].delete();
          expected[l][t].delete();
        end
      end else begin
        if (!part_ready_any) lane_saw_low[l] = 1;

        // returns in order on each channel
        for (int t = 0; t < 4; t++) begin
          if (tap_rvalid[l][t]) begin
            if (expected[l][t].size() == 0) begin
              fail($sformatf("lane %0d channel %0d: unexpected return", l, t));
            end else begin
              expect_t e;
              e = expected[l][t].pop_front();
              taps_checked++;
              if (tap_rdata[l][t] !== e.data) begin
                fail($sformatf("lane %0d channel %0d sample %0d: word %h, expected %h", l, t,
                               e.sample, tap_rdata[l][t], e.data));
              end
              for (int k = 0; k < inflight_id[l].size(); k++) begin
                if (inflight_id[l][k] == e.sample) inflight_left[l][k]--;
              end
            end
          end
        end
        while (inflight_left[l].size() > 0 && inflight_left[l][0] == 0) begin
          void'(inflight_part[l].pop_front());
          void'(inflight_left[l].pop_front());
          void'(inflight_id[l].pop_front());
        end

        // next sample once its part is ready
        if (lane_hold[l] > 0) lane_hold[l]--;
        if (lane_running[l] && lane_plane[l] < 3 && lane_saw_low[l] && lane_hold[l] == 0 &&
            $urandom_range(99) >= lane_stall_percent && pending[l][0].size() < 3) begin
          int p;
          p = lane_next_part[l];
          if (!part_ready_any || ((int'(part_ready) - p) & 4095) >= 2048) begin
            ready_waits++;
          end else begin
            int  x, y, xa, xb, ya, yb, wa, wb, plane;
            bit  is_flagged;
            part_t expect_part;
            plane = lane_plane[l];
            sample_position(plane, lane_row[l], lane_s[l], x, y, is_flagged);
            expect_part = part_of[p];
            if (walk_pass[p & 255] !== expect_part.pass) begin
              fail($sformatf("part %0d: pass bit %b, expected %b", p, walk_pass[p & 255], expect_part.pass));
            end
            if (walk_pass[p & 255] || is_flagged) begin
              samples_passed++;
            end else begin
              int left;
              xa = clamp(floor32(x), plane_width(plane));
              xb = clamp(floor32(x) + 1, plane_width(plane));
              ya = clamp(floor32(y), plane_height(plane));
              yb = clamp(floor32(y) + 1, plane_height(plane));
              wa = xa / 6;
              wb = xb / 6;
              left = 0;
              for (int t = 0; t < 4; t++) begin
                int wx, wy;
                wx = t % 2 == 0 ? wa : wb;
                wy = t < 2 ? ya : yb;
                if ((t % 2 == 1 && wa == wb) || (t >= 2 && ya == yb)) continue;
                if (wx / 4 < expect_part.bx_lo || wx / 4 > expect_part.bx_hi ||
                    wy / 2 < expect_part.by_lo || wy / 2 > expect_part.by_hi) begin
                  fail($sformatf("part %0d: footprint line (%0d, %0d) outside its box", p, wx / 4, wy / 2));
                end
                pending[l][t].push_back('{bank: 4'((wx & 3) + 4 * (wy & 3)), addr: 8'(wx >> 2)});
                expected[l][t].push_back('{sample: lane_sample_id[l], data: word(image, plane, wy, wx)});
                left++;
              end
              inflight_part[l].push_back(p);
              inflight_left[l].push_back(left);
              inflight_id[l].push_back(lane_sample_id[l]);
            end
            lane_sample_id[l]++;
            lane_step(l);
            if (lane_plane[l] < 3) begin
              lane_next_part[l] = part_number(lane_plane[l], lane_row_base[l], lane_row[l], lane_s[l]);
            end
          end
        end

        // progress: oldest sample still waiting for a word, else the next sample
        if (lane_running[l] && lane_plane[l] >= 3 && inflight_part[l].size() == 0) begin
          lane_running[l] = 0;
          lane_finished[l] = 1;
          lane_saw_low[l] = 0;
          lane_frame_toggle[l] <= !lane_frame_toggle[l];
          lane_progress[l] <= '0;
          lane_progress_full[l] = 0;
        end else if (lane_running[l]) begin
          int p;
          p = inflight_part[l].size() > 0 ? inflight_part[l][0] : lane_next_part[l];
          lane_progress[l] <= 12'(p);
          lane_progress_full[l] = p;
        end

        // channel drivers
        for (int t = 0; t < 4; t++) begin
          bit free;
          free = !drive_valid[l][t];
          if (drive_valid[l][t] && tap_ready[l][t]) free = 1;
          if (free) begin
            if (pending[l][t].size() > 0) begin
              drive_request[l][t] <= pending[l][t][0];
              void'(pending[l][t].pop_front());
              drive_valid[l][t] <= 1'b1;
            end else begin
              drive_valid[l][t] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // walker checks against the plan and the lanes
  int    plan_index = 0;
  int    columns_seen = 0;
  int    lines_seen = 0;
  int    stops_on_use = 0;
  int    replacements = 0;
  int    kills = 0;
  bit    checking = 0;

  function automatic int slowest();
    int m;
    m = 1 << 30;
    for (int l = 0; l < LANES; l++) begin
      if (!lane_finished[l] && lane_progress_full[l] < m) m = lane_progress_full[l];
    end
    return m;
  endfunction

  // last use is held as a block of 64 parts: its last part must lie behind every lane,
  // unless every lane already waits at the part being looked up
  function automatic bit passed_by_lanes(logic [5:0] use_block, int looking_up);
    int m, full;
    m = slowest();
    if (m == 1 << 30 || m >= looking_up) return 1;
    full = m + 256 - ((m + 256 - int'({use_block, 6'h3f})) & 4095);
    return full < m;
  endfunction

  always @(posedge clk) begin
    if (!rst && checking) begin
      if (u_dut.u_lookup.t1_valid && (u_dut.u_lookup.block[0] || u_dut.u_lookup.block[1])) begin
        stops_on_use++;
      end
      if (u_dut.u_lookup.go) begin
        int part;
        part = int'(u_dut.u_lookup.t1_part);
        for (int h = 0; h < 2; h++) begin
          if (u_dut.u_lookup.alloc[h] && u_dut.u_lookup.current[h].valid) begin
            replacements++;
            if (!passed_by_lanes(u_dut.u_lookup.current[h].last_use, parts[plan_index].number)) begin
              fail($sformatf("line replaced while a lane still uses it (last use block %0d, slowest %0d)",
                             u_dut.u_lookup.current[h].last_use, slowest()));
            end
          end
          if (u_dut.u_lookup.t1_present[h]) begin
            int by;
            by = h == int'(u_dut.u_lookup.t1_by_lo[0]) ? int'(u_dut.u_lookup.t1_by_lo)
                                                         : int'(u_dut.u_lookup.t1_by_lo) + 1;
            lines_seen++;
            if (plan_index < parts.size()) begin
              part_t p;
              p = parts[plan_index];
              if (int'(u_dut.u_lookup.t1_bx) != p.bx_lo + columns_seen || by < p.by_lo || by > p.by_hi) begin
                fail($sformatf("part %0d: line (%0d, %0d) not in (%0d..%0d, %0d..%0d)", p.number,
                               u_dut.u_lookup.t1_bx, by, p.bx_lo, p.bx_hi, p.by_lo, p.by_hi));
              end
            end
          end
        end
        if (!u_dut.u_lookup.t1_pass) columns_seen++;
        if (u_dut.u_lookup.t1_last_col) begin
          if (plan_index >= parts.size()) begin
            fail("walker confirmed a part beyond the frame");
          end else begin
            part_t p;
            int    ahead;
            p = parts[plan_index];
            if (part != (p.number & 4095)) fail($sformatf("confirmed part %0d, expected %0d", part, p.number & 4095));
            if (u_dut.u_lookup.t1_pass !== p.pass) fail($sformatf("part %0d pass %b", p.number, u_dut.u_lookup.t1_pass));
            if (!p.pass && columns_seen != p.bx_hi - p.bx_lo + 1) begin
              fail($sformatf("part %0d: %0d columns, expected %0d", p.number, columns_seen, p.bx_hi - p.bx_lo + 1));
            end
            ahead = p.number - slowest();
            if (slowest() != 1 << 30 && ahead >= PASS_DEPTH) fail($sformatf("walker %0d parts ahead", ahead));
            plan_index++;
          end
          columns_seen = 0;
        end
      end
      if (u_dut.u_lookup.kill) begin
        kills++;
        for (int h = 0; h < 2; h++) begin
          for (int i = 0; i < 256; i++) begin
            if (u_dut.u_lookup.tag_valid[h][i] &&
                u_dut.u_lookup.tag_use[h][i][5:4] == u_dut.u_lookup.kill_epoch &&
                !passed_by_lanes(u_dut.u_lookup.tag_use[h][i], 1 << 30)) begin
              fail("epoch kill of a line still in use");
            end
          end
        end
      end
    end
  end

  // walk_frame counts takes, and an abort takes its walk back
  int takes_seen;
  int aborts_sent;

  always @(posedge clk) begin
    if (rst) aborts_sent = 0;
    else if (walk_abort) aborts_sent++;
  end

  always @(negedge clk) begin
    if (rst) begin
      takes_seen = 0;
    end else begin
      if (walk_offer_take) takes_seen++;
      if (walk_frame !== 1'(takes_seen - aborts_sent)) begin
        fail($sformatf("walk_frame is %b after %0d takes and %0d aborts", walk_frame, takes_seen,
                       aborts_sent));
      end
    end
  end

  // test sequence
  task automatic configure(int slot);
    cfg_copy[slot] = '0;
    cfg_copy[slot].enable = 1'b1;
    cfg_copy[slot].width = 13'(width);
    cfg_copy[slot].height = 13'(height);
    cfg_copy[slot].cell_w = 16'(cell_width(width));
    cfg_copy[slot].cell_h = 16'(height);
    cfg_copy[slot].rcp_cw = 24'(rcp(cell_width(width)));
    cfg_copy[slot].rcp_ch = 28'(rcp(height));
    cfg_copy[slot].base_y = BASE[0];
    cfg_copy[slot].base_cb = BASE[1];
    cfg_copy[slot].base_cr = BASE[2];
    stride[0] = 32 * ((width + 23) / 24) + 64;
    stride[1] = 32 * ((width / 2 + 23) / 24) + 32;
    cfg_copy[slot].stride_y = 16'(stride[0]);
    cfg_copy[slot].stride_c = 16'(stride[1]);
  endtask

  task automatic offer(int slot);
    @(negedge clk);
    walk_offer_slot = 1'(slot);
    walk_offer_valid = 1'b1;
    while (!walk_offer_take) @(negedge clk);
    walk_offer_valid = 1'b0;
    if (part_ready_any) fail("part_ready_any still high after the walker started a frame");
  endtask

  task automatic run_frame(string name, int slot, int limit);
    int start;
    int count;
    // the limits are set for four lanes
    if (LANES < 4) limit = limit * 4 / LANES;
    frame_slot = slot;
    plan_frame();
    plan_index = 0;
    columns_seen = 0;
    bursts_in_frame = 0;
    ready_waits = 0;
    checking = 1;
    image++;
    offer(slot);
    start = cycle;
    for (int l = 0; l < LANES; l++) lane_start(l);
    while (cycle - start < limit) begin
      bit done;
      done = walker_idle();
      for (int l = 0; l < LANES; l++) done = done && lane_finished[l];
      if (done) break;
      @(negedge clk);
    end
    checking = 0;
    if (cycle - start >= limit) fail($sformatf("%s: frame did not finish", name));
    if (plan_index != parts.size()) fail($sformatf("%s: %0d of %0d parts confirmed", name, plan_index, parts.size()));
    count = 0;
    foreach (parts[i]) if (parts[i].number % 2 == 1) count++;
    $display("%s: %0d parts (%0d split), %0d lines looked up, %0d bursts, %0d taps checked, %0d samples passed, %0d cycles, %0d lane cycles waiting for a part",
             name, parts.size(), count, lines_seen, bursts_in_frame, taps_checked, samples_passed, cycle - start, ready_waits);
    ready_waits = 0;
    if (lines_seen == 0) fail($sformatf("%s: no lookups seen", name));
    lines_seen = 0;
  endtask

  initial begin
    int start;
    int count;
    void'($value$plusargs("sabotage=%d", sabotage));
    // each sabotage breaks one rule, and the bench must catch it
    if (sabotage == 1) force u_dut.u_lookup.clear = 1'b0;
    if (sabotage == 2) force u_dut.u_lookup.lanes_done = 1'b1;
    if (sabotage == 3) force u_dut.u_box.out_pass = 1'b0;
    if (sabotage == 4) force u_dut.u_lookup.kill = 1'b0;
    if (sabotage == 6) force u_dut.walk_frame = u_dut.walked;
    if (sabotage == 7) force u_dut.part_u_last = u_dut.part_u_first ^ 16'h0100;
    configure(0);
    configure(1);
    repeat (5) @(negedge clk);
    if (m_axi_rready !== 1'b0 || m_axi_arvalid !== 1'b0) fail("AXI active in reset");
    rst = 1'b0;
    repeat (10) @(negedge clk);

    // simple affine: shift and slight scale
    tx[0] = 3.4;
    ty[0] = 1.3;
    m00[0] = 1.02;
    run_frame("affine", 0, 200000);
    if (bursts_in_frame == 0) fail("affine: no bursts");

    // same lines again: the end-of-frame clear must force fresh fills
    run_frame("refill", 0, 200000);

    // rotation with slow lanes, sheared and flagged cells, one error response
    m00[1] = 0.9994;
    m01[1] = -0.0349;
    m10[1] = 0.0349;
    m11[1] = 0.9994;
    tx[1] = 2.7;
    ty[1] = -3.1;
    gq[1] = 0.004;
    flagged[1][30] = 1;
    flagged[1][200] = 1;
    sheared[1][75] = 1;
    sheared[1][300] = 1;
    lane_stall_percent = 40;
    lane_hold[LANES > 2 ? 2 : LANES - 1] = 3000;
    width = 520;
    configure(1);
    stops_on_use = 0;
    replacements = 0;
    error_beat = beats_served + 500;
    run_frame("rotate", 1, 400000);
    $display("rotate: %0d stops on a line in use, %0d replacements, %0d epoch kills",
             stops_on_use, replacements, kills);
    if (stops_on_use == 0) fail("rotate: the walker never stopped on a line in use");
    if (replacements == 0) fail("rotate: no line was replaced");
    if (kills == 0) fail("rotate: no epoch kill");
    if (samples_passed == 0) fail("rotate: no sample passed");
    if (axi_error !== 1'b1) fail("AXI_ERROR not set by the error response");
    lane_stall_percent = 0;

    // abort in mid-walk
    configure(0);
    frame_slot = 0;
    plan_frame();
    offer(0);
    repeat (300) @(negedge clk);
    walk_abort = 1'b1;
    @(negedge clk);
    walk_abort = 1'b0;
    repeat (3) @(negedge clk);
    count = accepted;
    start = cycle;
    while (!walker_idle() && cycle - start < 5000) @(negedge clk);
    if (!walker_idle()) fail("abort: walker did not stop");
    if (accepted != count) fail($sformatf("abort: %0d bursts sent after the abort", accepted - count));
    if (accepted != completed) fail("abort: bursts left outstanding");
    repeat (4) @(negedge clk);
    if (active !== 1'b0) fail("abort: still active when idle");
    if (axi_error !== 1'b1) fail("AXI_ERROR not sticky");
    $display("abort: stopped and drained in %0d cycles", cycle - start);

    // a full frame after the abort
    error_beat = -1;
    run_frame("after abort", 0, 200000);

    // reset in mid-traffic
    frame_slot = 1;
    plan_frame();
    offer(1);
    for (int l = 0; l < LANES; l++) lane_start(l);
    checking = 0;
    start = cycle;
    while (accepted - completed < 3 && cycle - start < 5000) @(negedge clk);
    rst = 1'b1;
    repeat (2) @(negedge clk);
    if (m_axi_arvalid !== 1'b0 || m_axi_rready !== 1'b0) fail("reset: AXI active in reset");
    if (part_ready_any !== 1'b0 || fill_valid !== 1'b0) fail("reset: walker outputs active in reset");
    repeat (3) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    if (axi_error !== 1'b0) fail("reset: AXI_ERROR survived reset");
    run_frame("after reset", 1, 400000);

    // wide rows: a line stays unused for more than 2048 parts before its index is needed again
    width = 6400;
    configure(0);
    kills = 0;
    run_frame("wide", 0, 300000);
    if (kills == 0) fail("wide: no epoch kill");

    if (errors == 0) $display("tb_cache: 1 passed, 0 failed");
    else $fatal(1, "tb_cache: %0d errors", errors);
    $finish;
  end

  initial begin
    #8000000;
    $fatal(1, "tb_cache: timeout");
  end

endmodule
