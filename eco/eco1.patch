diff --git a/rtl/tnr_tap_xbar.sv b/rtl/tnr_tap_xbar.sv
index 1ae507a..d522fc7 100644
--- a/rtl/tnr_tap_xbar.sv
+++ b/rtl/tnr_tap_xbar.sv
@@ -22,7 +22,7 @@ module tnr_tap_xbar #(
 
   localparam int CHANNELS = 4 * LANES;
 
-  // request queues, channel c = 4 lane + t, lower c wins
+  // request queues, channel c = 4 lane + t
   logic        centre_valid [CHANNELS];
   logic [3:0]  centre_bank [CHANNELS];
   logic [15:0] centre_onehot [CHANNELS];
@@ -68,29 +68,60 @@ module tnr_tap_xbar #(
     .head_data  (fill_head_data)
   );
 
-  // arbitration
+  // start of the priority order, moved on every cycle: over the lanes, or over
+  // the four taps where one lane is alone at the banks
+  localparam int GROUP = LANES > 1 ? 4 : 1;
+  localparam int STARTS = CHANNELS / GROUP;
+  localparam int START_W = STARTS > 1 ? $clog2(STARTS) : 1;
+
+  logic [START_W-1:0] start;
+
+  always_ff @(posedge clk) begin
+    if (rst || start == START_W'(STARTS - 1)) begin
+      start <= '0;
+    end else begin
+      start <= start + 1'b1;
+    end
+  end
+
+  // arbitration, channels from the start first
   logic [CHANNELS-1:0] same_bank [CHANNELS];
   logic [CHANNELS-1:0] same_addr [CHANNELS];
+  logic [CHANNELS-1:0] ahead [CHANNELS];
+  logic [CHANNELS-1:0] lead;
   logic                first [CHANNELS];
   logic                forced [CHANNELS];
   logic [15:0]         tap_any;
   logic [7:0]          tap_addr_of [16];
 
   always_comb begin
+    for (int c = 0; c < CHANNELS; c++) begin
+      lead[c] = c / GROUP >= int'(start);
+    end
+
     for (int j = 0; j < CHANNELS; j++) begin
       same_bank[j] = '0;
       same_addr[j] = '0;
+      ahead[j] = '0;
       for (int i = 0; i < j; i++) begin
         same_bank[j][i] = centre_bank[i] == centre_bank[j];
         same_addr[j][i] = centre_addr[i] == centre_addr[j];
+        ahead[j][i] = lead[i] | ~lead[j];
+      end
+    end
+    for (int j = 0; j < CHANNELS; j++) begin
+      for (int i = j + 1; i < CHANNELS; i++) begin
+        same_bank[j][i] = same_bank[i][j];
+        same_addr[j][i] = same_addr[i][j];
+        ahead[j][i] = ~ahead[i][j];
       end
     end
 
     // first request per bank
     for (int j = 0; j < CHANNELS; j++) begin
       first[j] = centre_valid[j];
-      for (int i = 0; i < j; i++) begin
-        if (centre_valid[i] && same_bank[j][i]) begin
+      for (int i = 0; i < CHANNELS; i++) begin
+        if (i != j && centre_valid[i] && same_bank[j][i] && ahead[j][i]) begin
           first[j] = 1'b0;
         end
       end
@@ -101,8 +132,8 @@ module tnr_tap_xbar #(
       forced[j] = fill_full && (centre_bank[j] == fill_head_bank[0] ||
                                 centre_bank[j] == fill_head_bank[1]);
       grant[j] = centre_valid[j] & ~forced[j];
-      for (int i = 0; i < j; i++) begin
-        if (first[i] && same_bank[j][i] && !same_addr[j][i]) begin
+      for (int i = 0; i < CHANNELS; i++) begin
+        if (i != j && first[i] && same_bank[j][i] && !same_addr[j][i]) begin
           grant[j] = 1'b0;
         end
       end
diff --git a/tb/bench.f b/tb/bench.f
index c499c61..f1e08dc 100644
--- a/tb/bench.f
+++ b/tb/bench.f
@@ -44,4 +44,5 @@ tb/tnr_tb_ring_master.sv
 tb/tnr_tb_scoreboard.sv
 tb/tnr_tb_port_checker.sv
 tb/tnr_tb_assertions.sv
+tb/tnr_tb_tap_waits.sv
 tb/tnr_tb.sv
diff --git a/tb/tnr_tb_tap_waits.sv b/tb/tnr_tb_tap_waits.sv
new file mode 100644
index 0000000..e62abdb
--- /dev/null
+++ b/tb/tnr_tb_tap_waits.sv
@@ -0,0 +1,64 @@
+module tnr_tb_tap_waits #(
+  parameter int CHANNELS = 4
+) (
+  input logic clk,
+  input logic rst,
+  input logic centre_valid [CHANNELS],
+  input logic grant [CHANNELS],
+  input logic forced [CHANNELS]
+);
+
+  int    waiting [CHANNELS];
+  int    longest [CHANNELS];
+  int    lost_to_fill [CHANNELS];
+  int    lost_to_tap [CHANNELS];
+  string test;
+
+  initial begin
+    foreach (longest[c]) begin
+      waiting[c] = 0;
+      longest[c] = 0;
+      lost_to_fill[c] = 0;
+      lost_to_tap[c] = 0;
+    end
+  end
+
+  always @(posedge clk) begin
+    for (int c = 0; c < CHANNELS; c++) begin
+      if (rst || !centre_valid[c] || grant[c]) begin
+        waiting[c] <= 0;
+      end else begin
+        waiting[c] <= waiting[c] + 1;
+        if (waiting[c] + 1 > longest[c]) begin
+          longest[c] <= waiting[c] + 1;
+        end
+        if (forced[c]) begin
+          lost_to_fill[c] <= lost_to_fill[c] + 1;
+        end else begin
+          lost_to_tap[c] <= lost_to_tap[c] + 1;
+        end
+      end
+    end
+  end
+
+  // printed after the verdict, so only figures
+  final begin
+    if ($value$plusargs("test=%s", test) && test == "conflicts") begin
+      foreach (longest[c]) begin
+        $display("FIGURE longest_wait_channel%0d %0d", c, longest[c]);
+      end
+      $display("FIGURE cycles_lost_to_fills %0d", lost_to_fill.sum());
+      $display("FIGURE cycles_lost_to_taps %0d", lost_to_tap.sum());
+    end
+  end
+
+endmodule
+
+// no port shows how long a tap waits at the centre
+bind tnr_tap_xbar tnr_tb_tap_waits #(.CHANNELS(4 * LANES)) u_tap_waits (
+  .clk          (clk),
+  .rst          (rst),
+  .centre_valid (centre_valid),
+  .grant        (grant),
+  .forced       (forced)
+);
diff --git a/tests/unit/xbar/run.sh b/tests/unit/xbar/run.sh
index 2d0e026..f9f8251 100755
--- a/tests/unit/xbar/run.sh
+++ b/tests/unit/xbar/run.sh
@@ -3,29 +3,35 @@ set -euo pipefail
 
 cd "$(git -C "$(dirname "$0")" rev-parse --show-toplevel)"
 build="${BUILD_DIR:-build/h_cache}/unit_xbar"
