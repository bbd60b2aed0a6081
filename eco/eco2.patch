diff --git a/rtl/tnr_pkg.sv b/rtl/tnr_pkg.sv
index afacf62..8b709e6 100644
--- a/rtl/tnr_pkg.sv
+++ b/rtl/tnr_pkg.sv
@@ -42,6 +42,7 @@ package tnr_pkg;
   localparam logic [11:0] REG_SOLVER = 12'h008;
   localparam logic [11:0] REG_CELL_RCP_Y = 12'h009;
   localparam logic [11:0] REG_BLEND0 = 12'h010;
+  localparam logic [11:0] REG_BLEND_LIMIT = 12'h018;
   localparam logic [11:0] REG_STATUS = 12'h020;
   localparam logic [11:0] REG_ID = 12'h021;
 
@@ -53,6 +54,7 @@ package tnr_pkg;
 
   // frame-static configuration, one shadow copy per list slot
   typedef struct packed {
+    logic [9:0]   blend_limit;
     logic         enable;
     logic [12:0]  width;
     logic [12:0]  height;
diff --git a/rtl/tnr_ring_node.sv b/rtl/tnr_ring_node.sv
index 5d3e75f..8db3b64 100644
--- a/rtl/tnr_ring_node.sv
+++ b/rtl/tnr_ring_node.sv
@@ -22,7 +22,8 @@ module tnr_ring_node
   localparam logic [31:0] ID_VALUE = 32'h5452_0002;
 
   function automatic logic is_writable(logic [11:0] addr);
-    return addr <= REG_CELL_RCP_Y || (addr >= REG_BLEND0 && addr <= REG_BLEND0 + 12'd7);
+    return addr <= REG_CELL_RCP_Y || (addr >= REG_BLEND0 && addr <= REG_BLEND0 + 12'd7) ||
+           addr == REG_BLEND_LIMIT;
   endfunction
 
   function automatic logic is_mapped(logic [11:0] addr);
@@ -46,6 +47,7 @@ module tnr_ring_node
 
   // register file
   cfg_t        regs;
+  logic [9:0]  blend_limit;
   logic        ctrl_hold;
   logic        read_open;
   logic        write_open;
@@ -61,6 +63,7 @@ module tnr_ring_node
   always_ff @(posedge ring_clk) begin
     if (ring_rst) begin
       regs <= '0;
+      blend_limit <= 10'd1023;
       ctrl_hold <= 1'b0;
       read_open <= 1'b0;
       write_open <= 1'b0;
@@ -94,6 +97,7 @@ module tnr_ring_node
             regs.sweeps <= ring_in_data[4:0];
             regs.rigidity <= ring_in_data[31:16];
           end
+          REG_BLEND_LIMIT: blend_limit <= ring_in_data[9:0];
           default: begin
             // each word has a constant offset, because a variable one can reach the
             // netlist as a shift by a negative amount, which Verilator gets wrong
@@ -136,6 +140,7 @@ module tnr_ring_node
         read_data[4:0] = regs.sweeps;
         read_data[31:16] = regs.rigidity;
       end
+      REG_BLEND_LIMIT: read_data[9:0] = blend_limit;
       REG_STATUS: begin
         read_data[0] = status.busy;
         read_data[1] = status.axi_error;
@@ -187,6 +192,9 @@ module tnr_ring_node
   // the data flit of the last accepted write and the next header is refused.
   // a back-to-back write stream would otherwise keep the freeze off forever
   assign hold = ctrl_hold_next || write_open_next;
-  assign cfg = regs;
+  always_comb begin
+    cfg = regs;
+    cfg.blend_limit = blend_limit;
+  end
 
 endmodule
diff --git a/rtl/tnr_warp_lane.sv b/rtl/tnr_warp_lane.sv
index 5b50b97..288286a 100644
--- a/rtl/tnr_warp_lane.sv
+++ b/rtl/tnr_warp_lane.sv
@@ -1168,12 +1168,35 @@ module tnr_warp_lane
     end
   end
 
-  // weight, zero for a passed sample
+  // weight, zero for a passed sample and for one further than the limit from its
+  // predecessor. e_diff is prev - cur, and with its low bits inverted where it is
+  // negative, |prev - cur| > limit is the carry out of those bits + ~limit + sign.
+  // the carry is taken by a tree of generate and propagate terms, so that the compare
+  // keeps four levels beside the weight look-up whatever time synthesis thinks it has
+  logic [9:0] e_abs;
+  logic       e_cut;
   logic       f_valid;
   logic [9:0] f_cur;
   logic [10:0] f_diff;
   logic [7:0] f_weight;
 
+  assign e_abs = e_diff[9:0] ^ {10{e_diff[10]}};
+
+  always_comb begin
+    logic [15:0] carry_gen;
+    logic [15:0] carry_prop;
+    carry_gen = {6'd0, e_abs & ~frm_cfg.blend_limit};
+    carry_prop = {6'h3f, e_abs | ~frm_cfg.blend_limit};
+    for (int span = 1; span < 16; span = span * 2) begin
+      for (int k = 0; k < 16; k = k + 2 * span) begin
+        carry_gen[k + 2 * span - 1] = carry_gen[k + 2 * span - 1] |
+                                      (carry_prop[k + 2 * span - 1] & carry_gen[k + span - 1]);
+        carry_prop[k + 2 * span - 1] = carry_prop[k + 2 * span - 1] & carry_prop[k + span - 1];
+      end
+    end
+    e_cut = carry_gen[15] | (carry_prop[15] & e_diff[10]);
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       f_valid <= 1'b0;
@@ -1186,7 +1209,7 @@ module tnr_warp_lane
     if (e_valid) begin
       f_cur <= e_cur;
       f_diff <= e_diff;
-      f_weight <= e_pass ? 8'd0 : frm_cfg.blend[8*e_index +: 8];
+      f_weight <= e_pass || e_cut ? 8'd0 : frm_cfg.blend[8*e_index +: 8];
     end
   end
 
diff --git a/tb/tnr_model_pkg.sv b/tb/tnr_model_pkg.sv
index 61151b5..b4de9e9 100644
--- a/tb/tnr_model_pkg.sv
+++ b/tb/tnr_model_pkg.sv
@@ -30,6 +30,7 @@ package tnr_model_pkg;
 
   // same layout as tnr_pkg::cfg_t, in two-state bits
   typedef struct packed {
+    bit [9:0]       blend_limit;
     bit             enable;
     bit [12:0]      width;
     bit [12:0]      height;
@@ -127,6 +128,8 @@ package tnr_model_pkg;
     int passed;
     int flagged;
     int outside;
+    int at_limit;
+    int past_limit;
   } warp_stats_t;
 
   typedef struct packed {
@@ -245,6 +248,7 @@ package tnr_model_pkg;
     for (int k = 0; k < 32; k++) begin
       c.blend[k] = k < 16 ? 8'(192 - 12 * k) : 8'd0;
     end
+    c.blend_limit = 10'd1023;
     return c;
   endfunction
 
@@ -270,6 +274,7 @@ package tnr_model_pkg;
       REG_BASE_CR: return c.base_cr;
       REG_STRIDE: return {c.stride_c, c.stride_y};
       REG_SOLVER: return {c.rigidity, 11'd0, c.sweeps};
+      REG_BLEND_LIMIT: return {22'd0, c.blend_limit};
       REG_ID: return ID_VALUE;
       default: begin
         if (address >= REG_BLEND0 && address < REG_BLEND0 + 12'd8) begin
@@ -280,9 +285,9 @@ package tnr_model_pkg;
     endcase
   endfunction
 
-  // the writable registers, k = 0 to 17
+  // the writable registers, k = 0 to 18
   function automatic bit [11:0] config_register(int k);
-    return k < 10 ? 12'(k) : REG_BLEND0 + 12'(k - 10);
+    return k < 10 ? 12'(k) : k < 18 ? REG_BLEND0 + 12'(k - 10) : REG_BLEND_LIMIT;
   endfunction
 
   function automatic bit [31:0] status_value(status_t s);
@@ -710,13 +715,20 @@ package tnr_model_pkg;
     return (difference < 0 ? -difference : difference) >> 5;
   endfunction
 
+  // no weight for a sample further than the limit from its predecessor
+  function automatic bit past_limit(config_t c, int current, int previous);
+    int difference = current - previous;
+    return (difference < 0 ? -difference : difference) > int'(c.blend_limit);
+  endfunction
+
   function automatic int mix(int current, int previous, int weight);
     return (current * (256 - weight) + previous * weight + 128) >> 8;
   endfunction
 
   function automatic int blend(config_t c, int current, int previous);
     /* verilator no_inline_task */
-    return mix(current, previous, int'(c.blend[blend_index(current, previous)]));
+    int weight = past_limit(c, current, previous) ? 0 : int'(c.blend[blend_index(current, previous)]);
+    return mix(current, previous, weight);
   endfunction
 
   function automatic int previous_sample(config_t c, const ref frame_t previous, input int plane,
@@ -971,8 +983,11 @@ package tnr_model_pkg;
               int prior = interpolate(int'(previous[top + f.xa]), int'(previous[top + f.xb]),
                                       int'(previous[bottom + f.xa]), int'(previous[bottom + f.xb]),
                                       f.fx, f.fy);
-              int weight = w.weight[blend_index(present, prior)];
+              int distance = present > prior ? present - prior : prior - present;
+              int weight = past_limit(c, present, prior) ? 0 : w.weight[blend_index(present, prior)];
               stats.outside += int'(outside_plane(p, w.wp, w.hp));
+              stats.at_limit += int'(distance == int'(c.blend_limit));
+              stats.past_limit += int'(distance == int'(c.blend_limit) + 1);
               expected[index] = sample_t'(mix(present, prior, weight));
             end
           end
diff --git a/tb/tnr_tb.sv b/tb/tnr_tb.sv
index 9e80d58..b408d00 100644
--- a/tb/tnr_tb.sv
+++ b/tb/tnr_tb.sv
@@ -734,6 +734,10 @@ module tnr_tb;
     if (u_memory.region_bursts[0] == 0 || u_memory.region_bursts[1] == 0) begin
       fail("altbase: the frames did not read from both bases");
     end
+
+    // sign-off takes twelve runs at most, so the blend limit frames follow here
+    core_reset();
+    limit_frames();
   endtask
 
   // warped samples of the second parts whose index is walk_index, and those the blend changes
@@ -1171,27 +1175,27 @@ module tnr_tb;
     bit lost;
     bit [31:0] reply_header;
     bit [31:0] reply_data;
-    bit [11:0] unmapped [5] = '{12'h00a, 12'h00f, 12'h018, 12'h022, 12'hfff};
+    bit [11:0] unmapped [5] = '{12'h00a, 12'h00f, 12'h019, 12'h022, 12'hfff};
 
     u_ring.read(REG_ID, value, error);
     if (error || value != ID_VALUE) begin
       fail($sformatf("ring: ID reads %h (error %b)", value, error));
     end
-    for (int k = 0; k < 18; k++) begin
+    for (int k = 0; k < 19; k++) begin
       u_ring.read(config_register(k), value, error);
-      if (error || value != 32'd0) begin
+      if (error || value != register_reset(config_register(k))) begin
         fail($sformatf("ring: register %h reads %h after reset", config_register(k), value));
       end
     end
 
     // writable bits
-    for (int k = 1; k < 18; k++) begin
+    for (int k = 1; k < 19; k++) begin
       u_ring.write(config_register(k), 32'hffff_ffff, refused);
       u_ring.read(config_register(k), value, error);
       if (refused || error || value != register_mask(config_register(k))) begin
         fail($sformatf("ring: register %h reads %h after writing ones", config_register(k), value));
       end
-      u_ring.write(config_register(k), 32'd0, refused);
+      u_ring.write(config_register(k), register_reset(config_register(k)), refused);
     end
     u_ring.write(REG_CTRL, 32'hffff_fffc, refused);
     u_ring.read(REG_CTRL, value, error);
@@ -1649,6 +1653,91 @@ module tnr_tb;
     phase = 4;
   endtask
 
+  function automatic int changed_samples(frame_record frame);
+    int count = 0;
+    foreach (frame.expected[n]) begin
+      count += int'(frame.expected[n] != frame.current[n]);
+    end
+    return count;
+  endfunction
+
+  // blend limit in the middle of the range, at 0 and at 1023, then written during a frame.
+  // +limit_at_write=1 makes the bench take the write as applying at once, which must fail
+  int limit_at_write = 0;
+
+  initial begin
+    void'($value$plusargs("limit_at_write=%d", limit_at_write));
+  end
+
+  task automatic limit_frames();
+    int limits [3] = '{40, 0, 1023};
+    config_t c;
+    config_t copy;
+    bit refused;
+
+    history(512, 32, frames[0], lists[0]);
+    foreach (limits[n]) begin
+      c = list_config(512, 32);
+      c.blend_limit = 10'(limits[n]);
+      warped($sformatf("limit %0d", limits[n]), c, rotated(c, n % 2 == 0 ? 1.5 : -1.5), n + 2,
+             lists[n], frames[n + 1], lists[n + 1]);
+    end
+    wait_frame(frames[3], 200000);
+    foreach (limits[n]) begin
+      frame_record frame = frames[n + 1];
+      $display("limit: %0d, %0d samples at the limit, %0d one past it, %0d of %0d changed by the blend",
+               limits[n], frame.stats.at_limit, frame.stats.past_limit, changed_samples(frame),
+               frame.samples());
+      if (limits[n] < 1023 && (frame.stats.at_limit == 0 || frame.stats.past_limit == 0)) begin
+        fail($sformatf("bench: no sample at limit %0d or one past it", limits[n]));
+      end
+      if ((limits[n] == 0) != (changed_samples(frame) == 0)) begin
+        fail($sformatf("bench: limit %0d changed %0d samples", limits[n], changed_samples(frame)));
+      end
+    end
+
+    // list 5 is copied before the write and its frame runs after it, list 6 is copied after it
+    c = list_config(512, 32);
+    warped("copied first", c, rotated(c, 1.0), 5, lists[3], frames[4], lists[4]);
+    wait_output_started(frames[4], 60000);
+    c = list_config(512, 32);
+    configure(c);
+    lists[5] = send_list(number, rotated(c, -1.0));
+    wait_copy(lists[5]);
+    if (frames[4].finished) begin
+      fail("bench: the frame ended before the limit was written");
+    end
+    u_ring.write(REG_BLEND_LIMIT, 32'd0, refused);
+    if (refused) begin
+      fail("ring: write of BLEND_LIMIT refused");
+    end
+    $display("limit: 0 written at cycle %0d, during frame %0d (output beat %0d of %0d)", cycle,
+             frames[4].number, u_scoreboard.out_beat, frames[4].beats());
+    if (limit_at_write != 0) begin
+      copy = lists[5].copy;
+      copy.blend_limit = 10'd0;
+      lists[5].copy = copy;
+    end
+    frames[5] = send_frame("copied second", number, 512, 32, 6, 1);
+    number++;
+    c = list_config(512, 32);
+    c.blend_limit = 10'd0;
+    warped("copied after", c, rotated(c, 1.0), 7, lists[5], frames[6], lists[6]);
+    wait_frame(frames[6], 200000);
+    for (int n = 4; n < 7; n++) begin
+      $display("limit: frame %0d copied with limit %0d, %0d of %0d samples changed by the blend",
+               frames[n].number, lists[n].copy.blend_limit, changed_samples(frames[n]), frames[n].samples());
+    end
+    if (changed_samples(frames[4]) == 0 || changed_samples(frames[5]) == 0 || changed_samples(frames[6]) != 0) begin
+      fail("bench: the frames around the write do not tell the limits apart");
+    end
+  endtask
+
+  task automatic test_limit();
+    start_clean();
+    limit_frames();
+  endtask
+
   // watchdog and verdict
   // verilator lint_off ZERODLY
   initial begin
@@ -1677,7 +1766,7 @@ module tnr_tb;
 
   initial begin
     string runs [$];
-    runs = '{"workload", "latency", "conflicts", "misses", "resets", "ring", "wide", "b2b", "extreme", "altbase", "dense", "tall", "handover", "static"};
+    runs = '{"workload", "latency", "conflicts", "misses", "resets", "ring", "wide", "b2b", "extreme", "altbase", "dense", "tall", "handover", "static", "limit"};
     #(1ns);
     $display("run %s, clk period %0.4f ns, %0d lanes", test, period_ns, lanes);
     if (runs.find(name) with (name == test) .size() == 0) begin
@@ -1825,6 +1914,14 @@ module tnr_tb;
     end
   end
 
+  initial begin
+    #(1ns);
+    if (test == "limit") begin
+      test_limit();
+      finish_run();
+    end
+  end
+
   initial begin
     #(1ns);
     if (test == "tall") begin
diff --git a/tb/tnr_tb_pkg.sv b/tb/tnr_tb_pkg.sv
index 4c25661..a823782 100644
--- a/tb/tnr_tb_pkg.sv
+++ b/tb/tnr_tb_pkg.sv
@@ -11,7 +11,7 @@ package tnr_tb_pkg;
   localparam bit [9:0] ERROR_PATTERN = 10'h2a5;
 
   // register image by word address
-  localparam int IMAGE_WORDS = 24;
+  localparam int IMAGE_WORDS = 25;
 
   typedef bit [31:0] register_image_t [IMAGE_WORDS];
 
@@ -140,7 +140,8 @@ package tnr_tb_pkg;
 
   // ring register file
   function automatic bit writable(bit [11:0] address);
-    return address <= REG_CELL_RCP_Y || (address >= REG_BLEND0 && address < REG_BLEND0 + 12'd8);
+    return address <= REG_CELL_RCP_Y || (address >= REG_BLEND0 && address < REG_BLEND0 + 12'd8) ||
+           address == REG_BLEND_LIMIT;
   endfunction
 
   function automatic bit mapped(bit [11:0] address);
@@ -154,10 +155,15 @@ package tnr_tb_pkg;
       REG_SOLVER: return 32'hffff_001f;
       REG_CELL_RCP_X: return 32'h00ff_ffff;
       REG_CELL_RCP_Y: return 32'h0fff_ffff;
+      REG_BLEND_LIMIT: return 32'h0000_03ff;
       default: return writable(address) ? 32'hffff_ffff : 32'h0;
     endcase
   endfunction
 
+  function automatic bit [31:0] register_reset(bit [11:0] address);
+    return address == REG_BLEND_LIMIT ? 32'd1023 : 32'd0;
+  endfunction
+
   function automatic config_t image_config(register_image_t regs);
     /* verilator no_inline_task */
     config_t c = '0;
@@ -178,6 +184,7 @@ package tnr_tb_pkg;
     for (int k = 0; k < 32; k++) begin
       c.blend[k] = regs[5'(int'(REG_BLEND0) + k / 4)][8 * (k % 4) +: 8];
     end
+    c.blend_limit = regs[REG_BLEND_LIMIT[4:0]][9:0];
     return c;
   endfunction
 
diff --git a/tb/tnr_tb_ring_master.sv b/tb/tnr_tb_ring_master.sv
index ea61a13..b3207e0 100644
--- a/tb/tnr_tb_ring_master.sv
+++ b/tb/tnr_tb_ring_master.sv
@@ -67,7 +67,7 @@ module tnr_tb_ring_master
     lost_flits = 0;
     refused_writes = 0;
     foreach (regs[k]) begin
-      regs[k] = 32'd0;
+      regs[k] = register_reset(12'(k));
     end
     ring_in_valid = 1'b0;
     ring_in_first = 1'b0;
@@ -170,7 +170,7 @@ module tnr_tb_ring_master
         armed = 1'b1;
         pending = EXPECT_NONE;
         foreach (regs[k]) begin
-          regs[k] = 32'd0;
+          regs[k] = register_reset(12'(k));
         end
       end
     end else begin
@@ -293,8 +293,8 @@ module tnr_tb_ring_master
   // frame-static registers that differ, then CTRL
   function automatic void configuration_writes(config_t setting, bit hold, ref bit [11:0] addresses [$],
                                                ref bit [31:0] values [$]);
-    for (int k = 1; k < 19; k++) begin
-      bit [11:0] address = config_register(k % 18);
+    for (int k = 1; k < 20; k++) begin
+      bit [11:0] address = config_register(k % 19);
       bit [31:0] value = register_value(setting, address, hold);
       if (regs[address[4:0]] != value) begin
         addresses.push_back(address);
diff --git a/tests/unit/lane/tb_lane_harness.sv b/tests/unit/lane/tb_lane_harness.sv
index ad3e6f5..032e39b 100644
--- a/tests/unit/lane/tb_lane_harness.sv
+++ b/tests/unit/lane/tb_lane_harness.sv
@@ -146,6 +146,25 @@ module lane_harness
   int         expected_passed;
   int         expected_clamped;
 
+  // with limit_probe set, most warped samples lie at the blend limit from their
+  // predecessor or one past it
+  bit         limit_probe = 1'b0;
+  int         at_limit;
+  int         past_limit;
+
+  function automatic logic [9:0] near_limit(int prev);
+    int limit;
+    int distance;
+    int sign;
+    limit = int'(frm_cfg.blend_limit);
+    distance = limit + int'($urandom_range(1, 0));
+    sign = $urandom_range(1, 0) == 0 ? 1 : -1;
+    if (prev + sign * distance < 0 || prev + sign * distance > 1023) begin
+      sign = -sign;
+    end
+    return 10'(clamp(prev + sign * distance, 0, 1023));
+  endfunction
+
   function automatic void plan_frame(bit warp, bit slot, logic [255:0] pass_bits);
     int group;
     group = 0;
@@ -207,9 +226,18 @@ module lane_harness
               top = int'(image(xa, ya)) * (32 - fx) + int'(image(xb, ya)) * fx;
               bottom = int'(image(xa, yb)) * (32 - fx) + int'(image(xb, yb)) * fx;
               prev = (top * (32 - fy) + bottom * fy + 512) >> 10;
+              if (limit_probe && $urandom_range(3, 0) != 0) begin
+                cur = near_limit(prev);
+                current_samples[$] = cur;
+              end
               difference = int'(cur) - prev;
               difference = difference < 0 ? -difference : difference;
               weight = int'(frm_cfg.blend[8 * (difference >> 5) +: 8]);
+              at_limit += int'(difference == int'(frm_cfg.blend_limit));
+              past_limit += int'(difference == int'(frm_cfg.blend_limit) + 1);
+              if (difference > int'(frm_cfg.blend_limit)) begin
+                weight = 0;
+              end
               if (mutate == 1) begin
                 weight = weight ^ 1;
               end
@@ -572,6 +600,7 @@ module lane_harness
     for (int k = 0; k < 32; k++) begin
       frm_cfg.blend[8*k +: 8] = k < 20 ? 8'(200 - 9 * k) : 8'(k);
     end
+    frm_cfg.blend_limit = 10'd1023;
 
     // slot 0 affine past every edge, slot 1 projective with flagged cells
     for (int j = 0; j < 16; j++) begin
@@ -607,12 +636,29 @@ module lane_harness
       end
     end else begin
       int cycles;
+      static int limits [3] = '{517, 0, 1023};
       run_frame(1'b1, 1'b0, 10, cycles);
       run_frame(1'b0, 1'b1, 30, cycles);
       run_frame(1'b1, 1'b1, 0, cycles);
       // a frame that ends early, then one with extra samples
       run_frame(1'b1, 1'b0, 20, cycles, -700);
       run_frame(1'b1, 1'b1, 20, cycles, 40);
+      // blend limits in the middle, at 0 and at 1023
+      limit_probe = 1'b1;
+      foreach (limits[n]) begin
+        frm_cfg.blend_limit = 10'(limits[n]);
+        at_limit = 0;
+        past_limit = 0;
+        run_frame(1'b1, 1'b0, 10, cycles);
+        $display("LANES=%0d LANE=%0d blend limit %0d: %0d samples at the limit, %0d one past it",
+                 LANES, LANE, limits[n], at_limit, past_limit);
+        if (limits[n] < 1023 && (at_limit == 0 || past_limit == 0)) begin
+          $display("error: blend limit %0d was not probed", limits[n]);
+          errors++;
+        end
+      end
+      limit_probe = 1'b0;
+      frm_cfg.blend_limit = 10'd1023;
       // far outside the plane
       for (int c = 0; c < CELLS; c++) begin
         coeff_table[0][c][95:64] = 32'(-400 * 65536);
diff --git a/tests/unit/model/model_tb.sv b/tests/unit/model/model_tb.sv
index 5d0ab86..1c4854d 100644
--- a/tests/unit/model/model_tb.sv
+++ b/tests/unit/model/model_tb.sv
@@ -69,6 +69,9 @@ module model_tb;
     check("copy rigidity", int'(to_copy(c).rigidity), 1024);
     check("copy blend", int'(to_copy(c).blend[15:8]), 180);
     check("copy base", int'(to_copy(c).base_cr), int'(c.base_cr));
+    check("register 18", int'(config_register(18)), 32'h018);
+    check("blend limit", int'(register_value(c, REG_BLEND_LIMIT)), 1023);
+    check("copy blend limit", int'(to_copy(c).blend_limit), 1023);
 
     c = config_for(7680, 32);
     check("rcp_cw 7680", int'(c.rcp_cw), 838861);
@@ -381,6 +384,13 @@ module model_tb;
     check("blend equal", blend(c, 1023, 1023), 1023);
     c.blend[31] = 8'd128;
     check("blend far", blend(c, 0, 1023), 512);
+    c.blend_limit = 10'd275;
+    check("blend at limit", blend(c, 500, 225), 431);
+    c.blend_limit = 10'd274;
+    check("blend past limit", blend(c, 500, 225), 500);
+    c.blend_limit = 10'd0;
+    check("blend limit 0 equal", blend(c, 1023, 1023), 1023);
+    check("blend limit 0 past", blend(c, 0, 1), 0);
   endtask
 
   task automatic test_parts();
@@ -834,6 +844,7 @@ module model_tb;
     for (int k = 0; k < 32; k++) begin
       c.blend[k] = 8'($urandom_range(0, 255));
     end
+    c.blend_limit = 10'(n % 2 == 0 ? 1023 : 16 + 24 * n);
     foreach (list[k]) begin
       list[k] = make_feature($urandom_range(0, n % 2 == 0 ? 8191 : int'(c.width) - 1),
                              $urandom_range(0, n % 2 == 0 ? 8191 : int'(c.height) - 1),
@@ -854,7 +865,7 @@ module model_tb;
     for (int k = 0; k < 32; k++) begin
       $fwrite(fd, "%0d ", c.blend[k]);
     end
-    $fdisplay(fd, "");
+    $fdisplay(fd, "%0d", c.blend_limit);
     foreach (list[k]) begin
       $fdisplay(fd, "%0d %0d %0d %0d %0d", list[k].x, list[k].y, list[k].dx, list[k].dy,
                 list[k].weight);
diff --git a/tests/unit/model/reference.py b/tests/unit/model/reference.py
index a6eb857..6fc18dd 100644
--- a/tests/unit/model/reference.py
+++ b/tests/unit/model/reference.py
@@ -138,7 +138,7 @@ def position(transform, u, v, chroma):
     return (sx + (1 << 23)) >> 24, (sy + (1 << 23)) >> 24
 
 
-def warp(config, transforms, lanes, previous, current, blend):
+def warp(config, transforms, lanes, previous, current, blend, limit):
     width = config["width"]
     height = config["height"]
     output = list(current)
@@ -197,7 +197,8 @@ def warp(config, transforms, lanes, previous, current, blend):
                         bottom = sample(xa, yb) * (32 - fx) + sample(xb, yb) * fx
                         prior = (top * (32 - fy) + bottom * fy + 512) >> 10
                         present = current[base + y * plane_width + s]
-                        weight = blend[abs(present - prior) >> 5]
+                        distance = abs(present - prior)
+                        weight = 0 if distance > limit else blend[distance >> 5]
                         mixed = (present * (256 - weight) + prior * weight + 128) >> 8
                         output[base + y * plane_width + s] = mixed
                 passes += [bits[0], len(bits) > 1 and bits[1]]
@@ -208,7 +209,7 @@ def check_case(header, lines):
     fields = [int(value) for value in header.split()[1:]]
     names = "width height rcp_cw rcp_ch cell_w cell_h sweeps rigidity lanes count".split()
     config = dict(zip(names, fields))
-    blend = [int(value) for value in next(lines).split()]
+    *blend, limit = [int(value) for value in next(lines).split()]
     features = [tuple(int(value) for value in next(lines).split()) for _ in range(config["count"])]
     words = [int(next(lines), 16) for _ in range(384)]
     previous = [int(value) for value in next(lines).split()]
@@ -228,7 +229,7 @@ def check_case(header, lines):
     transforms = [homography([corner(c % 24, c // 24), corner(c % 24 + 1, c // 24),
                               corner(c % 24 + 1, c // 24 + 1), corner(c % 24, c // 24 + 1)])
                   for c in range(384)]
-    output, passes = warp(config, transforms, config["lanes"], previous, current, blend)
+    output, passes = warp(config, transforms, config["lanes"], previous, current, blend, limit)
     word_errors = sum(cell_word(t) != w for t, w in zip(transforms, words))
     sample_errors = sum(a != b for a, b in zip(output, expected)) + abs(len(output) - len(expected))
     pass_errors = sum(a != b for a, b in zip(passes, pass_bits)) + abs(len(passes) - len(pass_bits))
diff --git a/tests/unit/pix/tb_pipe.sv b/tests/unit/pix/tb_pipe.sv
index 402c32d..19a6a50 100644
--- a/tests/unit/pix/tb_pipe.sv
+++ b/tests/unit/pix/tb_pipe.sv
@@ -342,6 +342,9 @@ module tb;
     difference = int'(cur) - int'(prev);
     difference = difference < 0 ? -difference : difference;
     weight = int'(cfg_copy[0].blend[8 * (difference >> 5) +: 8]);
+    if (difference > int'(cfg_copy[0].blend_limit)) begin
+      weight = 0;
+    end
     return 10'((int'(cur) * (256 - weight) + int'(prev) * weight + 128) >> 8);
   endfunction
 
@@ -407,6 +410,7 @@ module tb;
     for (int k = 0; k < 32; k++) begin
       cfg_copy[0].blend[8*k +: 8] = 8'(180 - 5 * k);
     end
+    cfg_copy[0].blend_limit = 10'd600;
     cfg_copy[1] = cfg_copy[0];
 
     rst = 1'b1;
diff --git a/tests/unit/ring/tb_ring.sv b/tests/unit/ring/tb_ring.sv
index 1d3b9a9..99ecbd7 100644
--- a/tests/unit/ring/tb_ring.sv
+++ b/tests/unit/ring/tb_ring.sv
@@ -188,9 +188,20 @@ module tb;
     if (addr == 'h008) return 32'hffff_001f;
     if (addr == 'h009) return 32'h0fff_ffff;
     if (addr >= 'h010 && addr <= 'h017) return 32'hffff_ffff;
+    if (addr == 'h018) return 32'h0000_03ff;
     return 32'h0;
   endfunction
 
+  function automatic logic [31:0] reg_reset(int addr);
+    return addr == 'h018 ? 32'd1023 : 32'd0;
+  endfunction
+
+  function automatic cfg_t reset_cfg();
+    cfg_t value = '0;
+    value.blend_limit = 10'd1023;
+    return value;
+  endfunction
+
   function automatic bit writable(int addr);
     return reg_mask(addr) != 32'h0;
   endfunction
@@ -210,7 +221,7 @@ module tb;
     return word;
   endfunction
 
-  logic [31:0] model_reg [24];
+  logic [31:0] model_reg [25];
 
   function automatic cfg_t model_cfg();
     cfg_t value;
@@ -231,6 +242,7 @@ module tb;
     for (int n = 0; n < 8; n++) begin
       value.blend[32 * n +: 32] = model_reg['h10 + n];
     end
+    value.blend_limit = model_reg['h18][9:0];
     return value;
   endfunction
 
@@ -312,8 +324,8 @@ module tb;
   int          freeze_delay = -1;
 
   function automatic void model_ring_reset();
-    for (int a = 0; a < 24; a++) begin
-      model_reg[a] = '0;
+    for (int a = 0; a < 25; a++) begin
+      model_reg[a] = reg_reset(a);
     end
     open_kind = 0;
   endfunction
@@ -464,7 +476,7 @@ module tb;
           if (cfg_copy[slot] !== acked_cfg) begin
             fail($sformatf("copy %0d differs from the frozen registers", slot));
           end
-          if (expect_clear && cfg_copy[slot] !== '0) begin
+          if (expect_clear && cfg_copy[slot] !== reset_cfg()) begin
             fail($sformatf("copy %0d taken after a ring reset is not the reset state", slot));
           end
           if (expect_either && cfg_copy[slot] !== '0 && cfg_copy[slot] !== acked_cfg) begin
@@ -928,17 +940,17 @@ module tb;
 
   // every register, read-only and unmapped addresses
   task automatic check_registers();
-    logic [31:0] values [24];
-    logic [11:0] unmapped [9] = '{12'h00a, 12'h00f, 12'h018, 12'h01f, 12'h022, 12'h0ff,
+    logic [31:0] values [25];
+    logic [11:0] unmapped [9] = '{12'h00a, 12'h00f, 12'h019, 12'h01f, 12'h022, 12'h0ff,
                                   12'h100, 12'h800, 12'hfff};
     begin_check("register reads and writes");
-    for (int a = 0; a < 24; a++) begin
+    for (int a = 0; a < 25; a++) begin
       if (writable(a)) begin
-        expect_read(12'(a), 32'h0, 1'b0);
+        expect_read(12'(a), reg_reset(a), 1'b0);
       end
     end
     for (int pass = 0; pass < 4; pass++) begin
-      for (int a = 0; a < 24; a++) begin
+      for (int a = 0; a < 25; a++) begin
         if (writable(a)) begin
           values[a] = pass == 1 ? 32'hffff_ffff : pass == 3 ? 32'h0 : rand32();
           if (a == 0) begin
@@ -947,7 +959,7 @@ module tb;
           expect_write(12'(a), values[a], 1'b0, below(3));
         end
       end
-      for (int a = 23; a >= 0; a--) begin
+      for (int a = 24; a >= 0; a--) begin
         if (writable(a)) begin
           expect_read(12'(a), values[a] & reg_mask(a), 1'b0);
         end
