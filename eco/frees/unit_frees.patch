diff -ruN a/tests/unit/copier/copier_tb.sv b/tests/unit/copier/copier_tb.sv
--- a/tests/unit/copier/copier_tb.sv	2026-12-24 22:43:18.424315708 +0000
+++ b/tests/unit/copier/copier_tb.sv	2026-12-24 23:05:12.879179297 +0000
@@ -44,6 +44,7 @@
   logic [SLOT_W-1:0]             chan_rd_tag = '0;
   logic                          chan_rd_last = 1'b0;
   logic [BEAT_W-1:0]             chan_rd_data = '0;
+  logic                          scan_en = 1'b0;
 
   cre_copier dut (.*);
 
@@ -82,6 +83,8 @@
 
   pending_read_t pending_reads [$];
   bit            slot_busy [128];
+  bit            held_lines [logic [31:0]];
+  int            returnable [$];
 
   // write commands and data in order
   logic [31:0]   write_lines [$];
@@ -98,6 +101,7 @@
   bit            presented = 1'b0;
   int            read_presented [logic [31:0]];
   int            write_presented [logic [31:0]];
+  int            complete_at [int];
 
   always @(posedge clk) begin
     cycle <= cycle + 1;
@@ -189,14 +193,21 @@
       line_done[line] = 1'b1;
       if (line[16:0] == 17'h1ffff) begin
         stripe_complete[line[31:17]] = 1'b1;
+        complete_at[line[31:17]] = cycle;
       end
     end
 
     // read return
     chan_rd_valid <= 1'b0;
-    if (pending_reads.size() > 0 && $urandom_range(99) < return_percent) begin
+    returnable.delete();
+    foreach (pending_reads[i]) begin
+      if (!held_lines.exists(pending_reads[i].line)) begin
+        returnable.push_back(i);
+      end
+    end
+    if (returnable.size() > 0 && $urandom_range(99) < return_percent) begin
       int pick;
-      pick = $urandom_range(pending_reads.size() - 1);
+      pick = returnable[$urandom_range(returnable.size() - 1)];
       chan_rd_valid <= 1'b1;
       chan_rd_tag <= 7'(pending_reads[pick].slot);
       chan_rd_last <= pending_reads[pick].first_sent;
@@ -223,29 +234,76 @@
   int table_writes = 0;
   bit req_last = 1'b0;
 
+  // acknowledges as the lanes give them
+  bit lane_model = 1'b0;
+  bit lanes_busy = 1'b0;
+  bit ready_low [2] = '{1'b0, 1'b0};
+  int bubble [2] = '{0, 0};
+  bit low_at [2][int];
+
   always @(posedge clk) begin
-    if (tbl_req && !req_last && (tbl_ack0 || tbl_ack1)) begin
+    if (rst_n && tbl_req && !req_last && (tbl_ack0 || tbl_ack1)) begin
       fail("table request raised over a high acknowledge");
     end
-    if (!tbl_req && req_last && !(tbl_ack0 && tbl_ack1)) begin
+    if (rst_n && !tbl_req && req_last && !(tbl_ack0 && tbl_ack1)) begin
       fail("table request dropped early");
     end
     req_last = tbl_req;
-    if (tbl_req && !tbl_ack0 && $urandom_range(3) == 0) begin
-      table0[tbl_row] = tbl_word;
-      tbl_ack0 <= 1'b1;
-      table_writes++;
-    end else if (!tbl_req && tbl_ack0 && $urandom_range(2) == 0) begin
-      tbl_ack0 <= 1'b0;
-    end
-    if (tbl_req && !tbl_ack1 && $urandom_range(4) == 0) begin
-      table1[tbl_row] = tbl_word;
-      tbl_ack1 <= 1'b1;
-    end else if (!tbl_req && tbl_ack1 && $urandom_range(1) == 0) begin
-      tbl_ack1 <= 1'b0;
+    if (lane_model) begin
+      lane_acknowledges();
+    end else begin
+      if (tbl_req && !tbl_ack0 && $urandom_range(3) == 0) begin
+        table0[tbl_row] = tbl_word;
+        tbl_ack0 <= 1'b1;
+        table_writes++;
+      end else if (!tbl_req && tbl_ack0 && $urandom_range(2) == 0) begin
+        tbl_ack0 <= 1'b0;
+      end
+      if (tbl_req && !tbl_ack1 && $urandom_range(4) == 0) begin
+        table1[tbl_row] = tbl_word;
+        tbl_ack1 <= 1'b1;
+      end else if (!tbl_req && tbl_ack1 && $urandom_range(1) == 0) begin
+        tbl_ack1 <= 1'b0;
+      end
     end
   end
 
+  // A lane writes its row only in a cycle in which it advances with L0 empty,
+  // and its request ready is low for one cycle for each row write. A lane
+  // busy with requests takes the row once that empty cycle reaches L0, drawn
+  // here as zero to two cycles after the request. Every cycle of low command
+  // ready is taken as a stall, and a stalled lane cannot take its row write.
+  task automatic lane_acknowledges();
+    for (int lane = 0; lane < 2; lane++) begin
+      logic ack;
+      ack = lane == 0 ? tbl_ack0 : tbl_ack1;
+      if (ready_low[lane]) begin
+        low_at[lane][cycle] = 1'b1;
+      end
+      if (!tbl_req) begin
+        ack = 1'b0;
+        bubble[lane] = lanes_busy ? $urandom_range(2) : 0;
+      end else if (!ack && !ready_low[lane]) begin
+        if (bubble[lane] > 0) begin
+          bubble[lane]--;
+        end else begin
+          if (lane == 0) begin
+            table0[tbl_row] = tbl_word;
+            table_writes++;
+          end else begin
+            table1[tbl_row] = tbl_word;
+          end
+          ack = 1'b1;
+        end
+      end
+      if (lane == 0) begin
+        tbl_ack0 <= ack;
+      end else begin
+        tbl_ack1 <= ack;
+      end
+    end
+  endtask
+
   function automatic logic [1:0] table_state(input int s);
     logic [TABLE_WORD_W-1:0] word;
     word = table0[s[14:7]];
@@ -255,11 +313,16 @@
     end
   endfunction
 
-  // stream starts and frees
+  // Stream starts and frees. A start is dated to the last cycle in which the
+  // stream's live bit is low and a free to the last in which it is high, the
+  // cycles in which the copier decides them. So dated, stripe 4 starts 9
+  // cycles after stripe 3 completes and sends its first read at 14.
   stream_t [STREAMS-1:0] streams_last;
   int starts = 0;
   int frees = 0;
   int free_cycle [int];
+  int start_at [int];
+  int stream_free_at [int];
   int live_count = 0;
   int live_most = 0;
 
@@ -283,6 +346,11 @@
             fail($sformatf("stripe %0d started before stripe %0d is complete", s, b));
           end
         end
+        start_at[s] = cycle - 1;
+        if (stream_free_at.exists(k) && start_at[s] < stream_free_at[k] + 2) begin
+          fail($sformatf("stripe %0d started in stream %0d at cycle %0d, freed at cycle %0d", s, k,
+                         start_at[s], stream_free_at[k]));
+        end
         starts++;
       end
       if (!streams[k].live && streams_last[k].live) begin
@@ -295,7 +363,8 @@
         if (stream_pending0[k] || stream_pending1[k]) begin
           fail("stream freed with parked entries");
         end
-        free_cycle[s] = cycle;
+        free_cycle[s] = cycle - 1;
+        stream_free_at[k] = cycle - 1;
         frees++;
       end
       if (streams[k].live && streams[k].done > streams[k].issue) begin
@@ -364,6 +433,123 @@
     end
   endtask
 
+  // stream frees against their bounds
+  localparam int PORT_OFFSET = 0;
+  localparam int FREE_EARLIEST = 15;
+  localparam int FREE_LATEST = 26;
+  localparam int QUIET_BEFORE = 64;
+
+  // Four streams with the same lines left send their last reads in one turn,
+  // 12 cycles at pace 16, and the close case needs its completions that near.
+  localparam int CLOSE_SPREAD = 16;
+
+  int judged = 0;
+  int bounded = 0;
+
+  function automatic int lows(input int lane, input int first, input int last);
+    lows = 0;
+    for (int c = first; c <= last; c++) begin
+      lows += low_at[lane].exists(c);
+    end
+  endfunction
+
+  function automatic bit completion_near(input int stripe, input int first, input int last);
+    completion_near = 1'b0;
+    foreach (complete_at[s]) begin
+      if (s != stripe && complete_at[s] + PORT_OFFSET >= first && complete_at[s] + PORT_OFFSET <= last) begin
+        completion_near = 1'b1;
+      end
+    end
+  endfunction
+
+  // T is counted at the chip's pins, which the copier's channel ports drive
+  // with no register between, so PORT_OFFSET is 0
+  task automatic judge_frees();
+    foreach (complete_at[s]) begin
+      int t;
+      int low0;
+      int low1;
+      bit quiet;
+      bit alone;
+      t = complete_at[s] + PORT_OFFSET;
+      if (!free_cycle.exists(s)) begin
+        fail($sformatf("stream of stripe %0d, complete at cycle %0d, never freed", s, t));
+        continue;
+      end
+      low0 = lows(0, t, free_cycle[s]);
+      low1 = lows(1, t, free_cycle[s]);
+      quiet = lows(0, t - QUIET_BEFORE, t - 1) == 0 && lows(1, t - QUIET_BEFORE, t - 1) == 0;
+      alone = !completion_near(s, t - QUIET_BEFORE, t + FREE_LATEST);
+      $display("FIGURE free stripe %0d complete %0d freed %0d delay %0d low %0d %0d quiet %0d alone %0d",
+               s, t, free_cycle[s], free_cycle[s] - t, low0, low1, quiet, alone);
+      if (free_cycle[s] < t + FREE_EARLIEST) begin
+        fail($sformatf("stream of stripe %0d freed at cycle %0d, %0d cycles after its completion", s,
+                       free_cycle[s], free_cycle[s] - t));
+      end
+      if (quiet && alone) begin
+        bounded++;
+        if (free_cycle[s] > t + FREE_LATEST + low0 + low1) begin
+          fail($sformatf("stream of stripe %0d freed at cycle %0d, %0d cycles after its completion with %0d and %0d low cycles",
+                         s, free_cycle[s], free_cycle[s] - t, low0, low1));
+        end
+      end
+      judged++;
+    end
+  endtask
+
+  task automatic wait_read(input logic [31:0] line, input int limit);
+    int waited;
+    waited = 0;
+    while (!read_presented.exists(line) && waited < limit) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (!read_presented.exists(line)) begin
+      fail($sformatf("no read of line %h in %0d cycles", line, limit));
+    end
+  endtask
+
+  task automatic wait_start(input int stripe, input int limit);
+    int waited;
+    waited = 0;
+    while (!start_at.exists(stripe) && waited < limit) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (!start_at.exists(stripe)) begin
+      fail($sformatf("stripe %0d not started in %0d cycles", stripe, limit));
+    end
+  endtask
+
+  task automatic wait_complete(input int stripe, input int limit);
+    int waited;
+    waited = 0;
+    while (!stripe_complete.exists(stripe) && waited < limit) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (!stripe_complete.exists(stripe)) begin
+      fail($sformatf("stripe %0d not complete in %0d cycles", stripe, limit));
+    end
+  endtask
+
+  // the arbiter drops its returns in a core reset
+  task automatic core_reset();
+    rst_pin_n = 1'b0;
+    repeat (4) @(negedge clk);
+    pending_reads.delete();
+    write_lines.delete();
+    write_beats.delete();
+    write_lasts.delete();
+    foreach (slot_busy[i]) begin
+      slot_busy[i] = 1'b0;
+    end
+    stream_free_at.delete();
+    presented = 1'b0;
+    rst_pin_n = 1'b1;
+    repeat (4) @(negedge clk);
+  endtask
+
   initial begin
     int seed;
 
@@ -560,6 +746,161 @@
       end
       probes1[0] = '0;
 
+    end else if (test == "bound") begin
+      // single completions, one migration each, lanes idle and then busy,
+      // command readies high from well before the completion
+      int stripes [7] = '{3, 140, 240, 340, 440, 540, 640};
+      foreach (stripes[i]) begin
+        int stripe;
+        int t;
+        stripe = stripes[i];
+        if (i > 0) begin
+          core_reset();
+        end
+        lane_model = 1'b1;
+        lanes_busy = i > 0;
+        start_migration(stripe, 17'h1ffff - 40);
+        wait_mode(MODE_MIGRATE, 10000);
+        wait_complete(stripe, 3000);
+        t = complete_at[stripe];
+
+        // low readies from the completion on
+        if (i >= 3) begin
+          int lane;
+          int delay;
+          int length;
+          lane = $urandom_range(2);
+          delay = $urandom_range(12);
+          length = $urandom_range(1, 40);
+          repeat (delay) @(negedge clk);
+          for (int c = 0; c < length; c++) begin
+            ready_low[0] = lane != 1 && (i < 5 || $urandom_range(1));
+            ready_low[1] = lane != 0 && (i < 5 || $urandom_range(1));
+            @(negedge clk);
+          end
+          ready_low = '{1'b0, 1'b0};
+          $display("FIGURE low stripe %0d lane %0d from %0d for %0d cycles", stripe, lane, delay + 1, length);
+        end
+        repeat (300) @(negedge clk);
+
+        // the example of the start rule, with the copier otherwise idle
+        if (stripe == 3) begin
+          if (!start_at.exists(4) || !read_presented.exists({15'd4, 17'd0})) begin
+            fail("stripe 4 not started after stripe 3");
+          end else begin
+            $display("FIGURE start stripe 4 at %0d, first read at %0d", start_at[4] - t, read_presented[{15'd4, 17'd0}] - t);
+            if (start_at[4] != t + 9 || read_presented[{15'd4, 17'd0}] != t + 14) begin
+              fail("stripe 4 not started 9 cycles and read 14 cycles after stripe 3 completed");
+            end
+          end
+        end
+      end
+      judge_frees();
+      if (bounded != $size(stripes)) begin
+        fail($sformatf("%0d of %0d frees under the bound's conditions", bounded, $size(stripes)));
+      end
+
+    end else if (test == "er5") begin
+      // Stripes 4 and 5 are copied side by side, stripe 4 from line 8, so it
+      // completes some 30 cycles before stripe 5. Both lanes stall from the
+      // last read of stripe 4, so its row write waits and the start of stripe
+      // 6 queues behind it. The readies rise as stripe 5 presents its last
+      // write (seed 1) or once it completes (seed 2).
+      logic [31:0] last4;
+      logic [31:0] last5;
+      int t;
+      int rise;
+      last4 = {15'd4, 17'h1ffff};
+      last5 = {15'd5, 17'h1ffff};
+      lane_model = 1'b1;
+      lanes_busy = 1'b1;
+      return_percent = 100;
+      start_migration(4, 8);
+      wait_mode(MODE_MIGRATE, 10000);
+      wait_read(last4, 1100000);
+      ready_low = '{1'b1, 1'b1};
+      wait_complete(4, 200);
+      if (seed == 2) begin
+        wait_complete(5, 200);
+      end else begin
+        while (!write_presented.exists(last5)) begin
+          @(negedge clk);
+        end
+      end
+      ready_low = '{1'b0, 1'b0};
+      rise = cycle;
+      wait_complete(5, 200);
+      repeat (300) @(negedge clk);
+      t = complete_at[5];
+      $display("FIGURE er5 from the completion of stripe 5: stripe 4 complete %0d, stripe 6 started %0d, readies high from %0d",
+               complete_at[4] - t, start_at.exists(6) ? start_at[6] - t : -1, rise - t);
+      judge_frees();
+      if (!start_at.exists(6)) begin
+        fail("stripe 6 not started");
+      end
+
+    end else if (test == "close") begin
+      // The bucket fills during the first fill, and the last two lines of
+      // the last stripe then take both of its reads at pace 0. A second
+      // migration at pace 0 starts stripes 8 to 11 with no read sent, so they
+      // hold the same lines when the pace returns and their last reads come
+      // in one turn. Seed 2 also holds the last lines of stripes 8 to 10 at
+      // the arbiter until stripe 11 sends its last read. The arbiter here
+      // keeps no data, so a migration may start again from three-way mode.
+      int first;
+      int last;
+      lane_model = 1'b1;
+      lanes_busy = 1'b1;
+      return_percent = 100;
+      if (seed == 2) begin
+        for (int s = 8; s < 11; s++) begin
+          held_lines[{15'(s), 17'h1ffff}] = 1'b1;
+        end
+      end
+      start_migration(32767, 17'h1fffe);
+      wait_mode(MODE_FILL, 100);
+      repeat (100) @(negedge clk);
+      configure(3'd1, 32'd0);
+      pace = 0;
+      wait_mode(MODE_THREE, 10000);
+      repeat (100) @(negedge clk);
+      configure(3'd0, 32'd0);
+      reads = 0;
+
+      // stripes 8 to 11 at pace 0
+      start_migration(8, 0);
+      wait_mode(MODE_MIGRATE, 10000);
+      wait_start(11, 1000);
+      repeat (100) @(negedge clk);
+      if (reads != 0) begin
+        fail($sformatf("%0d reads at pace 0 with the bucket spent", reads));
+      end
+      pace = 16;
+      configure(3'd1, 32'd16);
+      $display("FIGURE close starts %0d %0d %0d, pace 16 from %0d", start_at[9], start_at[10], start_at[11], cycle);
+
+      wait_read({15'd11, 17'h1ffff}, 2200000);
+      held_lines.delete();
+      for (int s = 8; s < 12; s++) begin
+        wait_complete(s, 1000);
+      end
+      repeat (300) @(negedge clk);
+      first = complete_at[8];
+      last = complete_at[8];
+      for (int s = 9; s < 12; s++) begin
+        first = complete_at[s] < first ? complete_at[s] : first;
+        last = complete_at[s] > last ? complete_at[s] : last;
+      end
+      $display("FIGURE close completions %0d %0d %0d %0d spread %0d", complete_at[8], complete_at[9],
+               complete_at[10], complete_at[11], last - first);
+      judge_frees();
+      if (judged != 5) begin
+        fail($sformatf("%0d completions, expected 5", judged));
+      end
+      if (last - first > CLOSE_SPREAD) begin
+        fail($sformatf("stripes 8 to 11 complete over %0d cycles", last - first));
+      end
+
     end else begin
       fail({"unknown test ", test});
     end
@@ -589,6 +930,9 @@
 
   initial begin
     #200us;
+    if (test == "er5" || test == "close") begin
+      #3000us;
+    end
     $display("BENCH FAIL");
     $error("watchdog");
     $finish;
diff -ruN a/tests/unit/copier/run.sh b/tests/unit/copier/run.sh
--- a/tests/unit/copier/run.sh	2026-12-24 22:43:18.424537803 +0000
+++ b/tests/unit/copier/run.sh	2026-12-24 22:53:09.213235060 +0000
@@ -19,7 +19,8 @@
 printf '%s\n' "$root/tb/models/fakeram_256x64.v" "$here/fakeram_tb.sv" > fakeram.f
 printf '%s\n' "$rtl/cre_sync.sv" "$rtl/cre_reset_sync.sv" "$rtl/cre_ring.sv" "$here/ring_tb.sv" > ring.f
 printf '%s\n' "$rtl/cre_pkg.sv" "$root/tb/models/fakeram_256x64.v" "$rtl/cre_sram_256x64.sv" \
-  "$rtl/cre_reset_sync.sv" "$rtl/cre_pacer.sv" "$rtl/cre_buffer.sv" "$rtl/cre_copier.sv" \
+  "$rtl/cre_reset_sync.sv" "$rtl/cre_clock_gate.sv" "$rtl/cre_pacer.sv" "$rtl/cre_buffer.sv" "$rtl/cre_copier.sv" \
+  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
   "$here/copier_tb.sv" > copier.f
 python3 -c "import json, sys; print('\\n'.join(sys.argv[1] + '/' + f for f in json.load(open(sys.argv[1] + '/design.json'))['files']))" "$root" > top.f
 printf '%s\n' "$root/tb/models/fakeram_256x64.v" \
@@ -46,7 +47,7 @@
 
 check fakeram simulate fakeram_tb fakeram.f
 check ring simulate ring_tb ring.f
-for test in end streams zero pace toggle probes; do
+for test in end streams zero pace toggle probes bound er5 close; do
   for seed in 1 2; do
     check "copier_${test}_$seed" simulate copier_tb copier.f +test=$test +seed=$seed
   done
@@ -67,9 +68,13 @@
 done
 # unknown read data has no two-state form, so the model's bench runs only in the simulator above
 check verilator_ring ./verilated_ring/sim
-for test in end toggle probes; do
+for test in end toggle probes bound; do
   check "verilator_copier_$test" ./verilated_copier/sim +test=$test
 done
+# the two runs of about a million cycles and more, once each
+for test in er5 close; do
+  check "verilator_copier_$test" ./verilated_copier/sim +test=$test +seed=1
+done
 check verilator_top ./verilated_top/sim
 
 exit $status