-mkdir -p "$build/obj"
 
-verilator --binary --timing -j 2 -Wno-WIDTHEXPAND \
-  --top-module tb_xbar -f tests/unit/xbar/xbar.f \
-  --Mdir "$build/obj" -o tb_xbar > "$build/build.log" 2>&1 || {
-  cat "$build/build.log"
-  echo "xbar: 0 passed, 1 failed"
-  exit 1
-}
+# four lanes, where the start moves over the lanes, and one lane, where it moves over the taps
+for lanes in 4 1; do
+  mkdir -p "$build/obj$lanes"
+  verilator --binary --timing -j 2 -Wno-WIDTHEXPAND -GLANES=$lanes \
+    --top-module tb_xbar -f tests/unit/xbar/xbar.f \
+    --Mdir "$build/obj$lanes" -o tb_xbar > "$build/build$lanes.log" 2>&1 || {
+    cat "$build/build$lanes.log"
+    echo "xbar: 0 passed, 1 failed"
+    exit 1
+  }
+done
 
 passed=0
 failed=0
 
 run() {
   local name="$1"
-  shift
-  timeout 60 "$build/obj/tb_xbar" "$@" > "$build/$name.log" 2>&1
+  local lanes="$2"
+  shift 2
+  timeout 60 "$build/obj$lanes/tb_xbar" "$@" > "$build/$name.log" 2>&1
 }
 
 # normal runs must pass
-for seed in 1 7; do
+for spec in 4:1 4:7 1:1 1:7; do
+  IFS=: read -r lanes seed <<< "$spec"
   name="seed$seed"
-  if run "$name" +verilator+seed+$seed && grep -q "tb_xbar: 1 passed" "$build/$name.log"; then
+  [ "$lanes" = 4 ] || name="lanes${lanes}_seed$seed"
+  if run "$name" "$lanes" +verilator+seed+$seed && grep -q "tb_xbar: 1 passed" "$build/$name.log"; then
     passed=$((passed + 1))
     echo "pass  $name"
     grep -v '^-\|tb_xbar: 1 passed' "$build/$name.log" | sed 's/^/      /'
