`timescale 1ps/1ps

module tb;
  import tnr_pkg::*;

  // run options
  int unsigned seed = 1;
  int clk_half = 333;
  int ring_half = 2500;
  int fault = 0;
  int need_core = 'h3f;
  int need_ring = 'h3f;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("clk_half=%d", clk_half));
    void'($value$plusargs("ring_half=%d", ring_half));
    void'($value$plusargs("fault=%d", fault));
    void'($value$plusargs("need_core=%d", need_core));
    void'($value$plusargs("need_ring=%d", need_ring));
  end

  // random numbers, the same in every simulator
  int unsigned rng = 32'h1234_5678;

  function automatic int unsigned rand32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int below(int n);
    return int'(rand32() % n);
  endfunction

  // failures
  int errors = 0;
  int checks_failed = 0;
  int checks_passed = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 30) begin
      $display("%0t ps error: %s", $time, what);
    end
  endfunction

  // clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    #1;
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    #1;
    #(seed % 2000);
    forever #(ring_half) ring_clk = ~ring_clk;
  end

  // resets, synchronized as in the top
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic rst_n_sync;
  logic ring_rst_n_sync;
  logic rst;
  logic ring_rst;

  tnr_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  tnr_sync u_ring_rst_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_n_sync)
  );

  assign rst = ~rst_n_sync;
  assign ring_rst = ~ring_rst_n_sync;

  // units under test
  logic        scan_en = 1'b0;
  logic        pix_active = 1'b0;
  logic        cache_active = 1'b0;
  logic        mesh_active = 1'b0;
  logic        gclk_pix;
  logic        gclk_cache;
  logic        gclk_mesh;

  tnr_clock_ctrl u_clock_ctrl (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .pix_active   (pix_active),
    .cache_active (cache_active),
    .mesh_active  (mesh_active),
    .gclk_pix     (gclk_pix),
    .gclk_cache   (gclk_cache),
    .gclk_mesh    (gclk_mesh)
  );

  logic        ring_in_valid = 1'b0;
  logic        ring_in_first = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic        ring_out_first;
  logic [31:0] ring_out_data;
  cfg_t        ring_cfg;
  logic        ring_hold;
  logic        ring_freeze;
  status_t     core_status = '0;
  status_t     ring_status;
  cfg_t        cfg_copy [2];
  logic        snap_valid = 1'b0;
  logic        snap_slot = 1'b0;
  logic        snap_done;

  tnr_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .cfg            (ring_cfg),
    .hold           (ring_hold),
    .freeze         (ring_freeze),
    .status         (ring_status)
  );

  tnr_cfg_snap u_cfg_snap (
    .clk         (clk),
    .rst         (rst),
    .ring_clk    (ring_clk),
    .ring_rst    (ring_rst),
    .ring_cfg    (ring_cfg),
    .ring_hold   (ring_hold),
    .ring_freeze (ring_freeze),
    .snap_valid  (snap_valid),
    .snap_slot   (snap_slot),
    .snap_done   (snap_done),
    .cfg_copy    (cfg_copy),
    .core_status (core_status),
    .ring_status (ring_status)
  );

  // faults that the checks must catch
  initial begin
    #2;
    case (fault)
      1: force u_ring_node.freeze = 1'b0;
      3: force u_cfg_snap.status_ack = 1'b0;
      4: force u_clock_ctrl.reset_tail = 1'b0;
      default: ;
    endcase
  end

  // a copy kept without looking at the acknowledge again
  always @(negedge clk) begin
    if (fault == 2) begin
      force u_cfg_snap.copy_kept = u_cfg_snap.check_end;
    end
  end

  // the node's hold one cycle late, as the registers show it
  always @(negedge ring_clk) begin
    if (fault == 5) begin
      force u_ring_node.hold = u_ring_node.ctrl_hold || u_ring_node.write_open;
    end
  end

  // register map
  localparam logic [31:0] ID_WORD = 32'h5452_0002;

  function automatic logic [31:0] reg_mask(int addr);
    if (addr == 'h000) return 32'h0000_0003;
    if (addr == 'h001) return 32'h1fff_1fff;
    if (addr == 'h002) return 32'h00ff_ffff;
    if (addr >= 'h003 && addr <= 'h007) return 32'hffff_ffff;
    if (addr == 'h008) return 32'hffff_001f;
    if (addr == 'h009) return 32'h0fff_ffff;
    if (addr >= 'h010 && addr <= 'h017) return 32'hffff_ffff;
    return 32'h0;
  endfunction

  function automatic bit writable(int addr);
    return reg_mask(addr) != 32'h0;
  endfunction

  function automatic bit mapped(int addr);
    return writable(addr) || addr == 'h020 || addr == 'h021;
  endfunction

  function automatic logic [31:0] status_word(status_t value);
    logic [31:0] word;
    word = '0;
    word[0] = value.busy;
    word[1] = value.axi_error;
    word[2] = value.feature_overflow;
    word[15:8] = value.dropped;
    word[27:16] = value.frame_count;
    return word;
  endfunction

  logic [31:0] model_reg [24];

  function automatic cfg_t model_cfg();
    cfg_t value;
    value.enable = model_reg[0][0];
    value.width = model_reg[1][12:0];
    value.height = model_reg[1][28:16];
    value.rcp_cw = model_reg[2][23:0];
    value.rcp_ch = model_reg[9][27:0];
    value.cell_w = model_reg[3][15:0];
    value.cell_h = model_reg[3][31:16];
    value.base_y = model_reg[4];
    value.base_cb = model_reg[5];
    value.base_cr = model_reg[6];
    value.stride_y = model_reg[7][15:0];
    value.stride_c = model_reg[7][31:16];
    value.sweeps = model_reg[8][4:0];
    value.rigidity = model_reg[8][31:16];
    for (int n = 0; n < 8; n++) begin
      value.blend[32 * n +: 32] = model_reg['h10 + n];
    end
    return value;
  endfunction

  // ring master
  typedef struct {
    logic        first;
    logic [31:0] data;
    int          gap;
    int          seq;
  } flit_t;

  flit_t tx_queue [$];
  int    tx_next_seq = 0;
  int    ring_in_seq = -1;

  always @(negedge ring_clk) begin
    logic [31:0] noise;
    flit_t head;
    noise = rand32();
    ring_in_valid = 1'b0;
    ring_in_first = noise[7];
    ring_in_data = rand32();
    ring_in_seq = -1;
    if (tx_queue.size() != 0) begin
      head = tx_queue[0];
      if (head.gap > 0) begin
        head.gap = head.gap - 1;
        tx_queue[0] = head;
      end else begin
        ring_in_valid = 1'b1;
        ring_in_first = head.first;
        ring_in_data = head.data;
        ring_in_seq = head.seq;
        void'(tx_queue.pop_front());
      end
    end
  end

  function automatic int send_flit(logic first, logic [31:0] data, int gap);
    flit_t flit;
    flit.first = first;
    flit.data = data;
    flit.gap = gap;
    flit.seq = tx_next_seq;
    tx_next_seq++;
    tx_queue.push_back(flit);
    return flit.seq;
  endfunction

  function automatic logic [31:0] header(logic [1:0] opcode, logic [7:0] node, logic [11:0] addr);
    return {opcode, 2'b00, node, 8'h00, addr};
  endfunction

  function automatic int send_packet(logic [1:0] opcode, logic [7:0] node, logic [11:0] addr,
                                     logic [31:0] data, int gap_head, int gap_data);
    void'(send_flit(1'b1, header(opcode, node, addr), gap_head));
    return send_flit(1'b0, data, gap_data);
  endfunction

  // ring scoreboard, each flit due one ring_clk cycle after it enters
  logic [32:0] rx_flit [int];
  bit          rx_lost [int];
  int          open_kind = 0;
  logic [11:0] open_addr = '0;
  bit          exp_valid = 1'b0;
  logic        exp_first;
  logic [31:0] exp_data;
  int          exp_seq;
  bit          ring_live = 1'b0;
  int          ring_edges = 0;
  int          ring_first_accept = -1;
  int          writes_accepted = 0;
  int          writes_frozen = 0;
  int          freeze_rises = 0;
  int          freeze_cycles = 0;
  logic        freeze_seen = 1'b0;
  logic        request_seen = 1'b0;
  int          request_edge = 0;
  int          freeze_delay = -1;

  function automatic void model_ring_reset();
    for (int a = 0; a < 24; a++) begin
      model_reg[a] = '0;
    end
    open_kind = 0;
  endfunction

  function automatic logic [31:0] model_read(logic [11:0] addr);
    if (writable(int'(addr))) return model_reg[addr[4:0]];
    if (addr == 12'h020) return status_word(ring_status);
    if (addr == 12'h021) return ID_WORD;
    return 32'h0;
  endfunction

  function automatic void model_flit();
    logic [1:0]  opcode;
    logic [7:0]  node;
    logic [11:0] addr;
    bit          refused;
    exp_first = ring_in_first;
    exp_data = ring_in_data;
    exp_seq = ring_in_seq;
    if (ring_in_first) begin
      opcode = ring_in_data[31:30];
      node = ring_in_data[27:20];
      addr = ring_in_data[11:0];
      open_kind = 0;
      open_addr = addr;
      if (node == 8'd0 && opcode == OP_READ) begin
        exp_data[31:30] = OP_READ_RESP;
        exp_data[29] = !mapped(int'(addr));
        open_kind = 1;
      end else if (node == 8'd0 && opcode == OP_WRITE) begin
        refused = ring_freeze === 1'b1 || !writable(int'(addr));
        exp_data[31:30] = OP_WRITE_ACK;
        exp_data[29] = refused;
        open_kind = refused ? 0 : 2;
        if (ring_freeze === 1'b1 && writable(int'(addr))) begin
          writes_frozen++;
        end
      end
    end else begin
      if (open_kind == 1) begin
        exp_data = model_read(open_addr);
      end else if (open_kind == 2) begin
        if (u_cfg_snap.snap_ack === 1'b1) begin
          fail($sformatf("register %03h written while the snapshot is acknowledged", open_addr));
        end
        model_reg[open_addr[4:0]] = ring_in_data & reg_mask(int'(open_addr));
        writes_accepted++;
      end
      open_kind = 0;
    end
  endfunction

  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_live) begin
      if (exp_valid) begin
        if (ring_out_valid !== 1'b1 || ring_out_first !== exp_first || ring_out_data !== exp_data) begin
          fail($sformatf("ring flit %0d: got %b %b %08h, expected 1 %b %08h", exp_seq,
                         ring_out_valid, ring_out_first, ring_out_data, exp_first, exp_data));
        end
        rx_flit[exp_seq] = {ring_out_first, ring_out_data};
      end else if (ring_out_valid !== 1'b0) begin
        fail("ring flit without an input flit");
      end
    end
    exp_valid = 1'b0;
    if (ring_rst === 1'b1) begin
      ring_live = 1'b1;
      model_ring_reset();
      if (ring_in_valid && ring_in_seq >= 0) begin
        rx_lost[ring_in_seq] = 1'b1;
      end
    end else if (ring_live) begin
      if (ring_cfg !== model_cfg()) begin
        fail("cfg differs from the registers written");
      end
      if (u_cfg_snap.snap_req_sync === 1'b1 && !request_seen) begin
        request_edge = ring_edges;
      end
      request_seen = u_cfg_snap.snap_req_sync === 1'b1;
      if (ring_freeze === 1'b1 && !freeze_seen) begin
        freeze_rises++;
        freeze_delay = ring_edges - request_edge;
      end
      if (ring_freeze === 1'b1 && open_kind == 2) begin
        fail("frozen while an accepted write waits for its data flit");
      end
      if (ring_freeze === 1'b1) begin
        freeze_cycles++;
      end
      freeze_seen = ring_freeze === 1'b1;
      if (u_cfg_snap.snap_ack === 1'b1 && ring_freeze !== 1'b1) begin
        fail("acknowledge without freeze");
      end
      if (ring_in_valid) begin
        if (ring_first_accept < 0) begin
          ring_first_accept = ring_edges;
        end
        model_flit();
        exp_valid = 1'b1;
      end
    end
  end

  // the registers seen by the copy are those at the rising acknowledge
  cfg_t acked_cfg = '0;
  int   ack_count = 0;

  always @(posedge u_cfg_snap.snap_ack) begin
    if (open_kind == 2) begin
      fail("acknowledge while a write waits for its data flit");
    end
    if (model_reg[0][1]) begin
      fail("acknowledge while HOLD is set");
    end
    acked_cfg = model_cfg();
    ack_count++;
  end

  // core side scoreboard
  int   exp_slot [$];
  cfg_t ref_copy [2];
  bit   core_live = 1'b0;
  int   done_count = 0;
  bit   expect_clear = 1'b0;
  bit   expect_either = 1'b0;

  function automatic bit slot_pending(int slot);
    foreach (exp_slot[i]) begin
      if (exp_slot[i] == slot) return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    int slot;
    if (rst === 1'b1) begin
      core_live = 1'b1;
      exp_slot.delete();
      ref_copy[0] = '0;
      ref_copy[1] = '0;
    end else if (core_live) begin
      if (snap_done === 1'b1) begin
        if (exp_slot.size() == 0) begin
          fail("snap_done without a request");
        end else begin
          slot = exp_slot.pop_front();
          if (cfg_copy[slot] !== acked_cfg) begin
            fail($sformatf("copy %0d differs from the frozen registers", slot));
          end
          if (expect_clear && cfg_copy[slot] !== '0) begin
            fail($sformatf("copy %0d taken after a ring reset is not the reset state", slot));
          end
          if (expect_either && cfg_copy[slot] !== '0 && cfg_copy[slot] !== acked_cfg) begin
            fail($sformatf("copy %0d is neither the reset state nor the frozen registers", slot));
          end
          expect_clear = 1'b0;
          expect_either = 1'b0;
          ref_copy[slot] = cfg_copy[slot];
          done_count++;
        end
      end else if (snap_done !== 1'b0) begin
        fail("snap_done unknown");
      end
      for (int s = 0; s < 2; s++) begin
        if (!slot_pending(s) && cfg_copy[s] !== ref_copy[s]) begin
          fail($sformatf("copy %0d changed without a snapshot", s));
          ref_copy[s] = cfg_copy[s];
        end
      end
      if (snap_valid) begin
        if (slot_pending(int'(snap_slot))) begin
          fail("bench issued a second request for one slot");
        end
        exp_slot.push_back(int'(snap_slot));
      end
    end
  end

  // status crossing, every value seen on the ring side must have been
  // sampled by the core side, and a stable value must arrive within seven
  // ring and three core cycles
  time     status_seen [logic [22:0]];
  status_t core_sample = '0;
  time     core_change_time = 0;
  time     reset_time = 0;
  status_t ring_last = '0;
  bit      status_live = 1'b0;
  time     status_latency_max = 0;
  bit      status_random = 1'b1;

  always @(posedge clk) begin
    status_seen[core_status] = $time;
    if (core_status !== core_sample) begin
      core_sample = core_status;
      core_change_time = $time;
    end
    if (rst === 1'b1) begin
      reset_time = $time;
    end
  end

  always @(negedge clk) begin
    if (status_random && below(6) == 0) begin
      core_status = status_t'(rand32());
    end
  end

  always @(posedge ring_clk) begin
    time settle;
    time bound;
    bound = 14 * ring_half + 6 * clk_half;
    if (ring_rst === 1'b1) begin
      reset_time = $time;
      status_live = 1'b1;
    end else if (status_live) begin
      if (ring_status !== ring_last) begin
        if (!status_seen.exists(ring_status) && ring_status !== '0) begin
          fail($sformatf("STATUS %06h was never presented by the core", ring_status));
        end
      end
      settle = core_change_time > reset_time ? core_change_time : reset_time;
      if (ring_status === core_sample) begin
        if (ring_last !== core_sample && core_change_time > reset_time
            && $time - core_change_time > status_latency_max) begin
          status_latency_max = $time - core_change_time;
        end
      end else if ($time - settle > bound) begin
        fail($sformatf("STATUS %06h stale, core has held %06h since %0t ps", ring_status,
                       core_sample, core_change_time));
        reset_time = $time;
      end
    end
    ring_last = ring_status;
  end

  // clock gates, an edge passes when the enable register (loaded one cycle
  // earlier from activity or reset) or scan_en is high
  int         gate_total [3];
  int         gate_mark [3];
  logic [2:0] gate_model = '0;
  logic [2:0] gate_expected = '0;
  bit         reset_last = 1'b0;
  bit         gate_live = 1'b0;
  bit         active_random = 1'b1;
  bit         scan_random = 1'b1;

  always @(posedge gclk_pix) gate_total[0]++;
  always @(posedge gclk_cache) gate_total[1]++;
  always @(posedge gclk_mesh) gate_total[2]++;

  always @(posedge clk) begin
    bit in_reset;
    in_reset = rst === 1'b1;
    gate_expected = gate_model | {3{scan_en}};
    gate_model = {mesh_active, cache_active, pix_active} | {3{in_reset || reset_last}};
    reset_last = in_reset;
  end

  always @(negedge clk) begin
    for (int g = 0; g < 3; g++) begin
      if (gate_live && (gate_total[g] != gate_mark[g]) != gate_expected[g]) begin
        fail($sformatf("gated clock %0d: edge %0d, expected %0d", g,
                       gate_total[g] != gate_mark[g], gate_expected[g]));
      end
      gate_mark[g] = gate_total[g];
    end
    if (reset_last) begin
      gate_live = 1'b1;
    end
    if (active_random) begin
      if (below(8) == 0) pix_active = !pix_active;
      if (below(8) == 0) cache_active = !cache_active;
      if (below(8) == 0) mesh_active = !mesh_active;
    end
    if (scan_random) begin
      scan_en = below(40) == 0;
    end
  end

  // handshake phase at the first edge of a reset
  int  phase_core [7];
  int  phase_ring [7];
  bit  sweeping = 1'b0;
  bit  core_reset_seen = 1'b0;
  bit  ring_reset_seen = 1'b0;
  int  last_ring_phase = 6;
  string phase_name [7] = '{"queued", "requested", "frozen", "acknowledged", "checking",
                            "releasing", "idle"};

  function automatic int snap_phase();
    if (u_cfg_snap.checking) return 4;
    if (u_cfg_snap.copy_wait != 2'b00) begin
      if (u_cfg_snap.snap_ack === 1'b1) return 3;
      if (ring_freeze === 1'b1) return 2;
      return 1;
    end
    if (u_cfg_snap.pending != 2'b00) return 0;
    if (u_cfg_snap.snap_ack === 1'b1 || ring_freeze === 1'b1) return 5;
    return 6;
  endfunction

  always @(posedge clk) begin
    if (rst === 1'b1 && !core_reset_seen && sweeping) begin
      phase_core[snap_phase()]++;
    end
    core_reset_seen = rst === 1'b1;
  end

  always @(posedge ring_clk) begin
    if (ring_rst === 1'b1 && !ring_reset_seen && sweeping) begin
      last_ring_phase = snap_phase();
      phase_ring[last_ring_phase]++;
    end
    ring_reset_seen = ring_rst === 1'b1;
  end

  // background ring traffic
  bit bg_run = 1'b0;
  bit bg_writes = 1'b1;

  initial begin
    forever begin
      @(posedge ring_clk);
      if (bg_run && tx_queue.size() < 4) begin
        random_packet();
      end
    end
  end

  function automatic void random_packet();
    int          kind;
    logic [11:0] addr;
    logic [31:0] data;
    kind = below(10);
    addr = below(3) == 0 ? 12'(rand32()) : 12'(below('h24));
    data = rand32();
    if (addr == 12'h000) begin
      data[1] = 1'b0;
    end
    if (kind < 4 && bg_writes) begin
      void'(send_packet(OP_WRITE, 8'd0, addr, data, below(3), below(4) == 0 ? below(6) : 0));
    end else if (kind < 7) begin
      void'(send_packet(OP_READ, 8'd0, addr, data, below(3), below(3)));
    end else if (kind < 9) begin
      void'(send_packet(2'(rand32()), 8'(1 + below(255)), addr, data, below(3), below(3)));
    end else begin
      void'(send_packet(2'(2 + below(2)), 8'd0, addr, data, below(3), below(3)));
    end
  endfunction

  // ring transactions, run one at a time by a single engine
  typedef struct {
    int          kind;
    logic [11:0] addr;
    logic [31:0] head;
    logic [31:0] data;
    int          gap_head;
    int          gap_data;
    bit          no_wait;
    bit          check_head;
    logic [32:0] expect_head;
    bit          check_data;
    logic [32:0] expect_data;
    bit          check_error;
    bit          expect_error;
  } step_t;

  localparam int STEP_READ = 0;
  localparam int STEP_WRITE = 1;
  localparam int STEP_PACKET = 2;
  localparam int STEP_FLIT = 3;

  step_t       step_queue [$];
  event        step_posted;
  bit          step_busy = 1'b0;
  logic [32:0] step_head;
  logic [32:0] step_data;
  bit          step_error;

  // a gap of -1 is drawn at random when the step is sent
  function automatic void post(int kind, logic [11:0] addr, logic [31:0] head, logic [31:0] data,
                               int gap_head, int gap_data, bit no_wait, bit check_head,
                               logic [32:0] expect_head, bit check_data, logic [32:0] expect_data,
                               bit check_error, bit expect_error);
    step_queue.push_back('{kind, addr, head, data, gap_head, gap_data, no_wait, check_head,
                           expect_head, check_data, expect_data, check_error, expect_error});
    -> step_posted;
  endfunction

  function automatic void expect_read(logic [11:0] addr, logic [31:0] value, bit error);
    post(STEP_READ, addr, 32'h0, 32'hdead_beef, -1, -1, 1'b0, 1'b0, '0, 1'b1, {1'b0, value},
         1'b1, error);
  endfunction

  function automatic void expect_write(logic [11:0] addr, logic [31:0] data, bit error,
                                       int gap_data = 0);
    post(STEP_WRITE, addr, 32'h0, data, -1, gap_data, 1'b0, 1'b0, '0, 1'b0, '0, 1'b1, error);
  endfunction

  function automatic void expect_packet(logic [31:0] head, logic [31:0] data,
                                        logic [31:0] out_head, logic [31:0] out_data);
    post(STEP_PACKET, 12'h0, head, data, -1, -1, 1'b0, 1'b1, {1'b1, out_head}, 1'b1,
         {1'b0, out_data}, 1'b0, 1'b0);
  endfunction

  function automatic void expect_flit(logic first, logic [31:0] data, bit no_wait);
    post(STEP_FLIT, 12'h0, {31'h0, first}, data, 0, 0, no_wait, 1'b0, '0, !no_wait,
         {first, data}, 1'b0, 1'b0);
  endfunction

  task automatic ring_sync();
    while (step_queue.size() != 0 || step_busy) begin
      @(posedge ring_clk);
    end
  endtask

  initial begin
    step_t step;
    int    seq;
    int    waited;
    bit    lost;
    forever begin
      while (step_queue.size() == 0) begin
        @(step_posted);
      end
      step = step_queue.pop_front();
      step_busy = 1'b1;
      if (step.gap_head < 0) begin
        step.gap_head = below(3);
      end
      if (step.gap_data < 0) begin
        step.gap_data = below(3);
      end
      case (step.kind)
        STEP_READ: step.head = header(OP_READ, 8'd0, step.addr);
        STEP_WRITE: step.head = header(OP_WRITE, 8'd0, step.addr);
        default: ;
      endcase
      if (step.kind == STEP_FLIT) begin
        seq = send_flit(step.head[0], step.data, step.gap_head);
      end else begin
        void'(send_flit(1'b1, step.head, step.gap_head));
        seq = send_flit(1'b0, step.data, step.gap_data);
      end
      if (!step.no_wait) begin
        waited = 0;
        while (!rx_flit.exists(seq) && !rx_lost.exists(seq) && waited < 2000) begin
          @(posedge ring_clk);
          waited++;
        end
        #1;
        lost = !rx_flit.exists(seq) || (step.kind != STEP_FLIT && !rx_flit.exists(seq - 1));
        if (lost) begin
          fail($sformatf("flit %0d lost", seq));
          step_head = 'x;
          step_data = 'x;
          step_error = 1'b1;
        end else begin
          step_head = step.kind == STEP_FLIT ? 'x : rx_flit[seq - 1];
          step_data = rx_flit[seq];
          step_error = step_head[29];
        end
        if ((step.check_head && step_head !== step.expect_head)
            || (step.check_data && step_data !== step.expect_data)
            || (step.check_error && step_error !== step.expect_error)) begin
          fail($sformatf("ring step %0d at %03h: %09h %09h, expected %09h %09h error %0d",
                         step.kind, step.addr, step_head, step_data, step.expect_head,
                         step.expect_data, step.expect_error));
        end
      end
      step_busy = 1'b0;
    end
  end

  task automatic ring_quiet();
    ring_sync();
    while (tx_queue.size() != 0) begin
      @(posedge ring_clk);
    end
    repeat (3) @(posedge ring_clk);
  endtask

  // core transactions
  task automatic snap_request(input logic slot);
    @(negedge clk);
    snap_valid = 1'b1;
    snap_slot = slot;
    @(negedge clk);
    snap_valid = 1'b0;
  endtask

  task automatic wait_done(input int count, input int limit = 4000);
    int waited;
    waited = 0;
    while (done_count < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("snap_done missing");
        return;
      end
    end
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    while (exp_slot.size() != 0 || u_cfg_snap.snap_ack === 1'b1 || ring_freeze === 1'b1
           || u_cfg_snap.snap_ack_sync === 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > 8000) begin
        fail("snapshot handshake never returned to idle");
        return;
      end
    end
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    #(64 * clk_half > 12 * ring_half ? 64 * clk_half : 12 * ring_half);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset();
    @(negedge clk);
    ring_rst_n = 1'b0;
    #(16 * ring_half);
    ring_rst_n = 1'b1;
  endtask

  task automatic begin_check(input string name);
    $display("check %s", name);
  endtask

  int errors_before = 0;

  task automatic end_check(input string name);
    if (errors == errors_before) begin
      checks_passed++;
      $display("  passed %s", name);
    end else begin
      checks_failed++;
      $display("  FAILED %s", name);
    end
    errors_before = errors;
  endtask

  // measured figures for the report
  int  ring_ready_edges = -1;
  int  core_ready_edges = -1;
  int  gate_after_reset = -1;
  int  status_core_edges = -1;
  int  status_ring_edges = -1;
  int  snap_cycles_min = 1 << 30;
  int  snap_cycles_max = 0;
  int  frozen_min = 1 << 30;
  int  frozen_max = 0;
  string only = "";

  function automatic bit selected(string name);
    return only == "" || only == name;
  endfunction

  // bring-up from both resets
  task automatic check_bring_up();
    int edges;
    int gate_count;
    begin_check("bring-up");
    active_random = 1'b0;
    scan_random = 1'b0;
    @(negedge clk);
    pix_active = 1'b0;
    cache_active = 1'b0;
    mesh_active = 1'b0;
    scan_en = 1'b0;
    repeat (3) @(posedge ring_clk);
    for (int i = 0; i < 16; i++) begin
      void'(send_flit(1'b0, 32'h0300_0000 | i, 0));
    end
    @(negedge ring_clk);
    ring_edges = 0;
    ring_first_accept = -1;
    ring_rst_n = 1'b1;
    ring_quiet();
    ring_ready_edges = ring_first_accept;
    if (ring_first_accept < 1 || ring_first_accept > 4) begin
      fail($sformatf("node forwards from ring_clk edge %0d after release", ring_first_accept));
    end

    @(negedge clk);
    rst_n = 1'b1;
    edges = 0;
    while (rst !== 1'b0) begin
      @(negedge clk);
      edges++;
    end
    core_ready_edges = edges + 1;
    gate_count = gate_total[0];
    repeat (8) @(negedge clk);
    gate_after_reset = gate_total[0] - gate_count;
    if (gate_after_reset != 2) begin
      fail($sformatf("gated clock ran %0d cycles after reset, expected 2", gate_after_reset));
    end
    active_random = 1'b1;
    scan_random = 1'b1;
    end_check("bring-up");
  endtask

  // every register, read-only and unmapped addresses
  task automatic check_registers();
    logic [31:0] values [24];
    logic [11:0] unmapped [9] = '{12'h00a, 12'h00f, 12'h018, 12'h01f, 12'h022, 12'h0ff,
                                  12'h100, 12'h800, 12'hfff};
    begin_check("register reads and writes");
    for (int a = 0; a < 24; a++) begin
      if (writable(a)) begin
        expect_read(12'(a), 32'h0, 1'b0);
      end
    end
    for (int pass = 0; pass < 4; pass++) begin
      for (int a = 0; a < 24; a++) begin
        if (writable(a)) begin
          values[a] = pass == 1 ? 32'hffff_ffff : pass == 3 ? 32'h0 : rand32();
          if (a == 0) begin
            values[a][1] = 1'b0;
          end
          expect_write(12'(a), values[a], 1'b0, below(3));
        end
      end
      for (int a = 23; a >= 0; a--) begin
        if (writable(a)) begin
          expect_read(12'(a), values[a] & reg_mask(a), 1'b0);
        end
      end
    end

    expect_write(REG_FRAME_SIZE, 32'hffff_ffff, 1'b0);
    expect_write(REG_SOLVER, 32'habcd_ffff, 1'b0);
    expect_write(REG_BLEND0 + 12'd3, 32'h4433_2211, 1'b0);
    expect_write(REG_STRIDE, 32'h0200_0140, 1'b0);
    expect_write(REG_CELL_RCP_X, 32'hab12_3456, 1'b0);
    expect_write(REG_CELL_RCP_Y, 32'hf9ab_cdef, 1'b0);
    expect_write(REG_CELL_SIZE, 32'h0870_0a00, 1'b0);
    expect_write(REG_CTRL, 32'h0000_0001, 1'b0);
    ring_quiet();
    if (ring_cfg.width !== 13'h1fff || ring_cfg.height !== 13'h1fff
        || ring_cfg.rcp_cw !== 24'h12_3456 || ring_cfg.rcp_ch !== 28'h9ab_cdef
        || ring_cfg.cell_w !== 16'h0a00 || ring_cfg.cell_h !== 16'h0870
        || ring_cfg.sweeps !== 5'h1f || ring_cfg.rigidity !== 16'habcd
        || ring_cfg.blend[8 * 12 +: 8] !== 8'h11 || ring_cfg.blend[8 * 15 +: 8] !== 8'h44
        || ring_cfg.stride_y !== 16'h0140 || ring_cfg.stride_c !== 16'h0200
        || ring_cfg.enable !== 1'b1) begin
      fail("cfg fields do not follow the register map");
    end
    expect_read(REG_FRAME_SIZE, 32'h1fff_1fff, 1'b0);
    expect_read(REG_SOLVER, 32'habcd_001f, 1'b0);
    expect_read(REG_CELL_RCP_X, 32'h0012_3456, 1'b0);
    expect_read(REG_CELL_RCP_Y, 32'h09ab_cdef, 1'b0);
    expect_read(REG_CELL_SIZE, 32'h0870_0a00, 1'b0);
    expect_read(REG_CTRL, 32'h0000_0001, 1'b0);
    expect_read(REG_ID, ID_WORD, 1'b0);
    expect_write(REG_ID, 32'h0, 1'b1);
    expect_write(REG_STATUS, 32'hffff_ffff, 1'b1);
    expect_read(REG_ID, ID_WORD, 1'b0);
    foreach (unmapped[i]) begin
      expect_read(unmapped[i], 32'h0, 1'b1);
      expect_write(unmapped[i], 32'hffff_ffff, 1'b1);
    end
    expect_read(REG_FRAME_SIZE, 32'h1fff_1fff, 1'b0);
    ring_quiet();
    end_check("register reads and writes");
  endtask

  // packets for other nodes, responses, gaps and broken packets
  task automatic check_packets();
    logic [31:0] head;
    logic [31:0] base;
    begin_check("other nodes, gaps, broken packets");
    base = 32'h00c0_ffee;
    expect_write(REG_BASE_Y, base, 1'b0);
    for (int i = 0; i < 8; i++) begin
      head = header(2'(i % 4), i == 0 ? 8'd1 : i == 1 ? 8'hff : 8'(2 + below(250)), REG_BASE_Y);
      expect_packet(head, 32'h1111_1111 * i, head, 32'h1111_1111 * i);
    end
    for (int op = 2; op < 4; op++) begin
      head = header(2'(op), 8'd0, REG_BASE_Y);
      expect_packet(head, 32'h2222_2222, head, 32'h2222_2222);
    end
    expect_read(REG_BASE_Y, base, 1'b0);

    // reserved header bits pass, the request's error bit is replaced
    expect_packet({OP_READ, 1'b1, 1'b1, 8'd0, 8'h5a, REG_ID}, 32'h0,
                  {OP_READ_RESP, 1'b0, 1'b1, 8'd0, 8'h5a, REG_ID}, ID_WORD);
    expect_packet({OP_WRITE, 1'b1, 1'b0, 8'd0, 8'h00, REG_BASE_CR}, 32'h0000_7777,
                  {OP_WRITE_ACK, 1'b0, 1'b0, 8'd0, 8'h00, REG_BASE_CR}, 32'h0000_7777);
    expect_read(REG_BASE_CR, 32'h0000_7777, 1'b0);

    // long gaps inside and between packets
    for (int i = 0; i < 6; i++) begin
      expect_write(REG_BASE_CB, 32'h0101_0101 * i, 1'b0, 5 + below(20));
      expect_read(REG_BASE_CB, 32'h0101_0101 * i, 1'b0);
    end

    // a header where the data flit should be abandons the write
    expect_flit(1'b1, header(OP_WRITE, 8'd0, REG_BASE_Y), 1'b1);
    expect_read(REG_BASE_Y, base, 1'b0);
    expect_write(REG_BASE_Y, base + 1, 1'b0);
    expect_read(REG_BASE_Y, base + 1, 1'b0);

    // a data flit without a header passes
    expect_flit(1'b0, 32'h0bad_0001, 1'b0);
    expect_read(REG_BASE_Y, base + 1, 1'b0);
    ring_quiet();

    // random traffic against the register model
    bg_writes = 1'b1;
    bg_run = 1'b1;
    repeat (600) @(posedge ring_clk);
    bg_run = 1'b0;
    ring_quiet();
    end_check("other nodes, gaps, broken packets");
  endtask

  // HOLD, and writes before, during and after the freeze
  task automatic check_freeze();
    int          count;
    int          rises;
    logic [31:0] value_a;
    logic [31:0] value_b;
    logic [31:0] value_c;
    logic [31:0] value_d;
    begin_check("HOLD and writes around the freeze");
    wait_idle();
    value_a = 32'ha000_0000 | rand32() >> 4;
    value_b = value_a ^ 32'h0b00_0000;
    value_c = value_a ^ 32'h0c00_0000;
    value_d = value_a ^ 32'h0d00_0000;
    expect_write(REG_BASE_Y, value_a, 1'b0);
    expect_write(REG_CTRL, 32'h3, 1'b0);
    ring_sync();
    count = done_count;
    rises = freeze_rises;
    snap_request(1'b0);
    repeat (60) @(posedge ring_clk);
    if (freeze_rises != rises || done_count != count) begin
      fail("snapshot taken while HOLD is set");
    end
    expect_write(REG_BASE_Y, value_b, 1'b0);
    expect_read(REG_CTRL, 32'h3, 1'b0);
    ring_sync();

    // clear HOLD, then write while frozen
    expect_write(REG_CTRL, 32'h1, 1'b0);
    @(posedge u_cfg_snap.snap_ack);
    post(STEP_WRITE, REG_BASE_Y, 32'h0, value_c, 0, 0, 1'b0, 1'b0, '0, 1'b0, '0, 1'b1, 1'b1);
    wait_done(count + 1);
    ring_sync();
    if (cfg_copy[0].base_y !== value_b || cfg_copy[0].enable !== 1'b1) begin
      fail("copy does not hold the writes made before the freeze");
    end
    wait_idle();
    expect_read(REG_BASE_Y, value_b, 1'b0);
    expect_write(REG_BASE_Y, value_d, 1'b0);
    ring_sync();
    snap_request(1'b1);
    wait_done(count + 2);
    if (cfg_copy[1].base_y !== value_d) begin
      fail("write after the freeze missing from the next copy");
    end

    // a write whose data flit is late keeps the freeze off until it lands
    wait_idle();
    rises = freeze_rises;
    post(STEP_WRITE, REG_BASE_Y, 32'h0, value_d + 1, 0, 24, 1'b0, 1'b0, '0, 1'b0, '0, 1'b1,
         1'b0);
    while (open_kind != 2) begin
      @(posedge ring_clk);
    end
    snap_request(1'b0);
    while (u_cfg_snap.snap_req_sync !== 1'b1) begin
      @(posedge ring_clk);
    end
    if (open_kind != 2) begin
      fail("request seen only after the late data flit");
    end
    wait_done(count + 3);
    ring_sync();
    if (cfg_copy[0].base_y !== value_d + 1) begin
      fail("copy taken before an accepted write had landed");
    end
    if (freeze_rises - rises != 1) begin
      fail($sformatf("freeze rose %0d times for one snapshot", freeze_rises - rises));
    end

    // RCP_CH, alone in register 0x009, freezes like the others
    wait_idle();
    expect_write(REG_CELL_RCP_Y, value_a, 1'b0);
    expect_write(REG_CTRL, 32'h3, 1'b0);
    ring_sync();
    snap_request(1'b1);
    repeat (60) @(posedge ring_clk);
    expect_write(REG_CTRL, 32'h1, 1'b0);
    @(posedge u_cfg_snap.snap_ack);
    post(STEP_WRITE, REG_CELL_RCP_Y, 32'h0, value_c, 0, 0, 1'b0, 1'b0, '0, 1'b0, '0, 1'b1, 1'b1);
    wait_done(count + 4);
    ring_sync();
    if (cfg_copy[1].rcp_ch !== value_a[27:0]) begin
      fail("copy does not hold the RCP_CH written before the freeze");
    end
    wait_idle();
    expect_read(REG_CELL_RCP_Y, value_a & 32'h0fff_ffff, 1'b0);
    wait_idle();
    $display("  writes refused while frozen: %0d", writes_frozen);
    end_check("HOLD and writes around the freeze");
  endtask

  // back-to-back write packets around a snapshot
  int stream_delay_min = 1 << 30;
  int stream_delay_max = 0;

  task automatic stream_round(input bit with_hold, input logic slot);
    int          packets;
    int          first_seq;
    int          seq;
    int          count;
    int          first_refused;
    int          last_refused;
    int          clear_packet;
    logic [11:0] addr;
    packets = 120;
    first_refused = -1;
    last_refused = -1;
    clear_packet = with_hold ? 20 + below(20) : -1;
    count = done_count;
    if (with_hold) begin
      expect_write(REG_CTRL, 32'h3, 1'b0);
      ring_sync();
      snap_request(slot);
      while (u_cfg_snap.snap_req_sync !== 1'b1) begin
        @(posedge ring_clk);
      end
    end

    first_seq = tx_next_seq;
    for (int i = 0; i < packets; i++) begin
      if (i == clear_packet) begin
        void'(send_packet(OP_WRITE, 8'd0, REG_CTRL, 32'h1, 0, 0));
      end else begin
        addr = below(2) == 0 ? 12'(1 + below(9)) : REG_BLEND0 + 12'(below(8));
        void'(send_packet(OP_WRITE, 8'd0, addr, rand32(), 0, 0));
      end
    end
    if (!with_hold) begin
      repeat (4 + below(8)) @(posedge ring_clk);
      repeat (below(4)) @(negedge clk);
      snap_request(slot);
    end
    while (done_count == count && tx_queue.size() != 0) begin
      @(posedge clk);
    end
    if (done_count == count) begin
      fail("snapshot held back until the back-to-back writes ended");
    end
    ring_quiet();
    wait_done(count + 1);
    wait_idle();
    if (!with_hold) begin
      stream_delay_min = freeze_delay < stream_delay_min ? freeze_delay : stream_delay_min;
      stream_delay_max = freeze_delay > stream_delay_max ? freeze_delay : stream_delay_max;
    end

    // one run of refused headers, starting at the first packet boundary
    for (int i = 0; i < packets; i++) begin
      seq = first_seq + 2 * i;
      if (!rx_flit.exists(seq) || !rx_flit.exists(seq + 1)) begin
        fail($sformatf("stream packet %0d lost", i));
      end else if (rx_flit[seq][29]) begin
        if (last_refused >= 0 && last_refused != i - 1) begin
          fail($sformatf("stream packet %0d accepted inside the freeze", i - 1));
        end
        first_refused = first_refused < 0 ? i : first_refused;
        last_refused = i;
      end
    end
    if (first_refused < 0) begin
      fail("no write of the stream was refused");
    end else if (with_hold && first_refused != clear_packet + 1) begin
      fail($sformatf("freeze began at stream packet %0d, HOLD was cleared by packet %0d",
                     first_refused, clear_packet));
    end else if (first_refused == 0 || last_refused == packets - 1) begin
      fail($sformatf("freeze covered stream packets %0d to %0d of %0d", first_refused,
                     last_refused, packets));
    end
  endtask

  task automatic check_stream();
    begin_check("back-to-back writes around a snapshot");
    wait_idle();
    expect_write(REG_CTRL, 32'h1, 1'b0);
    ring_quiet();
    for (int round = 0; round < 12; round++) begin
      stream_round(round % 4 == 3, 1'(round));
    end
    // 2 when the request is seen at an accepted header, 1 at any other edge
    if (stream_delay_min != 1 || stream_delay_max != 2) begin
      fail($sformatf("freeze started %0d to %0d ring_clk cycles after the request, expected 1 to 2",
                     stream_delay_min, stream_delay_max));
    end
    end_check("back-to-back writes around a snapshot");
  endtask

  // queued requests with traffic, and the handshake time
  task automatic check_queue();
    int count;
    int start;
    int frozen;
    begin_check("queued snapshots under traffic");
    wait_idle();
    for (int i = 0; i < 6; i++) begin
      count = done_count;
      start = 0;
      frozen = freeze_cycles;
      snap_request(1'(i));
      while (done_count == count) begin
        @(posedge clk);
        start++;
      end
      snap_cycles_min = start < snap_cycles_min ? start : snap_cycles_min;
      snap_cycles_max = start > snap_cycles_max ? start : snap_cycles_max;
      wait_idle();
      frozen = freeze_cycles - frozen;
      frozen_min = frozen < frozen_min ? frozen : frozen_min;
      frozen_max = frozen > frozen_max ? frozen : frozen_max;
    end
    bg_writes = 1'b1;
    bg_run = 1'b1;
    for (int i = 0; i < 20; i++) begin
      count = done_count;
      snap_request(1'(i));
      snap_request(1'(i + 1));
      if (i % 3 == 0) begin
        wait_done(count + 1);
        snap_request(1'(i));
      end
      wait_done(count + (i % 3 == 0 ? 3 : 2));
      repeat (below(40)) @(posedge clk);
    end
    bg_run = 1'b0;
    ring_quiet();
    wait_idle();
    end_check("queued snapshots under traffic");
  endtask

  // a reset of one domain at every point of the handshake
  task automatic sweep_resets(input bit ring_side);
    int   count;
    int   early;
    int   last;
    int   step;
    logic slot;
    begin_check(ring_side ? "ring reset at every handshake phase" :
                "core reset at every handshake phase");
    // a ring reset takes effect on ring_clk edges only, so coarser steps do
    early = ring_side ? (5 * ring_half + clk_half) / clk_half : 0;
    last = 24 + 16 * ring_half / clk_half;
    step = ring_side && ring_half > 4 * clk_half ? 3 : 1;
    for (int offset = -early; offset <= last; offset += step) begin
      wait_idle();
      expect_write(REG_BLEND0 + 12'(below(8)), rand32(), 1'b0);
      expect_write(REG_CTRL, 32'h1, 1'b0);
      ring_quiet();
      bg_writes = !ring_side;
      bg_run = 1'b1;
      slot = 1'(below(2));
      count = done_count;
      sweeping = 1'b1;
      fork
        begin
          if (offset > 0) begin
            repeat (offset) @(negedge clk);
          end
          if (ring_side) begin
            ring_reset();
          end else begin
            core_reset();
          end
        end
        begin
          if (offset < 0) begin
            repeat (-offset) @(negedge clk);
          end
          snap_request(slot);
          snap_request(!slot);
        end
      join
      if (ring_side) begin
        while (ring_rst !== 1'b0) begin
          @(posedge ring_clk);
        end
        expect_clear = last_ring_phase != 4;
        expect_either = last_ring_phase == 4;
        wait_done(count + 2);
      end else begin
        while (rst !== 1'b0) begin
          @(posedge clk);
        end
        if (ring_freeze !== 1'b0 || u_cfg_snap.snap_ack !== 1'b0
            || u_cfg_snap.snap_ack_sync !== 1'b0) begin
          fail("ring side still frozen when the core reset ends");
        end
      end
      sweeping = 1'b0;
      bg_run = 1'b0;
      ring_quiet();
      wait_idle();
      count = done_count;
      snap_request(!slot);
      wait_done(count + 1);
      wait_idle();
    end
    bg_writes = 1'b1;
    end_check(ring_side ? "ring reset at every handshake phase" :
              "core reset at every handshake phase");
  endtask

  // status crossing, and what STATUS shows after each reset
  task automatic check_status();
    status_t value;
    begin_check("status crossing");
    status_random = 1'b0;
    value.busy = 1'b1;
    value.axi_error = 1'b0;
    value.feature_overflow = 1'b1;
    value.dropped = 8'ha5;
    value.frame_count = 12'h123;
    @(negedge clk);
    core_status = value;
    repeat (10) @(posedge ring_clk);
    expect_read(REG_STATUS, 32'h0123_a505, 1'b0);
    ring_sync();

    // a word set during a core reset reaches STATUS after it
    @(negedge clk);
    rst_n = 1'b0;
    while (rst !== 1'b1) begin
      @(negedge clk);
    end
    value.frame_count = 12'h456;
    core_status = value;
    #(64 * clk_half > 12 * ring_half ? 64 * clk_half : 12 * ring_half);
    @(negedge ring_clk);
    rst_n = 1'b1;
    status_core_edges = 0;
    while (ring_status !== value && status_core_edges < 40) begin
      @(negedge ring_clk);
      status_core_edges++;
    end

    // after a ring reset the ring side takes the word again
    value.frame_count = 12'h789;
    @(negedge clk);
    core_status = value;
    repeat (12) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    #(16 * ring_half);
    @(negedge ring_clk);
    if (ring_status !== '0) begin
      fail("STATUS not cleared by the ring reset");
    end
    ring_rst_n = 1'b1;
    status_ring_edges = 0;
    while (ring_status !== value && status_ring_edges < 40) begin
      @(negedge ring_clk);
      status_ring_edges++;
    end
    if (status_ring_edges > 3) begin
      fail("first read after a ring reset would see an old STATUS");
    end
    expect_read(REG_STATUS, 32'h0789_a505, 1'b0);
    ring_sync();
    status_random = 1'b1;
    repeat (400) @(posedge ring_clk);
    end_check("status crossing");
  endtask

  // clock gates during reset, after it and in shift
  task automatic check_gates();
    int counts [3];
    begin_check("clock gates");
    active_random = 1'b0;
    scan_random = 1'b0;
    @(negedge clk);
    pix_active = 1'b0;
    cache_active = 1'b0;
    mesh_active = 1'b0;
    scan_en = 1'b0;
    repeat (3) @(negedge clk);
    counts = gate_total;
    repeat (4) @(negedge clk);
    if (gate_total != counts) begin
      fail("gated clocks run while idle");
    end
    rst_n = 1'b0;
    while (rst !== 1'b1) begin
      @(negedge clk);
    end
    counts = gate_total;
    repeat (40) @(negedge clk);
    for (int g = 0; g < 3; g++) begin
      if (gate_total[g] - counts[g] != 39) begin
        fail($sformatf("gated clock %0d ran %0d of 40 cycles in reset", g,
                       gate_total[g] - counts[g]));
      end
    end
    rst_n = 1'b1;
    while (rst !== 1'b0) begin
      @(negedge clk);
    end
    counts = gate_total;
    repeat (10) @(negedge clk);
    for (int g = 0; g < 3; g++) begin
      if (gate_total[g] - counts[g] != 2) begin
        fail($sformatf("gated clock %0d ran %0d cycles after reset, expected 2", g,
                       gate_total[g] - counts[g]));
      end
    end
    counts = gate_total;
    scan_en = 1'b1;
    repeat (5) @(negedge clk);
    scan_en = 1'b0;
    if (gate_total[0] - counts[0] != 5) begin
      fail("scan_en does not open the gates");
    end
    active_random = 1'b1;
    scan_random = 1'b1;
    repeat (2000) @(negedge clk);
    end_check("clock gates");
  endtask

  // main sequence
  initial begin
    #2;
    void'($value$plusargs("only=%s", only));
    rng = rng ^ (seed * 32'h9e37_79b9);
    $display("ring unit bench, seed %0d, clk %0d ps, ring_clk %0d ps, fault %0d", seed,
             2 * clk_half, 2 * ring_half, fault);
    repeat (50) @(posedge clk);
    repeat (10) @(posedge ring_clk);

    check_bring_up();
    if (selected("registers")) check_registers();
    if (selected("packets")) check_packets();
    if (selected("freeze")) check_freeze();
    if (selected("stream")) check_stream();
    if (selected("queue")) check_queue();
    if (selected("core_sweep")) sweep_resets(1'b0);
    if (selected("ring_sweep")) sweep_resets(1'b1);
    if (selected("status")) check_status();
    if (selected("gates")) check_gates();

    if (only == "") begin
      begin_check("phase coverage");
      for (int p = 0; p < 7; p++) begin
        $display("  %-13s core reset %4d   ring reset %4d", phase_name[p], phase_core[p],
                 phase_ring[p]);
        if (need_core[p] && phase_core[p] == 0) begin
          fail($sformatf("core reset never hit %s", phase_name[p]));
        end
        if (need_ring[p] && phase_ring[p] == 0) begin
          fail($sformatf("ring reset never hit %s", phase_name[p]));
        end
      end
      end_check("phase coverage");
    end

    $display("figures:");
    $display("  ring node forwards the flit of ring_clk edge %0d after ring_rst_n rises",
             ring_ready_edges);
    $display("  cfg_snap takes snap_valid from clk edge %0d after rst_n rises", core_ready_edges);
    $display("  gated clocks run %0d cycles after rst falls with no activity", gate_after_reset);
    $display("  snap_valid to snap_done: %0d to %0d clk cycles", snap_cycles_min,
             snap_cycles_max);
    $display("  registers frozen for %0d to %0d ring_clk cycles a snapshot", frozen_min,
             frozen_max);
    $display("  freeze starts %0d to %0d ring_clk cycles after the request in a write stream",
             stream_delay_min, stream_delay_max);
    $display("  STATUS latency: at most %0.2f ring_clk cycles",
             real'(status_latency_max) / real'(2 * ring_half));
    $display("  STATUS holds the new word from ring_clk edge %0d after rst_n rises",
             status_core_edges);
    $display("  STATUS holds the word from ring_clk edge %0d after ring_rst_n rises",
             status_ring_edges);
    $display("  acknowledges %0d, snapshots %0d, writes accepted %0d, refused while frozen %0d",
             ack_count, done_count, writes_accepted, writes_frozen);
    $display("ring: %0d passed, %0d failed", checks_passed, checks_failed);
    if (errors != 0) begin
      $error("%0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2;
    #(400_000_000);
    fail("watchdog: bench did not finish");
    $display("ring: %0d passed, %0d failed", checks_passed, checks_failed + 1);
    $error("watchdog");
    $finish;
  end

endmodule
