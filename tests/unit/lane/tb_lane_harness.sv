module lane_harness
  import tnr_pkg::*;
#(
  parameter int LANES = 4,
  parameter int LANE = 1
) (
  input  logic clk,
  output logic done,
  output int   errors
);

  int width;
  int height;
  logic rst;

  logic                  frm_valid;
  logic                  frm_warp;
  logic                  frm_slot;
  cfg_t                  frm_cfg;
  logic                  smp_valid;
  logic                  smp_ready;
  logic [9:0]            smp_data;
  logic                  xf_req_valid;
  logic                  xf_req_ready;
  logic                  xf_req_slot;
  logic [8:0]            xf_req_cell;
  logic                  xf_rsp_valid;
  logic [255:0]          xf_rsp_data;
  logic                  tap_valid [4];
  logic                  tap_ready [4];
  logic [3:0]            tap_bank [4];
  logic [7:0]            tap_addr [4];
  logic                  tap_rvalid [4];
  logic [59:0]           tap_rdata [4];
  logic [PART_W-1:0]     part_ready;
  logic                  part_ready_any;
  logic [PASS_DEPTH-1:0] walk_pass;
  logic                  walk_frame;
  logic [PART_W-1:0]     progress;
  logic                  frame_toggle;
  logic                  out_valid;
  logic                  out_ready;
  logic [9:0]            out_data;
  logic                  active;

  tnr_warp_lane #(.LANES(LANES), .LANE(LANE)) dut (.*);

  // test knobs
  int mutate;
  int min_rate;
  int tap_loss;
  int walker_lag;

  // previous frame, repeating every four rows as the banks see it
  function automatic logic [9:0] image(int x, int y);
    int h;
    h = (x * 7919 + (y & 3) * 104729 + 12345) ^ (x * 31);
    h = h ^ (h >> 7);
    return 10'(h * 2654435 >> 5);
  endfunction

  function automatic logic [59:0] tile_word(logic [3:0] bank, logic [7:0] addr);
    logic [59:0] word;
    int wx;
    wx = {addr, bank[1:0]};
    for (int k = 0; k < 6; k++) begin
      word[10*k +: 10] = image(6 * wx + k, int'(bank[3:2]));
    end
    return word;
  endfunction

  // transforms of the two slots
  logic [255:0] coeff_table [2][CELLS];

  function automatic logic [255:0] affine_cell(int i, int j, real sx, real kx, real tx,
                                               real ky, real sy, real ty, real g, real h);
    real cw;
    real ch;
    real xc;
    real yc;
    logic [255:0] k;
    cw = real'(frm_cfg.cell_w) / 16.0;
    ch = real'(frm_cfg.cell_h) / 16.0;
    xc = real'(i) * cw;
    yc = real'(j) * ch;
    k = '0;
    k[31:0] = 32'($rtoi(sx * cw * 65536.0));
    k[63:32] = 32'($rtoi(kx * ch * 65536.0));
    k[95:64] = 32'($rtoi((sx * xc + kx * yc + tx) * 65536.0));
    k[127:96] = 32'($rtoi(ky * cw * 65536.0));
    k[159:128] = 32'($rtoi(sy * ch * 65536.0));
    k[191:160] = 32'($rtoi((ky * xc + sy * yc + ty) * 65536.0));
    k[219:192] = 28'($rtoi(g * 16777216.0));
    k[251:224] = 28'($rtoi(h * 16777216.0));
    return k;
  endfunction

  // reference position, rounded to 1/32 sample of the plane
  function automatic longint axis(longint offset, longint along_u, longint along_v,
                                  longint uu, longint vv, longint r, bit chroma);
    longint sum;
    sum = ((offset >>> 11) <<< 24) + ((along_u * uu + along_v * vv) >>> 21) * r;
    return chroma ? (sum + (longint'(1) <<< 24)) >>> 25 : (sum + (longint'(1) <<< 23)) >>> 24;
  endfunction

  function automatic void position(logic [255:0] k, int uu, int vv, bit chroma,
                                   output int px, output int py);
    longint dn;
    longint dq;
    longint r;
    dn = longint'($signed(k[219:192])) * uu + longint'($signed(k[251:224])) * vv +
         (longint'(1) <<< 40);
    dq = dn >>> 24;
    if (dq < 32768) dq = 32768;
    if (dq > 131071) dq = 131071;
    r = (longint'(1) <<< 34) / dq;
    px = int'(axis(longint'($signed(k[95:64])), longint'($signed(k[31:0])),
                   longint'($signed(k[63:32])), uu, vv, r, chroma));
    py = int'(axis(longint'($signed(k[191:160])), longint'($signed(k[127:96])),
                   longint'($signed(k[159:128])), uu, vv, r, chroma));
  endfunction

  function automatic int clamp(int value, int low, int high);
    return value < low ? low : value > high ? high : value;
  endfunction

  function automatic void cell_of(int x, int y, output int cell_index, output int uu,
                                  output int vv);
    longint ux;
    longint vy;
    int i;
    int j;
    ux = longint'(x) * longint'(frm_cfg.rcp_cw);
    vy = longint'(y) * longint'(frm_cfg.rcp_ch);
    i = ux >> 28 > 23 ? 23 : int'(ux >> 28);
    j = vy >> 28 > 15 ? 15 : int'(vy >> 28);
    uu = (ux >> 12) - (longint'(i) << 16) > 65535 ? 65535 : int'((ux >> 12) - (longint'(i) << 16));
    vv = (vy >> 12) - (longint'(j) << 16) > 65535 ? 65535 : int'((vy >> 12) - (longint'(j) << 16));
    cell_index = 24 * j + i;
  endfunction

  // expected output of one frame
  logic [9:0] current_samples [$];
  logic [9:0] expected [$];
  int         expected_taps;
  int         expected_passed;
  int         expected_clamped;

  function automatic void plan_frame(bit warp, bit slot, logic [255:0] pass_bits);
    int group;
    group = 0;
    for (int plane = 0; plane < 3; plane++) begin
      int wp;
      int hp;
      int scale;
      wp = plane == 0 ? int'(frm_cfg.width) : int'(frm_cfg.width) / 2;
      hp = plane == 0 ? int'(frm_cfg.height) : int'(frm_cfg.height) / 2;
      scale = plane == 0 ? 1 : 2;
      for (int y = 0; y < hp; y++) begin
        for (int s = LANE; s < wp; s += LANES) begin
          logic [9:0] cur;
          cur = 10'($urandom);
          current_samples.push_back(cur);
          if (!warp) begin
            expected.push_back(cur);
          end else begin
            int cell_index;
            int first_cell;
            int uu;
            int vv;
            int part;
            int px;
            int py;
            bit pass;
            cell_of(scale * s, scale * y, cell_index, uu, vv);
            cell_of(scale * (s - s % LANES), scale * y, first_cell, uu, vv);
            part = (2 * (group + s / LANES) + int'(cell_index != first_cell)) % 4096;
            cell_of(scale * s, scale * y, cell_index, uu, vv);
            pass = coeff_table[slot][cell_index][255] || pass_bits[part % 256];
            if (pass) begin
              expected.push_back(cur);
              expected_passed++;
            end else begin
              int x0;
              int y0;
              int fx;
              int fy;
              int xa;
              int xb;
              int ya;
              int yb;
              int top;
              int bottom;
              int prev;
              int difference;
              int weight;
              position(coeff_table[slot][cell_index], uu, vv, plane != 0, px, py);
              x0 = px >>> 5;
              y0 = py >>> 5;
              fx = px & 31;
              fy = py & 31;
              xa = clamp(x0, 0, wp - 1);
              xb = clamp(x0 + 1, 0, wp - 1);
              ya = clamp(y0, 0, hp - 1);
              yb = clamp(y0 + 1, 0, hp - 1);
              expected_clamped += int'(x0 < 0 || x0 >= wp - 1 || y0 < 0 || y0 >= hp - 1);
              top = int'(image(xa, ya)) * (32 - fx) + int'(image(xb, ya)) * fx;
              bottom = int'(image(xa, yb)) * (32 - fx) + int'(image(xb, yb)) * fx;
              prev = (top * (32 - fy) + bottom * fy + 512) >> 10;
              difference = int'(cur) - prev;
              difference = difference < 0 ? -difference : difference;
              weight = int'(frm_cfg.blend[8 * (difference >> 5) +: 8]);
              if (mutate == 1) begin
                weight = weight ^ 1;
              end
              expected.push_back(10'((int'(cur) * (256 - weight) + prev * weight + 128) >> 8));
              expected_taps++;
            end
          end
        end
        group += (wp + LANES - 1) / LANES;
      end
    end
  endfunction

  // stand-in transform buffer
  int xf_delay;
  bit xf_busy;
  logic [255:0] xf_answer;
  int requests;

  always @(posedge clk) begin
    if (rst) begin
      xf_req_ready <= 1'b0;
      xf_rsp_valid <= 1'b0;
      xf_busy <= 1'b0;
    end else begin
      xf_rsp_valid <= 1'b0;
      xf_req_ready <= ($urandom % 3) != 0;
      if (xf_req_valid && xf_req_ready) begin
        if (xf_busy) begin
          $display("error: a second transform request while one is outstanding");
          errors++;
        end
        xf_busy <= 1'b1;
        xf_delay <= 2 + $urandom % 5;
        xf_answer <= coeff_table[xf_req_slot][xf_req_cell];
        requests++;
      end else if (xf_busy && xf_delay != 0) begin
        xf_delay <= xf_delay - 1;
      end
      if (xf_busy && xf_delay == 0 && !(xf_req_valid && xf_req_ready)) begin
        xf_rsp_valid <= 1'b1;
        xf_rsp_data <= xf_answer;
        xf_busy <= 1'b0;
      end else begin
        xf_rsp_data <= {8{$urandom}};
      end
    end
  end

  // stand-in crossbar, returning four or more cycles after the transfer
  typedef struct {
    int          due;
    logic [59:0] word;
  } pending_t;

  pending_t   returns [4][$];
  int         cycle;
  logic       held_valid [4];
  logic [3:0] held_bank [4];
  logic [7:0] held_addr [4];
  int         transfers;
  int         lost;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int c = 0; c < 4; c++) begin
      if (rst) begin
        tap_ready[c] <= 1'b0;
        tap_rvalid[c] <= 1'b0;
        held_valid[c] <= 1'b0;
        returns[c].delete();
      end else begin
        // a request that was not taken stays as it was
        if (held_valid[c] && (!tap_valid[c] || tap_bank[c] != held_bank[c] ||
                              tap_addr[c] != held_addr[c])) begin
          $display("error: channel %0d changed a request before it was taken", c);
          errors++;
        end
        held_valid[c] <= tap_valid[c] && !tap_ready[c];
        held_bank[c] <= tap_bank[c];
        held_addr[c] <= tap_addr[c];
        if (tap_valid[c] && tap_ready[c]) begin
          pending_t item;
          int extra;
          extra = ($urandom % 100) < tap_loss ? 1 + $urandom % 3 : 0;
          lost += int'(extra != 0);
          item.due = cycle + 3 + extra;
          if (returns[c].size() != 0 && returns[c][$].due > item.due) begin
            item.due = returns[c][$].due;
          end
          item.word = tile_word(tap_bank[c], tap_addr[c]);
          returns[c].push_back(item);
          transfers++;
        end
        tap_ready[c] <= ($urandom % 100) >= tap_loss;
        tap_rvalid[c] <= 1'b0;
        tap_rdata[c] <= {2{30'($urandom)}};
        if (returns[c].size() != 0 && returns[c][0].due <= cycle) begin
          tap_rvalid[c] <= 1'b1;
          tap_rdata[c] <= returns[c][0].word;
          void'(returns[c].pop_front());
        end
      end
    end
  end

  // stand-in walker ahead of the lane
  bit         walking;
  bit         taken;
  int         walk_start;
  logic [255:0] pass_bits;

  // a warped frame may start while the walker still shows the last frame's
  // watermark (part 1535) and has not yet taken the new one
  bit stale_hold;
  int stale_until;
  int stale_cycles;
  int early_frame;

  always @(posedge clk) begin
    if (rst) begin
      walk_frame <= 1'b0;
      taken = 1'b0;
    end
    if (rst || (!walking && !stale_hold)) begin
      part_ready_any <= 1'b0;
      part_ready <= '0;
      walk_start <= cycle + 20 + walker_lag;
      taken = 1'b0;
    end else if (stale_hold) begin
      part_ready_any <= 1'b1;
      part_ready <= PART_W'(1535);
      walk_start <= cycle + 20 + walker_lag;
      if (early_frame != 0 && !taken) begin
        walk_frame <= !walk_frame;
        taken = 1'b1;
      end
      if (cycle >= stale_until) begin
        stale_hold = 1'b0;
        part_ready_any <= 1'b0;
        part_ready <= '0;
      end
    end else if (!taken) begin
      walk_frame <= !walk_frame;
      taken = 1'b1;
    end else if (cycle >= walk_start && ($urandom % 100) >= walker_lag) begin
      logic [PART_W-1:0] offer;
      logic [PART_W-1:0] lead;
      offer = progress + PART_W'(2 + $urandom % 64);
      lead = offer - part_ready;
      if (!part_ready_any || !lead[PART_W-1]) begin
        part_ready <= offer;
      end
      part_ready_any <= 1'b1;
    end
  end

  assign walk_pass = pass_bits;

  // no tap against a stale watermark
  always @(posedge clk) begin
    if (!rst && stale_hold) begin
      for (int c = 0; c < 4; c++) begin
        if (tap_valid[c]) begin
          $display("error: tap %0d issued before the walker took the frame", c);
          errors++;
        end
      end
    end
  end

  // progress only moves forward within a frame
  logic [PART_W-1:0] last_progress;

  always @(posedge clk) begin
    logic [PART_W-1:0] step;
    step = progress - last_progress;
    if (!rst && progress != '0 && step[PART_W-1]) begin
      $display("error: progress went back from %0d to %0d", last_progress, progress);
      errors++;
    end
    last_progress <= progress;
  end

  // sink with back-pressure
  int received;
  int stall_percent;

  always @(posedge clk) begin
    if (rst) begin
      out_ready <= 1'b0;
    end else begin
      out_ready <= ($urandom % 100) >= stall_percent;
      if (out_valid && out_ready) begin
        if (expected.size() == 0) begin
          $display("error: output %h with none expected", out_data);
          errors++;
        end else begin
          logic [9:0] want;
          want = expected.pop_front();
          if (out_data !== want) begin
            if (errors < 8) begin
              $display("error: output %0d is %0d, expected %0d", received, out_data, want);
            end
            errors++;
          end
        end
        received++;
      end
    end
  end

  // one frame
  int current_total;

  // a frame may end early (length below 0 keeps that many fewer samples) or run
  // on past its last entry (length above 0 adds samples that pass through)
  bit unfinished;

  task automatic run_frame(bit warp, bit slot, int gap_percent, output int cycles,
                           input int length = 0);
    int sent;
    int total;
    int started;
    logic toggle_before;
    for (int k = 0; k < 8; k++) begin
      pass_bits[32*k +: 32] = $urandom & $urandom & $urandom;
    end
    plan_frame(warp, slot, pass_bits);
    for (int k = 0; k < -length; k++) begin
      void'(current_samples.pop_back());
      void'(expected.pop_back());
    end
    for (int k = 0; k < length; k++) begin
      logic [9:0] cur;
      cur = 10'($urandom);
      current_samples.push_back(cur);
      expected.push_back(cur);
    end
    total = current_samples.size();
    toggle_before = frame_toggle;
    if (warp && stale_cycles != 0) begin
      stale_until = cycle + stale_cycles;
      stale_hold = 1'b1;
      taken = 1'b0;
    end
    @(negedge clk);
    frm_valid = 1'b1;
    frm_warp = warp;
    frm_slot = slot;
    @(negedge clk);
    frm_valid = 1'b0;
    // an unfinished warped frame hands its turn to the walker at the next broadcast
    if (unfinished) begin
      if (frame_toggle == toggle_before) begin
        $display("error: frame_toggle kept its value after an unfinished frame");
        errors++;
      end
      toggle_before = frame_toggle;
    end
    unfinished = warp && length < 0;
    walking = warp;
    sent = 0;
    started = cycle;
    while (sent < total) begin
      if (($urandom % 100) >= gap_percent) begin
        smp_valid = 1'b1;
        smp_data = current_samples[0];
      end else begin
        smp_valid = 1'b0;
        smp_data = 10'($urandom);
      end
      @(posedge clk);
      if (smp_valid && smp_ready) begin
        void'(current_samples.pop_front());
        sent++;
      end
      @(negedge clk);
    end
    smp_valid = 1'b0;
    while (expected.size() != 0 && cycle - started < 400000) begin
      @(negedge clk);
    end
    repeat (30) @(negedge clk);
    if (expected.size() != 0) begin
      $display("error: %0d outputs missing", expected.size());
      errors++;
      expected.delete();
    end
    if (warp && !unfinished && frame_toggle == toggle_before) begin
      $display("error: frame_toggle did not toggle after a warped frame");
      errors++;
    end
    if ((!warp || unfinished) && frame_toggle != toggle_before) begin
      $display("error: frame_toggle toggled on a passthrough or unfinished frame");
      errors++;
    end
    if (unfinished) begin
      walking = 1'b0;
      $display("LANES=%0d LANE=%0d frame warp=%0d slot=%0d: %0d samples, ended early", LANES,
               LANE, warp, slot, total);
      current_total = total;
      cycles = cycle - started;
      return;
    end
    if (progress != '0) begin
      $display("error: progress is %0d after the frame", progress);
      errors++;
    end
    if (active) begin
      $display("error: lane active after the frame");
      errors++;
    end
    walking = 1'b0;
    $display("LANES=%0d LANE=%0d frame warp=%0d slot=%0d: %0d samples in %0d cycles", LANES, LANE,
             warp, slot, total, cycle - started);
    current_total = total;
    cycles = cycle - started;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("mutate=%d", mutate)) mutate = 0;
    if (!$value$plusargs("rate=%d", min_rate)) min_rate = 0;
    if (!$value$plusargs("loss=%d", tap_loss)) tap_loss = 10;
    if (!$value$plusargs("lag=%d", walker_lag)) walker_lag = 8;
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 20;
    if (!$value$plusargs("width=%d", width)) width = 512;
    if (!$value$plusargs("height=%d", height)) height = 32;
    if (!$value$plusargs("stale=%d", stale_cycles)) stale_cycles = 150;
    if (!$value$plusargs("early_frame=%d", early_frame)) early_frame = 0;
    done = 1'b0;
    errors = 0;
    received = 0;
    requests = 0;
    transfers = 0;
    lost = 0;
    cycle = 0;
    walking = 1'b0;
    stale_hold = 1'b0;
    unfinished = 1'b0;
    expected_taps = 0;
    expected_passed = 0;
    expected_clamped = 0;
    pass_bits = '0;

    frm_valid = 1'b0;
    frm_warp = 1'b0;
    frm_slot = 1'b0;
    smp_valid = 1'b0;
    smp_data = '0;
    frm_cfg = '0;
    frm_cfg.enable = 1'b1;
    frm_cfg.width = 13'(width);
    frm_cfg.height = 13'(height);
    frm_cfg.cell_w = 16'((2 * width + 2) / 3);
    frm_cfg.cell_h = 16'(height);
    frm_cfg.rcp_cw = 24'(((longint'(1) << 32) + longint'(frm_cfg.cell_w / 2)) / longint'(frm_cfg.cell_w));
    frm_cfg.rcp_ch = 28'(((longint'(1) << 32) + longint'(frm_cfg.cell_h / 2)) / longint'(frm_cfg.cell_h));
    for (int k = 0; k < 32; k++) begin
      frm_cfg.blend[8*k +: 8] = k < 20 ? 8'(200 - 9 * k) : 8'(k);
    end

    // slot 0 affine past every edge, slot 1 projective with flagged cells
    for (int j = 0; j < 16; j++) begin
      for (int i = 0; i < 24; i++) begin
        coeff_table[0][24 * j + i] = affine_cell(i, j, 1.04, 0.03, -6.5, -0.02, 0.97, 2.25,
                                                 0.0, 0.0);
        coeff_table[1][24 * j + i] = affine_cell(i, j, 0.9, -0.05, 9.0, 0.04, 1.1, -3.0,
                                                 0.01 * real'(i % 5) - 0.02,
                                                 0.015 * real'(j % 3) - 0.015);
        if ((i * 7 + j * 3) % 23 == 0) begin
          coeff_table[1][24 * j + i] = '0;
          coeff_table[1][24 * j + i][255] = 1'b1;
        end
      end
    end

    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    if (min_rate != 0) begin
      // throughput floor
      int cycles;
      run_frame(1'b1, 1'b1, 0, cycles);
      if (100 * current_total > min_rate * cycles) begin
        $display("LANES=%0d LANE=%0d: %0d samples per 100 cycles", LANES, LANE,
                 100 * current_total / cycles);
      end else begin
        $display("error: LANES=%0d LANE=%0d: %0d samples per 100 cycles, below %0d", LANES, LANE,
                 100 * current_total / cycles, min_rate);
        errors++;
      end
    end else begin
      int cycles;
      run_frame(1'b1, 1'b0, 10, cycles);
      run_frame(1'b0, 1'b1, 30, cycles);
      run_frame(1'b1, 1'b1, 0, cycles);
      // a frame that ends early, then one with extra samples
      run_frame(1'b1, 1'b0, 20, cycles, -700);
      run_frame(1'b1, 1'b1, 20, cycles, 40);
      // far outside the plane
      for (int c = 0; c < CELLS; c++) begin
        coeff_table[0][c][95:64] = 32'(-400 * 65536);
        coeff_table[0][c][191:160] = 32'(900 * 65536);
      end
      run_frame(1'b1, 1'b0, 50, cycles);
    end

    // one format string, because the simulator printed a concatenated one as a number
    $display("figures LANES=%0d LANE=%0d: %0d outputs, %0d interpolated, %0d passed, %0d near or past an edge, %0d transfers, %0d late, %0d transform requests",
             LANES, LANE, received, expected_taps, expected_passed, expected_clamped, transfers,
             lost, requests);
    $display("warp_lane LANES=%0d LANE=%0d: %0d errors", LANES, LANE, errors);
    done = 1'b1;
  end

endmodule