@@ -37,9 +43,10 @@ for seed in 1 7; do
 done
 
 # each sabotage must be caught by the check named here
-for spec in "reversed_priority:1:grant" "no_forced_write:2:full buffer" "bank_address:3:read address"; do
-  IFS=: read -r name mode pattern <<< "$spec"
-  if run "$name" +sabotage=$mode; then
+for spec in "reversed_priority:1:4:grant" "lanes1_reversed_priority:1:1:grant" \
+            "no_forced_write:2:4:full buffer" "bank_address:3:4:read address"; do
+  IFS=: read -r name mode lanes pattern <<< "$spec"
+  if run "$name" "$lanes" +sabotage=$mode; then
     failed=$((failed + 1))
     echo "FAIL  $name passed although the crossbar is broken"
   elif grep -q "Error.*$pattern" "$build/$name.log"; then
diff --git a/tests/unit/xbar/tb_xbar.sv b/tests/unit/xbar/tb_xbar.sv
index d0302b6..7d15ca6 100644
--- a/tests/unit/xbar/tb_xbar.sv
+++ b/tests/unit/xbar/tb_xbar.sv
@@ -2,6 +2,8 @@ module tb_xbar;
 
   parameter int LANES = 4;
   localparam int CHANNELS = 4 * LANES;
+  localparam int GROUP = LANES > 1 ? 4 : 1;
+  localparam int STARTS = CHANNELS / GROUP;
 
   logic clk = 1'b0;
   logic rst = 1'b1;
@@ -191,6 +193,18 @@ module tb_xbar;
   int waiting_writes = 0;
   int tap_losses_to_fill = 0;
 
+  // start of the priority order: 0 in reset, one step on every cycle after it
+  int rotation = 0;
+
+  always @(posedge clk) begin
+    rotation <= rst ? 0 : (rotation + 1) % STARTS;
+  end
+
+  // channel at place k of the order
+  function automatic int ranked(int from, int k);
+    return sabotage == 1 ? CHANNELS - 1 - (GROUP * from + k) % CHANNELS : (GROUP * from + k) % CHANNELS;
+  endfunction
+
   always @(negedge clk) begin
     if (!rst) begin
       bit        expect_grant [CHANNELS];
@@ -210,7 +224,7 @@ module tb_xbar;
       hb[1] = int'(u_dut.fill_head_bank[1]);
       for (int c = 0; c < CHANNELS; c++) begin
         int order;
-        order = sabotage == 1 ? CHANNELS - 1 - c : c;
+        order = ranked(rotation, c);
         if (u_dut.centre_valid[order]) begin
           int b;
           b = int'(u_dut.centre_bank[order]);
@@ -284,6 +298,29 @@ module tb_xbar;
     written_at.delete();
   endtask
 
