module tb_mesh
  import tnr_pkg::*;
(
  output logic finished,
  output int   errors
);

  `include "mesh_ref.svh"

  localparam int CYCLE_LIMIT = 12288;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #1 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // root gate of the mesh units, enabled one cycle ahead
  logic gclk_mesh;
  logic mesh_enable;
  logic rst_seen;
  logic mesh_active;
  logic gate_off;

  always_ff @(posedge clk) begin
    rst_seen <= rst;
    mesh_enable <= rst || rst_seen || mesh_active || gate_off;
  end

  tnr_clock_gate u_mesh_gate (
    .clk         (clk),
    .enable      (mesh_enable),
    .test_enable (1'b0),
    .gclk        (gclk_mesh)
  );

  // feature stream
  logic [63:0] feat_tdata;
  logic        feat_tvalid = 1'b0;
  logic        feat_tready;
  logic        feat_tlast;
  logic [4:0]  feat_tuser;

  cfg_t        cfg_copy [2];
  logic        snap_valid;
  logic        snap_slot;
  logic        snap_done = 1'b0;
  logic        list_valid;
  logic        list_slot;
  logic [9:0]  list_count;
  logic        list_ready;
  logic        flist_rd_valid;
  logic        flist_rd_slot;
  logic [8:0]  flist_rd_index;
  logic [63:0] flist_rd_data;
  logic        xform_done_valid;
  logic        xform_done_slot;
  logic        frame_start_valid = 1'b0;
  logic [3:0]  frame_start_num = '0;
  logic        frame_resp_valid;
  logic        frame_resp_warp;
  logic        frame_resp_slot;
  logic        frame_done_valid = 1'b0;
  logic        frame_done_slot = 1'b0;
  logic        walk_offer_valid;
  logic        walk_offer_slot;
  logic        walk_offer_take = 1'b0;
  logic        walk_abort;
  logic [7:0]  dropped;
  logic        feature_overflow;
  logic        feat_active;

  tnr_feat_in u_feat_in (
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
    .output_beat        (1'b0),
    .output_first       (1'b0),
    .output_last        (1'b0),
    .walk_offer_valid   (walk_offer_valid),
    .walk_offer_slot    (walk_offer_slot),
    .walk_offer_take    (walk_offer_take),
    .walk_abort         (walk_abort),
    .dropped            (dropped),
    .feature_overflow   (feature_overflow),
    .active             (feat_active)
  );

  logic         accum_done_valid;
  logic         accum_done_slot;
  logic         solve_done_valid;
  logic         solve_done_slot;
  logic         accum_vs_req_valid [2];
  logic         accum_vs_req_we [2];
  logic [7:0]   accum_vs_req_addr [2];
  logic [127:0] accum_vs_req_wdata [2];
  logic [127:0] vs_rdata [2];
  logic         vx_rd_valid;
  logic [8:0]   vx_rd_index;
  logic [31:0]  vx_rd_data;
  logic         vx_rd_data_valid;
  logic         xf_wr_valid;
  logic         xf_wr_slot;
  logic [6:0]   xf_wr_row;
  logic [1:0]   xf_wr_bank;
  logic [255:0] xf_wr_data;
  logic         accum_active;
  logic         solver_active;
  logic         homog_active;

  tnr_feat_accum u_feat_accum (
    .clk            (gclk_mesh),
    .rst            (rst),
    .cfg_copy       (cfg_copy),
    .list_valid     (list_valid),
    .list_slot      (list_slot),
    .list_count     (list_count),
    .list_ready     (list_ready),
    .flist_rd_valid (flist_rd_valid),
    .flist_rd_slot  (flist_rd_slot),
    .flist_rd_index (flist_rd_index),
    .flist_rd_data  (flist_rd_data),
    .vs_req_valid   (accum_vs_req_valid),
    .vs_req_we      (accum_vs_req_we),
    .vs_req_addr    (accum_vs_req_addr),
    .vs_req_wdata   (accum_vs_req_wdata),
    .vs_rdata       (vs_rdata),
    .done_valid     (accum_done_valid),
    .done_slot      (accum_done_slot),
    .active         (accum_active)
  );

  tnr_mesh_solver u_mesh_solver (
    .clk              (gclk_mesh),
    .rst              (rst),
    .cfg_copy         (cfg_copy),
    .accum_done_valid (accum_done_valid),
    .accum_done_slot  (accum_done_slot),
    .accum_req_valid  (accum_vs_req_valid),
    .accum_req_we     (accum_vs_req_we),
    .accum_req_addr   (accum_vs_req_addr),
    .accum_req_wdata  (accum_vs_req_wdata),
    .vs_rdata         (vs_rdata),
    .done_valid       (solve_done_valid),
    .done_slot        (solve_done_slot),
    .vx_rd_valid      (vx_rd_valid),
    .vx_rd_index      (vx_rd_index),
    .vx_rd_data       (vx_rd_data),
    .vx_rd_data_valid (vx_rd_data_valid),
    .active           (solver_active)
  );

  tnr_homography #(.LANES(4)) u_homography (
    .clk              (gclk_mesh),
    .rst              (rst),
    .cfg_copy         (cfg_copy),
    .solve_done_valid (solve_done_valid),
    .solve_done_slot  (solve_done_slot),
    .vx_rd_valid      (vx_rd_valid),
    .vx_rd_index      (vx_rd_index),
    .vx_rd_data       (vx_rd_data),
    .vx_rd_data_valid (vx_rd_data_valid),
    .xf_wr_valid      (xf_wr_valid),
    .xf_wr_slot       (xf_wr_slot),
    .xf_wr_row        (xf_wr_row),
    .xf_wr_bank       (xf_wr_bank),
    .xf_wr_data       (xf_wr_data),
    .done_valid       (xform_done_valid),
    .done_slot        (xform_done_slot),
    .active           (homog_active)
  );

  assign mesh_active = feat_active | accum_active | solver_active | homog_active;

  logic         xf_req_valid [1];
  logic         xf_req_ready [1];
  logic         xf_req_slot [1];
  logic [8:0]   xf_req_cell [1];
  logic         xf_rsp_valid [1];
  logic [255:0] xf_rsp_data [1];

  tnr_xform_buf #(.CLIENTS(1)) u_xform_buf (
    .clk       (clk),
    .rst       (rst),
    .wr_valid  (xf_wr_valid),
    .wr_slot   (xf_wr_slot),
    .wr_row    (xf_wr_row),
    .wr_bank   (xf_wr_bank),
    .wr_data   (xf_wr_data),
    .req_valid (xf_req_valid),
    .req_ready (xf_req_ready),
    .req_slot  (xf_req_slot),
    .req_cell  (xf_req_cell),
    .rsp_valid (xf_rsp_valid),
    .rsp_data  (xf_rsp_data)
  );

  // lists of the run
  typedef struct {
    int       number;
    cfg_t     cfg;
    int       extra;
    feature_t features [$];
  } list_t;

  list_t lists [$];
  int    corrupt = 0;

  function automatic cfg_t make_cfg(int width, int height, int cell_w, int cell_h,
                                    int sweeps, int rigidity, logic enable);
    cfg_t c;
    int   frame_cell_w;
    c = '0;
    c.enable = enable;
    c.width = 13'(width);
    c.height = 13'(height);
    // reciprocals of the frame's cell sizes, also where a list writes other cell sizes
    frame_cell_w = (2 * width + 2) / 3;
    c.rcp_cw = 24'(((64'd1 << 32) + 64'(frame_cell_w / 2)) / 64'(frame_cell_w));
    c.rcp_ch = 28'(((64'd1 << 32) + 64'(height / 2)) / 64'(height));
    c.cell_w = 16'(cell_w);
    c.cell_h = 16'(cell_h);
    c.sweeps = 5'(sweeps);
    c.rigidity = 16'(rigidity);
    return c;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'($urandom % 32'(high - low + 1));
  endfunction

  task automatic build_lists();
    list_t l;
    feature_t f;
    cfg_t c;

    // forty features of weight 63 on vertex (3, 5), forty more around (5, 5)
    c = make_cfg(1024, 512, 683, 512, 1, 100, 1'b1);
    l.number = 1;
    l.cfg = c;
    l.extra = 0;
    l.features = {};
    for (int k = 0; k < 80; k++) begin
      f.x = (k < 40) ? 128 : rand_range(180, 246);
      f.y = (k < 40) ? 160 : rand_range(130, 190);
      f.dx = 256;
      f.dy = (k % 2 == 0) ? -256 : 256;
      f.w = 63;
      l.features.push_back(f);
    end
    for (int k = 0; k < 10; k++) begin
      f.x = rand_range(0, 1023);
      f.y = rand_range(0, 511);
      f.dx = rand_range(-300, 300);
      f.dy = rand_range(-300, 300);
      f.w = rand_range(0, 63);
      l.features.push_back(f);
    end
    lists.push_back(l);

    // full list plus dropped features, sixteen sweeps
    c = make_cfg(1920, 1080, 1280, 1080, 16, 4096, 1'b1);
    l.number = 2;
    l.cfg = c;
    l.extra = 20;
    l.features = {};
    for (int k = 0; k < 512 + 20; k++) begin
      f.x = (k % 37 == 0) ? rand_range(1900, 8191) : rand_range(0, 1919);
      f.y = (k % 41 == 0) ? rand_range(1070, 8191) : rand_range(0, 1079);
      f.dx = rand_range(-800, 800);
      f.dy = rand_range(-800, 800);
      f.w = rand_range(0, 63);
      l.features.push_back(f);
    end
    lists.push_back(l);

    // folded cells and corners beyond 32 bits
    c = make_cfg(1024, 512, 60000, 512, 2, 0, 1'b1);
    l.number = 3;
    l.cfg = c;
    l.extra = 0;
    l.features = {};
    for (int k = 0; k < 300; k++) begin
      f.x = rand_range(0, 1023);
      f.y = rand_range(0, 511);
      f.dx = rand_range(-32768, 32767);
      f.dy = rand_range(-32768, 32767);
      f.w = rand_range(1, 63);
      l.features.push_back(f);
    end
    lists.push_back(l);

    // zero cell size flags every cell, SWEEPS 0 counts as 1
    c = make_cfg(512, 32, 0, 0, 0, 65535, 1'b1);
    l.number = 4;
    l.cfg = c;
    l.extra = 0;
    l.features = {};
    f.x = 100;
    f.y = 10;
    f.dx = 0;
    f.dy = 0;
    f.w = 0;
    l.features.push_back(f);
    lists.push_back(l);

    // smooth zoom and shift at 8K, SWEEPS above 16 counts as 16
    c = make_cfg(7680, 4320, 5120, 4320, 31, 800, 1'b1);
    l.number = 5;
    l.cfg = c;
    l.extra = 0;
    l.features = {};
    for (int k = 0; k < 512; k++) begin
      f.x = rand_range(0, 7679);
      f.y = rand_range(0, 4319);
      f.dx = (f.x - 3840) / 8 + 300 + rand_range(-40, 40);
      f.dy = (f.y - 2160) / 8 - 200 + rand_range(-40, 40);
      f.w = rand_range(1, 63);
      l.features.push_back(f);
    end
    lists.push_back(l);

    // one feature exactly on a vertex, SWEEPS 1
    c = make_cfg(1024, 512, 683, 512, 1, 1, 1'b0);
    l.number = 6;
    l.cfg = c;
    l.extra = 0;
    l.features = {};
    f.x = 427;
    f.y = 96;
    f.dx = -7;
    f.dy = 5;
    f.w = 63;
    l.features.push_back(f);
    lists.push_back(l);
  endtask

  // feature stream with random gaps, driven at the falling edge
  task automatic send_list(list_t l);
    for (int k = 0; k < l.features.size(); k++) begin
      while ($urandom % 4 == 0) @(negedge clk);
      feat_tdata = feature_word(l.features[k]);
      feat_tuser = (k == 0) ? {4'(l.number), 1'b1} : 5'd0;
      feat_tlast = (k == l.features.size() - 1);
      feat_tvalid = 1'b1;
      while (!feat_tready) @(negedge clk);
      @(negedge clk);
      feat_tvalid = 1'b0;
    end
  endtask

  // snapshot responder
  int snap_index = 0;

  initial begin
    cfg_copy[0] = '0;
    cfg_copy[1] = '0;
    forever begin
      @(negedge clk);
      if (snap_valid) begin
        logic target;
        target = snap_slot;
        repeat (rand_range(3, 40)) @(negedge clk);
        cfg_copy[target] = lists[snap_index].cfg;
        snap_index++;
        @(negedge clk);
        snap_done = 1'b1;
        @(negedge clk);
        snap_done = 1'b0;
      end
    end
  end

  // walker stand-in takes every offer after a while
  initial begin
    forever begin
      @(negedge clk);
      if (walk_offer_valid) begin
        repeat (rand_range(0, 5)) @(negedge clk);
        if (walk_offer_valid) begin
          walk_offer_take = 1'b1;
          @(negedge clk);
          walk_offer_take = 1'b0;
        end
      end
    end
  end

  // memory views
  function automatic logic [127:0] vertex_word(int v);
    if (v % 2 == 0) return u_mesh_solver.u_vertex_0.u_macro.mem[v / 2];
    return u_mesh_solver.u_vertex_1.u_macro.mem[v / 2];
  endfunction

  function automatic logic [127:0] xform_word(int slot, int c, int half);
    int m, a;
    m = 3 * slot + c % 3;
    a = 2 * (c / 3) + half;
    case (m)
      0: return u_xform_buf.u_xform_0.u_macro.mem[a];
      1: return u_xform_buf.u_xform_1.u_macro.mem[a];
      2: return u_xform_buf.u_xform_2.u_macro.mem[a];
      3: return u_xform_buf.u_xform_3.u_macro.mem[a];
      4: return u_xform_buf.u_xform_4.u_macro.mem[a];
      default: return u_xform_buf.u_xform_5.u_macro.mem[a];
    endcase
  endfunction

  task automatic fail(string what);
    errors++;
    if (errors < 20) $display("ERROR %0t: %s", $time, what);
  endtask

  // per-list checks at every phase boundary
  int current = -1;
  logic slot_of [64];
  int t_start, t_accum, t_convert, t_sweep, t_homog, t_done;
  int worst_total = 0;
  int lists_done = 0;
  logic [127:0] slot_cell0 [2][CELLS];
  logic [127:0] slot_cell1 [2][CELLS];

  always @(negedge clk) begin
    if (!rst && list_valid && list_ready) begin
      list_t l;
      current++;
      l = lists[current];
      ref_accumulate(l.features, int'(l.cfg.rcp_cw), int'(l.cfg.rcp_ch));
      if (corrupt == 1 && current == 0) ref_sx[130] += 1;
      ref_convert(int'(l.cfg.rigidity));
      ref_solve(int'(l.cfg.sweeps));
      if (corrupt == 2 && current == 1) ref_solx[200] += 1;
      ref_homography(int'(l.cfg.cell_w), int'(l.cfg.cell_h));
      if (corrupt == 3 && current == 2) ref_cell1[77] ^= 128'd1 << 64;
      t_start = cycle;
      slot_of[current] = list_slot;
      if (list_count != 10'(l.features.size() - l.extra)) begin
        fail($sformatf("list %0d count %0d", l.number, list_count));
      end
    end
  end

  always @(negedge clk) begin
    if (!rst && u_feat_accum.state == u_feat_accum.S_ACCUM && t_accum < t_start) begin
      t_accum = cycle;
    end
    if (!rst && u_feat_accum.state == u_feat_accum.S_CONVERT && t_convert < t_start) begin
      int bad;
      t_convert = cycle;
      bad = 0;
      for (int v = 0; v < VERTICES; v++) begin
        logic [127:0] word;
        word = vertex_word(v);
        if (longint'($signed(word[47:0])) != ref_sx[v] || longint'($signed(word[95:48])) != ref_sy[v]
            || longint'(word[127:96]) != ref_w[v]) begin
          bad++;
          if (bad < 4) fail($sformatf("list %0d vertex %0d sums %0d %0d %0d, expected %0d %0d %0d",
                                      lists[current].number, v, $signed(word[47:0]),
                                      $signed(word[95:48]), word[127:96], ref_sx[v], ref_sy[v], ref_w[v]));
        end
      end
      if (bad > 0) fail($sformatf("list %0d: %0d vertex sums differ", lists[current].number, bad));
      begin
        longint largest;
        largest = 0;
        for (int v = 0; v < VERTICES; v++) begin
          if (ref_sx[v] > largest) largest = ref_sx[v];
          if (-ref_sx[v] > largest) largest = -ref_sx[v];
        end
        $display("list %0d: largest |S_x| %0d", lists[current].number, largest);
      end
    end
    if (!rst && accum_done_valid) begin
      int bad;
      t_sweep = cycle;
      bad = 0;
      for (int v = 0; v < VERTICES; v++) begin
        logic [127:0] word;
        logic [127:0] expect_word;
        word = vertex_word(v);
        expect_word = {16'(ref_ty[v]), 16'(ref_tx[v]), 16'(ref_ty[v]), 16'(ref_tx[v]),
                       16'h0, 16'(ref_gain[v]), 16'(ref_ty[v]), 16'(ref_tx[v])};
        if (word != expect_word) begin
          bad++;
          if (bad < 4) fail($sformatf("list %0d vertex %0d term %h, expected %h",
                                      lists[current].number, v, word, expect_word));
        end
      end
      if (bad > 0) fail($sformatf("list %0d: %0d data terms differ", lists[current].number, bad));
    end
    if (!rst && solve_done_valid) begin
      int bad;
      t_homog = cycle;
      bad = 0;
      for (int v = 0; v < VERTICES; v++) begin
        logic [127:0] word;
        logic [31:0] solution;
        word = vertex_word(v);
        solution = u_mesh_solver.solution_b ? word[127:96] : word[95:64];
        if (solution != {16'(ref_soly[v]), 16'(ref_solx[v])}
            || word[47:0] != {16'(ref_gain[v]), 16'(ref_ty[v]), 16'(ref_tx[v])}) begin
          bad++;
          if (bad < 4) fail($sformatf("list %0d vertex %0d solution %h, expected %h",
                                      lists[current].number, v, solution,
                                      {16'(ref_soly[v]), 16'(ref_solx[v])}));
        end
      end
      if (bad > 0) fail($sformatf("list %0d: %0d solutions differ", lists[current].number, bad));
    end
  end

  always @(negedge clk) begin
    if (!rst && xform_done_valid) begin
      int bad;
      int flagged;
      int total;
      t_done = cycle;
      bad = 0;
      flagged = 0;
      for (int c = 0; c < CELLS; c++) begin
        logic [127:0] w0, w1;
        w0 = xform_word(int'(xform_done_slot), c, 0);
        w1 = xform_word(int'(xform_done_slot), c, 1);
        flagged += int'(w1[127]);
        slot_cell0[xform_done_slot][c] = ref_cell0[c];
        slot_cell1[xform_done_slot][c] = ref_cell1[c];
        if (w0 != ref_cell0[c] || w1 != ref_cell1[c]) begin
          bad++;
          if (bad < 4) fail($sformatf("list %0d cell %0d words %h %h, expected %h %h",
                                      lists[current].number, c, w1, w0, ref_cell1[c], ref_cell0[c]));
        end
      end
      if (bad > 0) fail($sformatf("list %0d: %0d cells differ", lists[current].number, bad));

      // cross-check with the reference model
      begin
        tnr_model_pkg::feature_list_t model_list;
        tnr_model_pkg::transform_t    model_xf;
        int                           count;
        count = lists[current].features.size();
        model_list = new[count];
        for (int k = 0; k < count; k++) begin
          model_list[k] = tnr_model_pkg::feature_t'(feature_word(lists[current].features[k]));
        end
        tnr_model_pkg::build_transforms(tnr_model_pkg::from_copy(lists[current].cfg), model_list, model_xf);
        bad = 0;
        for (int c = 0; c < CELLS; c++) begin
          if (model_xf[c] != {xform_word(int'(xform_done_slot), c, 1), xform_word(int'(xform_done_slot), c, 0)}) begin
            bad++;
          end
        end
        if (bad > 0) fail($sformatf("list %0d: %0d cells differ from the reference model", lists[current].number, bad));
      end
      total = t_done - t_start;
      $display("list %0d: %0d features, sweeps %0d, flagged %0d of %0d, cycles: clear %0d, accumulate %0d, convert %0d, sweeps %0d, homography %0d, total %0d",
               lists[current].number, lists[current].features.size() - lists[current].extra,
               lists[current].cfg.sweeps, flagged, CELLS, t_accum - t_start, t_convert - t_accum,
               t_sweep - t_convert, t_homog - t_sweep, t_done - t_homog, total);
      if (lists[current].features.size() >= 512 && lists[current].cfg.sweeps >= 16) begin
        if (total > worst_total) worst_total = total;
        if (total > CYCLE_LIMIT) fail($sformatf("mesh pipeline took %0d cycles", total));
      end
      lists_done++;
    end
  end

  // one frame per list
  int responses = 0;
  int aborts = 0;
  always @(negedge clk) if (walk_abort) aborts++;

  int gated_cycles = 0;
  int gate_openings = 0;
  logic enable_seen = 1'b1;
  always @(negedge clk) begin
    if (!rst && !mesh_enable) gated_cycles++;
    if (!rst && mesh_enable && !enable_seen) gate_openings++;
    enable_seen = mesh_enable;
  end

  task automatic run_frames();
    logic history;
    history = 1'b0;
    for (int n = 0; n < lists.size(); n++) begin
      logic expect_warp;
      logic slot;
      logic [255:0] got;
      while (lists_done <= n) @(negedge clk);
      repeat (rand_range(1, 30)) @(negedge clk);

      // read two cells back through a client port
      for (int k = 0; k < 2; k++) begin
        int c;
        c = (k == 0) ? rand_range(0, CELLS - 1) : CELLS - 1;
        xf_req_valid[0] = 1'b1;
        xf_req_slot[0] = slot_of[n];
        xf_req_cell[0] = 9'(c);
        while (!xf_req_ready[0]) @(negedge clk);
        @(negedge clk);
        xf_req_valid[0] = 1'b0;
        while (!xf_rsp_valid[0]) @(negedge clk);
        got = xf_rsp_data[0];
        if (got != {slot_cell1[slot_of[n]][c], slot_cell0[slot_of[n]][c]}) begin
          fail($sformatf("client read of cell %0d: %h, expected %h", c, got,
                         {slot_cell1[slot_of[n]][c], slot_cell0[slot_of[n]][c]}));
        end
      end

      frame_start_num = 4'(lists[n].number);
      frame_start_valid = 1'b1;
      @(negedge clk);
      frame_start_valid = 1'b0;
      while (!frame_resp_valid) @(negedge clk);
      responses++;
      expect_warp = history && lists[n].cfg.enable;
      slot = frame_resp_slot;
      if (frame_resp_warp != expect_warp) begin
        fail($sformatf("frame %0d warp %0d, expected %0d", lists[n].number, frame_resp_warp, expect_warp));
      end
      history = lists[n].cfg.enable;
      if (frame_resp_warp) begin
        repeat (rand_range(20, 200)) @(negedge clk);
        frame_done_slot = slot;
        frame_done_valid = 1'b1;
        @(negedge clk);
        frame_done_valid = 1'b0;
      end
    end
  endtask

  // control outputs must be known after reset
  always @(negedge clk) begin
    if (!rst && ($isunknown(feat_tready) || $isunknown(list_valid) || $isunknown(xf_wr_valid)
                 || $isunknown(walk_offer_valid) || $isunknown(frame_resp_valid))) begin
      fail("unknown control output");
    end
  end

  // port rules of the vertex store and the transform buffer
  always @(negedge clk) begin
    if (!rst && u_mesh_solver.sweeping && u_mesh_solver.read_now && u_mesh_solver.wr_valid
        && u_mesh_solver.pos[0] == u_mesh_solver.wr_bank) begin
      fail("solver read and write in one bank");
    end
  end

  logic xf_wr_seen;
  always @(posedge clk) xf_wr_seen <= xf_wr_valid;
  always @(negedge clk) begin
    if (!rst && xf_wr_valid && xf_wr_seen) fail("transform writes in consecutive cycles");
  end

  initial begin
    int seed;
    errors = 0;
    finished = 1'b0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("corrupt_mesh=%d", corrupt)) corrupt = 0;
    gate_off = 1'b0;
    xf_req_valid[0] = 1'b0;
    xf_req_slot[0] = 1'b0;
    xf_req_cell[0] = '0;
    feat_tdata = '0;
    feat_tlast = 1'b0;
    feat_tuser = '0;
    t_start = 0;
    t_accum = 0;
    t_convert = 0;
    t_sweep = 0;
    t_homog = 0;
    t_done = 0;
    build_lists();
    repeat (5) @(negedge clk);
    rst = 1'b0;
    fork
      begin
        foreach (lists[n]) begin
          if (n % 2 == 1) begin
            while (lists_done < n) @(negedge clk);
            repeat (rand_range(20, 100)) @(negedge clk);
          end
          send_list(lists[n]);
          // DROPPED counts the latest list only
          repeat (2) @(negedge clk);
          if (dropped != 8'(lists[n].extra > 255 ? 255 : lists[n].extra)) begin
            fail($sformatf("list %0d: dropped %0d, expected %0d", n, dropped, lists[n].extra));
          end
        end
      end
    join_none
    fork
      run_frames();
      begin
        repeat (200000) @(negedge clk);
        fail("timeout");
      end
    join_any
    disable fork;
    repeat (50) @(negedge clk);
    if (dropped != 8'd0 || !feature_overflow) fail($sformatf("dropped %0d overflow %0d", dropped, feature_overflow));
    if (responses != lists.size()) fail($sformatf("%0d responses", responses));
    if (aborts != 0) fail($sformatf("%0d walker aborts", aborts));
    if (mesh_enable && !feat_active && !accum_active) fail("mesh gate left open when idle");
    $display("worst mesh pipeline: %0d cycles of %0d", worst_total, CYCLE_LIMIT);
    $display("mesh clock gated for %0d cycles, opened %0d times", gated_cycles, gate_openings);
    if (gate_openings < lists.size() / 2) fail("the mesh clock gate was not exercised");
    finished = 1'b1;
  end

endmodule