+  // queue one request on each channel so that they meet at the centre under the start
+  // from (or any start for -1); the requests reach the centre two cycles after they are queued
+  int rotation_cases = 0;
+
+  task automatic contest(int channels [$], int words [$], int bank, int from, output int met);
+    int start;
+    @(negedge clk);
+    while (from >= 0 && rotation != (from + 2 * STARTS - 2) % STARTS) @(negedge clk);
+    foreach (channels[n]) begin
+      pending[channels[n]].push_back('{bank: 4'(bank), addr: 8'(words[n])});
+    end
+    start = cycle;
+    forever begin
+      bit all;
+      @(negedge clk);
+      all = 1;
+      foreach (channels[n]) all = all && u_dut.centre_valid[channels[n]];
+      if (all || cycle - start > 10) break;
+    end
+    met = rotation;
+    if (from >= 0 && met != from) fail($sformatf("contest met under start %0d, not %0d", met, from));
+  endtask
+
   // tests
   initial begin
     int start;
@@ -309,40 +346,98 @@ module tb_xbar;
     if (forced_writes != 0) fail("forced writes without taps");
     $display("fill of the image: %0d beats, all waiting writes", written_count);
 
-    // priority: lanes 0 and 1 ask bank 5 for different words in one cycle
-    clear_times();
-    @(negedge clk);
-    pending[4].push_back('{bank: 4'd5, addr: 8'd20});
-    pending[0].push_back('{bank: 4'd5, addr: 8'd10});
-    settle(100);
-    if (returned_at[0][0] + 1 != returned_at[4][0]) begin
-      fail($sformatf("priority: lane 0 at %0d, lane 1 at %0d", returned_at[0][0], returned_at[4][0]));
+    // rotation: from every start, every set of two or more lanes (taps at one lane)
+    // asks bank 5 for words of its own; one wins a cycle, and the start moves on
+    for (int from = 0; from < STARTS; from++) begin
+      for (int set = 1; set < 1 << STARTS; set++) begin
+        int channels [$];
+        int words [$];
+        int order [$];
+        int left [$];
+        int met;
+        if ($countones(set) < 2) continue;
+        channels.delete();
+        words.delete();
+        order.delete();
+        for (int unit = 0; unit < STARTS; unit++) begin
+          if (set[unit]) begin
+            channels.push_back(GROUP * unit + (LANES > 1 ? (unit + from) % 4 : 0));
+            words.push_back(16 * unit + from);
+          end
+        end
+        clear_times();
+        contest(channels, words, 5, from, met);
+        settle(100);
+        left = channels;
+        for (int step = met; left.size() > 0; step = (step + 1) % STARTS) begin
+          for (int k = 0; k < CHANNELS; k++) begin
+            int found [$];
+            found = left.find_first_index(c) with (c == ranked(step, k));
+            if (found.size() > 0) begin
+              order.push_back(left[found[0]]);
+              left.delete(found[0]);
+              break;
+            end
+          end
+        end
+        foreach (order[n]) begin
+          if (returned_at[order[n]].size() != 1 ||
+              returned_at[order[n]][0] != returned_at[order[0]][0] + n) begin
+            fail($sformatf("rotation: start %0d, set %b, channel %0d is not place %0d of %p", met, 4'(set),
+                           order[n], n, order));
+          end
+        end
+        rotation_cases++;
+      end
     end
+    $display("rotation: %0d contests, every start and every set of contenders", rotation_cases);
+    if (rotation_cases != STARTS * ((1 << STARTS) - STARTS - 1)) fail("rotation: contests missing");
 
     // latency of a lone tap is four cycles from the transfer
     clear_times();
     @(negedge clk);
     start = cycle;
-    pending[9].push_back('{bank: 4'd12, addr: 8'd200});
+    pending[9 % CHANNELS].push_back('{bank: 4'd12, addr: 8'd200});
     settle(100);
-    if (returned_at[9][0] - start != 5) begin
-      fail($sformatf("lone tap returned %0d cycles after it was queued", returned_at[9][0] - start));
+    if (returned_at[9 % CHANNELS][0] - start != 5) begin
+      fail($sformatf("lone tap returned %0d cycles after it was queued", returned_at[9 % CHANNELS][0] - start));
     end
 
-    // merge: four channels share bank 3 word 7, one asks for word 9
-    clear_times();
-    @(negedge clk);
-    pending[0].push_back('{bank: 4'd3, addr: 8'd7});
-    pending[6].push_back('{bank: 4'd3, addr: 8'd9});
-    pending[5].push_back('{bank: 4'd3, addr: 8'd7});
-    pending[9].push_back('{bank: 4'd3, addr: 8'd7});
-    pending[15].push_back('{bank: 4'd3, addr: 8'd7});
-    settle(100);
-    if (returned_at[0][0] != returned_at[5][0] || returned_at[0][0] != returned_at[9][0] ||
-        returned_at[0][0] != returned_at[15][0]) begin
-      fail("merge: same-address taps not returned together");
+    // merge: channels that share bank 3 word 7 are granted together, and one that
+    // asks for word 9 is a cycle before or after them as the start gives
+    for (int from = 0; from < STARTS; from++) begin
+      int channels [$];
+      int words [$];
+      int other;
+      int met;
+      words.delete();
+      if (LANES > 1) channels = '{0, 6, 5, 9, 15};
+      else channels = '{0, 1, 2, 3};
+      other = channels[(from + 1) % channels.size()];
+      foreach (channels[n]) words.push_back(channels[n] == other ? 9 : 7);
+      clear_times();
+      contest(channels, words, 3, from, met);
+      settle(100);
+      begin
+        int group [$];
+        int winner;
+        group = channels.find(c) with (c != other);
+        foreach (group[n]) begin
+          if (returned_at[group[n]][0] != returned_at[group[0]][0]) fail("merge: same-address taps not returned together");
+        end
+        winner = -1;
+        for (int k = 0; k < CHANNELS && winner < 0; k++) begin
+          int found [$];
+          found = channels.find_first_index(c) with (c == ranked(met, k));
+          if (found.size() > 0) winner = ranked(met, k);
+        end
+        if (winner == other ? returned_at[other][0] + 1 != returned_at[group[0]][0]
+                            : returned_at[group[0]][0] + 1 != returned_at[other][0]) begin
+          fail($sformatf("merge: start %0d, word 9 of channel %0d at %0d, word 7 at %0d", met, other,
+                         returned_at[other][0], returned_at[group[0]][0]));
+        end
+      end
     end
-    if (returned_at[6][0] != returned_at[0][0] + 1) fail("merge: other address not one cycle later");
 
     // waiting fill against steady taps on its banks, then forced on the fourth beat
     clear_times();
