diff -ruN a/tb/cre_tb.sv b/tb/cre_tb.sv
--- a/tb/cre_tb.sv	2026-12-24 22:43:18.421989591 +0000
+++ b/tb/cre_tb.sv	2026-12-25 00:13:31.279641837 +0000
@@ -169,6 +169,7 @@
   `include "tb/cre_tb_bounds.sv"
   `include "tb/cre_tb_ring.sv"
   `include "tb/cre_tb_tests.sv"
+  `include "tb/cre_tb_recovery.sv"
 
   // clocks
   initial begin
@@ -195,12 +196,15 @@
 
   initial begin
     int seed;
+    bit recovery;
     seed = 1;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     random_state = random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
     void'(random32());
-    run_test();
+    run_recovery(test_name, recovery);
+    if (!recovery)
+      run_test();
     finish_run();
   end
 
diff -ruN a/tb/cre_tb_recovery.sv b/tb/cre_tb_recovery.sv
--- a/tb/cre_tb_recovery.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/cre_tb_recovery.sv	2026-12-25 00:35:52.073308895 +0000
@@ -0,0 +1,1148 @@
+  // request kinds on the scoreboard
+  localparam int KIND_TRAFFIC = 0;
+  localparam int KIND_RELOAD = 1;
+  localparam int KIND_HELD = 2;
+  localparam int KIND_READBACK = 3;
+
+  // Up to two more stripes can start while STATUS is 12 ring cycles behind
+  // the core, since starts are 64 or more cycles apart.
+  localparam int RELOAD_MARGIN = 2;
+  localparam int STATUS_GAP = 24;
+  localparam int STATUS_AGE = 12;
+  localparam int RUN_PACE = 12;
+  localparam int SAMPLE_LINES = 96;
+  localparam int RATE_WINDOW = 2000;
+  // ring cycles from the starting CONTROL frame to a reset while STATUS
+  // holds the fill's first report, stripe 0
+  localparam int FILL_EARLY = 4;
+
+  typedef struct {
+    int unsigned line;
+    bit write;
+    int kind;
+    longint west;
+  } entry_t;
+
+  // Channel contents as they really are. Unlike the arbiter model, this copy
+  // is never relaid at a core reset, so stripes that software fails to reload
+  // keep what the copier and the lanes left in them.
+  logic [63:0] shadow [location_t];
+  logic [63:0] shadow_value [int unsigned];
+  bit shadow_new [int unsigned];
+  longint shadow_pass [int unsigned];
+  bit shadow_written [int unsigned];
+  bit lane_written [int unsigned];
+  longint shadow_base = 0;
+
+  // requests seen at the west pins
+  entry_t entries [logic [35:0]];
+  int unsigned queued_line [2][$];
+  int queued_kind [2][$];
+  bit shown [2] = '{0, 0};
+  logic [71:0] shown_hdr [2];
+  int shown_kind [2];
+  bit holding = 1'b0;
+  int unsigned held_line [$];
+  bit held_write [$];
+  longint held_released = 0;
+  longint seen_resets = 0;
+  longint reset_cycle = -1;
+  longint writes_lost = 0;
+  longint requests_lost = 0;
+
+  // copier as seen at its ports
+  int unsigned slot_copy_line [SLOTS];
+  logic [63:0] slot_copy_value [SLOTS];
+  int unsigned pending_line [$];
+  location_t pending_location [$];
+  logic [63:0] pending_value [$];
+  int beats_banked = 0;
+  bit copier_shown = 1'b0;
+  logic [40:0] copier_shown_hdr = '0;
+  int copy_high = -1;
+  longint first_copy_read = -1;
+  realtime first_copy_time = 0.0;
+
+  // the bucket of the PACE that software reads back
+  bit bucket_on = 1'b0;
+  int bucket_pace = PACE_MAX;
+  longint bucket_level = BUCKET;
+  longint bucket_from = -1;
+  longint bucket_reads = 0;
+  longint bucket_window_reads = -1;
+  longint bucket_overflows = 0;
+
+  // ring input as the block samples it
+  longint ring_edges = 0;
+  int input_bits = 0;
+  longint frame_end_edge = -1;
+  realtime frame_end_time = 0.0;
+  longint header_edge = -1;
+  realtime ring_edge_time = 0.0;
+
+  // outcome
+  bit recovery_run = 1'b0;
+  string fault = "none";
+  string expect_kind = "";
+  int detections = 0;
+  int side_reports = 0;
+  int bench_faults = 0;
+  longint misroutes = 0;
+  longint lost_lines = 0;
+  longint readback_checked = 0;
+  longint readback_lost = 0;
+  longint reload_lines = 0;
+  longint first_resume = 0;
+  int recoveries = 0;
+  string figures [$];
+  int status_gap = STATUS_GAP;
+  int status_window = STATUS_AGE;
+  int crossing_points = 0;
+
+  // core resets in the fills of resumed migrations
+  bit stop_in_fill = 1'b0;
+  bit fill_crash = 1'b0;
+  int fill_gap = -1;
+  int fill_resets = 0;
+  longint resume_written = -1;
+  string stripes_taken = "";
+  string status_shown = "";
+
+  // one recovery
+  int crash_lowest = -1;
+  int crash_high = -1;
+  int status_stripe = -1;
+  int reload_first = -1;
+  int reload_last = -1;
+  int pace_back = PACE_MAX;
+  longint control_end = -1;
+  realtime control_end_time = 0.0;
+  longint release_gap = -1;
+  int bound_mode = -1;
+  longint crossing_low = -1;
+  longint crossing_high = -1;
+
+  function automatic string map_name(input bit new_map);
+    string name;
+    name = "old";
+    if (new_map)
+      name = "new";
+    return name;
+  endfunction
+
+  function automatic string access_name(input bit write);
+    string name;
+    name = "read";
+    if (write)
+      name = "write";
+    return name;
+  endfunction
+
+  task automatic figure(input string name, input string value);
+    figures.push_back($sformatf("%s %s", name, value));
+  endtask
+
+  task automatic report(input string kind, input string text);
+    if (kind == "misroute")
+      misroutes++;
+    if (kind == "lost")
+      lost_lines++;
+    if (expect_kind == "") begin
+      fail($sformatf("%s: %s", kind, text));
+      return;
+    end
+    if (kind == expect_kind) begin
+      detections++;
+      if (detections <= 12)
+        $display("DETECTED cycle %0d: %s: %s", cycle, kind, text);
+    end else begin
+      side_reports++;
+      if (side_reports <= 12)
+        $display("NOTE cycle %0d: %s: %s", cycle, kind, text);
+    end
+  endtask
+
+  task automatic bench_fault(input string text);
+    bench_faults++;
+    fail($sformatf("bench: %s", text));
+  endtask
+
+  // shadow contents
+  function automatic logic [63:0] shadow_read(input logic [1:0] channel, input logic [30:0] address);
+    longint upper;
+    if (shadow.exists(location(channel, address)))
+      return shadow[location(channel, address)];
+    upper = 3 * longint'(address) + channel;
+    if (upper < shadow_base && upper < LINES)
+      return initial_token(upper);
+    if (channel < 2)
+      return initial_token(2 * longint'(address) + channel);
+    return empty_token(address);
+  endfunction
+
+  function automatic logic [63:0] current_value(input int unsigned line);
+    if (shadow_value.exists(line))
+      return shadow_value[line];
+    return initial_token(line);
+  endfunction
+
+  function automatic bit home_new(input int unsigned line);
+    if (shadow_new.exists(line))
+      return shadow_new[line];
+    return longint'(line) < shadow_base;
+  endfunction
+
+  function automatic longint pass_cycle(input int unsigned line);
+    if (shadow_pass.exists(line))
+      return shadow_pass[line];
+    return -1;
+  endfunction
+
+  // sends with a kind attached
+  task automatic queue_request(input int lane, input int unsigned line, input bit write, input int kind);
+    send(lane, line, write);
+    queued_line[lane].push_back(line);
+    queued_kind[lane].push_back(kind);
+  endtask
+
+  function automatic int parked_in(input int lane);
+    int count;
+    count = 0;
+    foreach (requests[tag])
+      if (requests[tag].lane == lane && requests[tag].present < 0 && requests[tag].west + LATENCY < cycle)
+        count++;
+    return count;
+  endfunction
+
+  // west pins
+  task automatic west_watch(input int lane);
+    logic [35:0] tag;
+    if (shown[lane] && !(mesh_valid[lane] && mesh_hdr[lane] == shown_hdr[lane])) begin
+      // a request withdrawn without a transfer was dropped at the reset
+      if (holding) begin
+        held_line.push_back(shown_hdr[lane][31:0]);
+        held_write.push_back(shown_hdr[lane][32]);
+      end
+      shown[lane] = 1'b0;
+    end
+    if (!mesh_valid[lane])
+      return;
+    if (!shown[lane]) begin
+      shown[lane] = 1'b1;
+      shown_hdr[lane] = mesh_hdr[lane];
+      shown_kind[lane] = KIND_TRAFFIC;
+      if (queued_line[lane].size() > 0 && queued_line[lane][0] == mesh_hdr[lane][31:0]) begin
+        shown_kind[lane] = queued_kind[lane][0];
+        void'(queued_line[lane].pop_front());
+        void'(queued_kind[lane].pop_front());
+      end
+    end
+    if (mesh_ready[lane] !== 1'b1)
+      return;
+    tag = mesh_hdr[lane][71:36];
+    entries[tag] = '{line: mesh_hdr[lane][31:0], write: mesh_hdr[lane][32], kind: shown_kind[lane], west: cycle};
+    if (mesh_hdr[lane][32]) begin
+      shadow_written[mesh_hdr[lane][31:0]] = 1'b1;
+      if (shown_kind[lane] != KIND_RELOAD)
+        lane_written[mesh_hdr[lane][31:0]] = 1'b1;
+    end
+    shown[lane] = 1'b0;
+  endtask
+
+  // east pins: every lane command against the layout of its line
+  task automatic east_watch(input int lane);
+    logic [35:0] tag;
+    entry_t entry;
+    logic [1:0] channel;
+    logic [30:0] address;
+    bit is_old;
+    bit is_new;
+    bit home;
+    string what;
+    if (!(east_valid[lane] === 1'b1 && east_ready[lane]))
+      return;
+    tag = east_hdr[lane][72:37];
+    if (!entries.exists(tag))
+      return;
+    entry = entries[tag];
+    entries.delete(tag);
+    channel = east_hdr[lane][32:31];
+    address = east_hdr[lane][30:0];
+    is_old = channel == old_channel(entry.line) && address == old_address(entry.line);
+    is_new = channel == new_channel(entry.line) && address == new_address(entry.line);
+    if (!is_old && !is_new)
+      return;
+    home = home_new(entry.line);
+    what = $sformatf("lane %0d %s of line %h (stripe %0d offset %h) from west cycle %0d went to channel %0d address %h, the %s map,",
+                     lane, access_name(entry.write), entry.line, stripe_of(entry.line), offset_of(entry.line),
+                     entry.west, channel, address, map_name(is_new));
+    if (entry.write) begin
+      // the reload makes the old map the line's layout
+      if (entry.kind == KIND_RELOAD) begin
+        if (!is_old)
+          report("misroute", $sformatf("%s for the reload", what));
+        shadow_new[entry.line] = 1'b0;
+      end else if (!(is_old && is_new) && is_new != home)
+        report("misroute", $sformatf("%s while the line is in the %s map", what, map_name(home)));
+      shadow[location(channel, address)] = lane_token(tag);
+      shadow_value[entry.line] = lane_token(tag);
+    end else begin
+      logic [63:0] found;
+      bit route_ok;
+      found = shadow_read(channel, address);
+      // a read that entered before the copy passed its line may take the old copy
+      route_ok = (is_old && is_new) || is_new == home
+                 || (is_old && home && pass_cycle(entry.line) >= entry.west - COMPLETION_LAG);
+      if (entry.kind == KIND_READBACK)
+        readback_checked++;
+      if (!route_ok)
+        report("misroute", $sformatf("%s while the line is in the %s map", what, map_name(home)));
+      if (found !== current_value(entry.line)) begin
+        if (entry.kind == KIND_READBACK)
+          readback_lost++;
+        if (route_ok || entry.kind == KIND_READBACK)
+          report("lost", $sformatf("%s and found %h, last written %h", what, found, current_value(entry.line)));
+      end
+    end
+  endtask
+
+  // copier and write data ports
+  task automatic copy_passed(input int unsigned line, input logic [63:0] value);
+    shadow_new[line] = 1'b1;
+    shadow_pass[line] = cycle;
+    if (value !== current_value(line))
+      report("lost", $sformatf("the copier moved line %h (stripe %0d offset %h) to the new map with %h, last written %h",
+                               line, stripe_of(line), offset_of(line), value, current_value(line)));
+  endtask
+
+  task automatic copier_watch();
+    logic [40:0] header;
+    int slot;
+    if (bucket_on) begin
+      bucket_level = bucket_level + bucket_pace;
+      if (bucket_level > BUCKET)
+        bucket_level = BUCKET;
+    end
+    if (chan_cp_valid === 1'b1) begin
+      header = chan_cp_hdr;
+      slot = header[39:33];
+      if (!header[40] && !(copier_shown && copier_shown_hdr == header)) begin
+        int unsigned line;
+        line = 32'(2 * longint'(header[30:0]) + header[32:31]);
+        if (stripe_of(line) > copy_high)
+          copy_high = stripe_of(line);
+        if (first_copy_read < 0) begin
+          first_copy_read = cycle;
+          first_copy_time = $realtime;
+        end
+        if (bucket_on) begin
+          bucket_level = bucket_level - 64;
+          bucket_reads++;
+          if (bucket_level < 0) begin
+            bucket_overflows++;
+            if (bucket_overflows == 1)
+              report("pace", $sformatf("copier read of line %h takes the bucket to %0d bytes at the PACE of %0d that the ring reads back: %0d reads in %0d cycles from the start",
+                                       line, bucket_level, bucket_pace, bucket_reads, cycle - bucket_from));
+            bucket_level = BUCKET;
+          end
+        end
+      end
+      copier_shown = chan_cp_ready !== 1'b1;
+      copier_shown_hdr = header;
+      if (chan_cp_ready === 1'b1) begin
+        if (!header[40]) begin
+          slot_copy_line[slot] = 32'(2 * longint'(header[30:0]) + header[32:31]);
+          slot_copy_value[slot] = shadow_read(header[32:31], header[30:0]);
+        end else begin
+          shadow[location(header[32:31], header[30:0])] = slot_copy_value[slot];
+          pending_line.push_back(slot_copy_line[slot]);
+          pending_location.push_back(location(header[32:31], header[30:0]));
+          pending_value.push_back(slot_copy_value[slot]);
+        end
+      end
+    end else
+      copier_shown = 1'b0;
+    // beats follow the order of the write commands and may lead them
+    if (chan_wd_valid === 1'b1 && chan_wd_ready === 1'b1)
+      beats_banked++;
+    while (pending_line.size() > 0 && beats_banked >= 2) begin
+      copy_passed(pending_line[0], pending_value[0]);
+      void'(pending_line.pop_front());
+      void'(pending_location.pop_front());
+      void'(pending_value.pop_front());
+      beats_banked -= 2;
+    end
+  endtask
+
+  // a core reset drops what is inside the block
+  task automatic shadow_reset();
+    foreach (entries[tag]) begin
+      requests_lost++;
+      if (entries[tag].write)
+        writes_lost++;
+    end
+    entries.delete();
+    // a copier write accepted without both beats leaves its location undefined
+    foreach (pending_location[i])
+      shadow[pending_location[i]] = {8'hBA, 24'h0, pending_line[i]};
+    pending_line.delete();
+    pending_location.delete();
+    pending_value.delete();
+    beats_banked = 0;
+    copier_shown = 1'b0;
+    bucket_on = 1'b0;
+  endtask
+
+  // the other runs relay memory by hand, so the monitors watch recovery runs alone
+  always @(posedge clk_core) if (recovery_run) begin
+    if (core_resets != seen_resets) begin
+      seen_resets = core_resets;
+      reset_cycle = cycle;
+      shadow_reset();
+    end
+    for (int lane = 0; lane < 2; lane++)
+      west_watch(lane);
+    for (int lane = 0; lane < 2; lane++)
+      east_watch(lane);
+    copier_watch();
+    if (bucket_on && bucket_window_reads < 0 && first_copy_read >= 0 && cycle == first_copy_read + RATE_WINDOW)
+      bucket_window_reads = bucket_reads;
+  end
+
+  always @(posedge clk_ring) if (recovery_run) begin
+    ring_edges++;
+    ring_edge_time = $realtime;
+    if (ring_in_valid === 1'b1) begin
+      input_bits++;
+      if (input_bits == 8)
+        header_edge = ring_edges;
+      if (input_bits == FRAME_BITS) begin
+        frame_end_edge = ring_edges;
+        frame_end_time = $realtime;
+      end
+    end else
+      input_bits = 0;
+  end
+
+  // ring clock phase against the core clock, from the last ring edge
+  function automatic real ring_offset();
+    real offset;
+    offset = ring_edge_time - period_ns / 2.0;
+    return offset - period_ns * $floor(offset / period_ns);
+  endfunction
+
+  // One low phase of the ring clock is stretched, so that later ring edges
+  // fall that much later against the core clock. A longer cycle is safe for
+  // both domains.
+  task automatic shift_ring(input real target_ns);
+    real delay;
+    real base;
+    base = ring_ns;
+    @(posedge clk_ring);
+    delay = target_ns - ring_offset();
+    delay = delay - period_ns * $floor(delay / period_ns);
+    ring_ns = base + 2.0 * delay;
+    @(negedge clk_ring);
+    ring_ns = base;
+    @(posedge clk_ring);
+  endtask
+
+  // a read whose header reaches the block at ring edge header_at
+  task automatic status_at(input longint header_at, output logic [31:0] data);
+    while (ring_edges < header_at - 9)
+      @(negedge clk_ring);
+    ring_post(frame(0, 1'b0, STATUS, '0), FRAME_BITS);
+    ring_wait();
+    data = ring_last_out[39:8];
+    if (header_edge != header_at)
+      bench_fault($sformatf("STATUS header reached the block at ring edge %0d, meant for %0d", header_edge, header_at));
+  endtask
+
+  // reload range from the start rule: stripe s starts only once every stripe
+  // below min(s, ceil(2(s + 1) / 3)) is complete
+  function automatic int rule_top(input int lowest);
+    longint top;
+    top = (3 * longint'(lowest)) / 2 - 1;
+    if (top < lowest)
+      top = lowest;
+    return top > STRIPES - 1 ? STRIPES - 1 : int'(top);
+  endfunction
+
+  function automatic int reload_top(input int lowest);
+    return rule_top(lowest) + RELOAD_MARGIN > STRIPES - 1 ? STRIPES - 1 : rule_top(lowest) + RELOAD_MARGIN;
+  endfunction
+
+  // the core reset, with the mesh stop holding from the fall of the pin
+  task automatic crash(input real phase);
+    for (int lane = 0; lane < 2; lane++) begin
+      while (directed_line[lane].size() > 0) begin
+        held_line.push_back(directed_line[lane].pop_front());
+        held_write.push_back(directed_write[lane].pop_front());
+      end
+      queued_line[lane].delete();
+      queued_kind[lane].delete();
+    end
+    keep_through_reset = 1'b0;
+    holding = 1'b1;
+
+    // traffic goes on until the core is in reset, so that requests wait at
+    // the mesh stop across it
+    fork
+      core_reset(phase);
+      begin
+        @(negedge rst_core_n);
+        repeat (4) @(posedge clk_core);
+        traffic_on = '{0, 0};
+      end
+    join
+    step(8);
+    crash_lowest = lowest_incomplete;
+    crash_high = copy_high;
+    $display("core reset at cycle %0d: lowest incomplete stripe %0d, highest stripe read %0d, %0d requests lost inside the block (%0d writes), %0d held",
+             reset_cycle, crash_lowest, crash_high, requests_lost, writes_lost, held_line.size());
+    hold_more();
+    ready_per_mille = '{1000, 1000, 1000, 1000};
+    ready_period = '{0, 0, 0, 0};
+    ready_hold_low = '{0, 0, 0, 0};
+  endtask
+
+  // Requests that reach the mesh stop during the recovery: lines below,
+  // inside and above the stripes that were in flight, written ones first.
+  task automatic hold_more();
+    longint low;
+    longint high;
+    int unsigned picked [3][$];
+    low = longint'(crash_lowest) << STRIPE_BITS;
+    high = longint'((crash_high > crash_lowest ? crash_high : crash_lowest) + 1) << STRIPE_BITS;
+    foreach (lane_written[line]) begin
+      int region;
+      region = line < low ? 0 : (line < high ? 1 : 2);
+      if (picked[region].size() < (region == 0 ? 6 : 4))
+        picked[region].push_back(line);
+    end
+    for (int i = 0; picked[0].size() < 12 && 2 * i + 1 < low; i++)
+      picked[0].push_back(32'(low - 2 * i - 1));
+    for (int i = 0; picked[1].size() < 6; i++)
+      picked[1].push_back(32'(low + 64 * i));
+    for (int i = 0; picked[2].size() < 6 && high + 64 * i < LINES; i++)
+      picked[2].push_back(32'(high + 64 * i));
+    for (int region = 0; region < 3; region++)
+      foreach (picked[region][i]) begin
+        held_line.push_back(picked[region][i]);
+        held_write.push_back(i % 3 == 2);
+      end
+  endtask
+
+  task automatic release_held(input string reason);
+    if (!holding)
+      return;
+    holding = 1'b0;
+    foreach (held_line[i])
+      queue_request(held_line[i] & 1, held_line[i], held_write[i], KIND_HELD);
+    held_released += held_line.size();
+    $display("released %0d held requests at cycle %0d: %s", held_line.size(), cycle, reason);
+    held_line.delete();
+    held_write.delete();
+  endtask
+
+  task automatic reload(input int first, input int last);
+    longint next [2];
+    longint stop;
+    longint earlier;
+    earlier = west_transfers[0] + west_transfers[1];
+    next = '{longint'(first) << STRIPE_BITS, (longint'(first) << STRIPE_BITS) + 1};
+    stop = longint'(last + 1) << STRIPE_BITS;
+    while (next[0] < stop || next[1] < stop) begin
+      for (int lane = 0; lane < 2; lane++)
+        while (next[lane] < stop && directed_line[lane].size() < 4) begin
+          queue_request(lane, 32'(next[lane]), 1'b1, KIND_RELOAD);
+          next[lane] += 2;
+        end
+      step(1);
+    end
+    quiesce(4000);
+    reload_lines += stop - (longint'(first) << STRIPE_BITS);
+    $display("reloaded stripes %0d to %0d, %0d lines in the old map, by cycle %0d", first, last,
+             west_transfers[0] + west_transfers[1] - earlier, cycle);
+  endtask
+
+  // the recovery as the integration notes give it
+  task automatic recover(input real offset_ns);
+    logic [31:0] data;
+    longint resume;
+    int polls;
+    recoveries++;
+
+    // two-way mode for the reload
+    ring_write(CONTROL, 32'd0);
+    wait_ready_open();
+    ring_read(STATUS, data);
+    status_stripe = data[23:8];
+    // in fill mode no stripe has been copied since the start, so k is the
+    // stripe of the RESUME value that the ring kept
+    if (data[1:0] == 2'd1 && fault != "fill_status") begin
+      logic [31:0] back;
+      ring_read(RESUME, back);
+      status_stripe = back[31:STRIPE_BITS];
+      if (back != 32'(resume_written))
+        bench_fault($sformatf("RESUME reads back %h after the reset, %h was written", back, resume_written));
+    end
+    check_status(data);
+    stripes_taken = {stripes_taken, stripes_taken == "" ? "" : "/", $sformatf("%0d", status_stripe)};
+    status_shown = {status_shown, status_shown == "" ? "" : "/", $sformatf("%h", data)};
+    if (fault == "early_release")
+      release_held("STATUS shows migrate mode");
+
+    // reload
+    reload_first = status_stripe;
+    reload_last = fault == "narrow_reload" ? rule_top(status_stripe) - 1 : reload_top(status_stripe);
+    if (crash_high > reload_last)
+      report("range", $sformatf("stripe %0d was read before the reset, above the reload's last stripe %0d", crash_high,
+                                reload_last));
+    $display("STATUS %h after the reset: reload stripes %0d to %0d (start rule alone: %0d), highest stripe read %0d",
+             data, reload_first, reload_last, rule_top(status_stripe), crash_high);
+    reload(reload_first, reload_last);
+
+    // settings, then the start
+    ring_read(PACE, data);
+    pace_back = data[4:0] > PACE_MAX ? PACE_MAX : int'(data[4:0]);
+    if (pace_back != PACE_MAX && fault != "no_pace")
+      ring_write(PACE, pace_back);
+    resume = fault == "bad_resume" ? first_resume : longint'(status_stripe) << STRIPE_BITS;
+    ring_write(RESUME, 32'(resume));
+    resume_written = resume;
+    if (offset_ns >= 0.0)
+      shift_ring(offset_ns);
+    copy_high = -1;
+    first_copy_read = -1;
+
+    // a negative gap reads STATUS before the start instead, to see the check fail
+    if (holding && status_gap < 0)
+      ring_read(STATUS, data);
+    ring_post(frame(0, 1'b1, CONTROL, 32'd3), FRAME_BITS);
+    while (input_bits != FRAME_BITS)
+      @(negedge clk_ring);
+    control_end = frame_end_edge;
+    control_end_time = frame_end_time;
+    bucket_on = 1'b1;
+    bucket_pace = pace_back;
+    bucket_level = BUCKET;
+    bucket_from = cycle;
+    bucket_reads = 0;
+    bucket_window_reads = -1;
+    bucket_overflows = 0;
+
+    if (stop_in_fill && fill_gap >= 0) begin
+      while (ring_edges < control_end + fill_gap)
+        @(negedge clk_ring);
+      return;
+    end
+
+    // migrate mode from a read at the bound, polled on
+    if (holding) begin
+      if (status_gap >= 0) begin
+        status_at(control_end + status_gap, data);
+        $display("STATUS %h with its header %0d ring cycles after the starting CONTROL frame", data,
+                 header_edge - control_end);
+      end
+      bound_mode = data[1:0];
+      if (stop_in_fill) begin
+        if (data[1:0] != 2'd1)
+          bench_fault($sformatf("STATUS %h at the bound, not fill mode, before the reset meant for the fill", data));
+        $display("STATUS %h in the fill, %0d ring cycles after the starting CONTROL frame", data, header_edge - control_end);
+        return;
+      end
+      if (data[1:0] == 2'd2)
+        report("status", $sformatf("STATUS read %0d ring cycles after the starting CONTROL frame shows migrate mode during the fill",
+                                   status_gap));
+      polls = 1;
+      while (data[1:0] != 2'd2 && polls < 80) begin
+        ring_read(STATUS, data);
+        polls++;
+      end
+      if (data[1:0] != 2'd2)
+        fail($sformatf("STATUS shows mode %0d after %0d reads from the start", data[1:0], polls));
+      release_gap = header_edge - control_end;
+      release_held($sformatf("STATUS %h read with its header %0d ring cycles after the starting CONTROL frame", data,
+                             release_gap));
+    end
+    measure_crossing();
+  endtask
+
+  // the starting write's crossing, as the first copier read after the fill
+  task automatic measure_crossing();
+    longint deadline;
+    longint edges;
+    real offset;
+    deadline = cycle + 4000;
+    while (first_copy_read < 0 && cycle < deadline)
+      step(1);
+    if (first_copy_read < 0) begin
+      fail("the copier sent no read after the restart");
+      return;
+    end
+    // core edges after the frame end, up to and with the first read
+    offset = (control_end_time - period_ns / 2.0) - period_ns * $floor((control_end_time - period_ns / 2.0) / period_ns);
+    edges = longint'($floor((first_copy_time - control_end_time + offset) / period_ns + 0.5));
+    if (crossing_low < 0 || edges < crossing_low)
+      crossing_low = edges;
+    if (edges > crossing_high)
+      crossing_high = edges;
+    $display("restart: CONTROL frame ended %.3f ns after a core edge, first copier read %0d core edges later", offset, edges);
+  endtask
+
+  // STATUS after the reset holds the mode before it and a lowest incomplete
+  // stripe that the core had within 12 ring cycles of the reset
+  task automatic check_status(input logic [31:0] data);
+    int low;
+    int high;
+    longint window;
+    window = longint'(real'(status_window) * ring_ns / period_ns);
+    if (fill_crash) begin
+      if (data[1:0] != 2'd1)
+        bench_fault($sformatf("STATUS %h after a core reset in fill mode", data));
+      if (fault != "fill_status" && longint'(status_stripe) != resume_written >> STRIPE_BITS)
+        bench_fault($sformatf("k is %0d, not the stripe of RESUME %h", status_stripe, resume_written));
+      return;
+    end
+    lowest_range(reset_cycle - window, reset_cycle, low, high);
+    if (data[1:0] != 2'd2)
+      report("status", $sformatf("STATUS %h after a core reset in migrate mode", data));
+    if (data[23:8] < low || data[23:8] > high)
+      report("status", $sformatf("STATUS %h after the reset at cycle %0d, while the lowest incomplete stripe was %0d to %0d in the %0d ring cycles before",
+                                 data, reset_cycle, low, high, status_window));
+    if (data[23:8] != crash_lowest)
+      $display("STATUS shows stripe %0d as the lowest incomplete, stripe %0d was at the reset", data[23:8], crash_lowest);
+  endtask
+
+  task automatic keep_traffic(input int cycles, input longint hot);
+    hot_block(0, hot, 16, 2);
+    hot_block(1, hot + 1, 16, 2);
+    use_traffic(200, 200, 300, 150, 150, 500);
+    traffic_per_mille = '{700, 700};
+    traffic_on = '{1, 1};
+    step(cycles);
+    quiesce(4000);
+  endtask
+
+  // every written line, or a spread sample of them in a run that expects a
+  // failure
+  task automatic read_back(input string where, input bit sample_only = 1'b0);
+    int unsigned lines [2][$];
+    int unsigned all [$];
+    int stride;
+    int written_stride;
+    int written;
+    int index [2];
+    longint earlier;
+    quiesce(4000);
+    foreach (shadow_written[line])
+      all.push_back(line);
+    // a run that expects a failure reads the lane-written lines and a spread
+    // sample of the reload, to keep the arbiter model's reports few
+    stride = expect_kind != "" && all.size() > SAMPLE_LINES ? all.size() / SAMPLE_LINES : 1;
+    written_stride = sample_only && lane_written.size() > SAMPLE_LINES ? lane_written.size() / SAMPLE_LINES : 1;
+    written = 0;
+    for (int i = 0; i < all.size(); i++) begin
+      bit take;
+      take = i % stride == 0;
+      if (lane_written.exists(all[i])) begin
+        take = take || written % written_stride == 0;
+        written++;
+      end
+      if (take)
+        lines[all[i] & 1].push_back(all[i]);
+    end
+    earlier = readback_checked;
+    index = '{0, 0};
+    while (index[0] < lines[0].size() || index[1] < lines[1].size()) begin
+      for (int lane = 0; lane < 2; lane++)
+        while (index[lane] < lines[lane].size() && directed_line[lane].size() < 4) begin
+          queue_request(lane, lines[lane][index[lane]], 1'b0, KIND_READBACK);
+          index[lane]++;
+        end
+      step(1);
+    end
+    quiesce(4000);
+    $display("read back %0d of %0d written lines in %s mode, %0d without their last written value", readback_checked - earlier,
+             all.size(), where, readback_lost);
+    if (readback_checked - earlier != lines[0].size() + lines[1].size())
+      bench_fault($sformatf("%0d of %0d read-back requests were checked", readback_checked - earlier,
+                            lines[0].size() + lines[1].size()));
+  endtask
+
+  task automatic complete_migration(input int limit);
+    logic [31:0] data;
+    wait_complete(STRIPES - 1, limit);
+    step(300);
+    ring_read(STATUS, data);
+    if (data != {8'h0, 16'(STRIPES), 8'h03})
+      fail($sformatf("STATUS %h after the resumed migration completed", data));
+    $display("resumed migration complete at cycle %0d, STATUS %h", migration_end_at, data);
+  endtask
+
+  // pace against the one read back
+  task automatic pace_figure();
+    real rate;
+    if (bucket_window_reads < 0)
+      return;
+    // the full bucket gives two reads at once
+    rate = 64.0 * real'(bucket_window_reads - 2) / real'(RATE_WINDOW);
+    $display("copier read rate over the %0d cycles from the restart's first read: %.2f bytes a cycle, PACE reads back %0d",
+             RATE_WINDOW, rate, pace_back);
+    if (rate > real'(pace_back) + 0.5)
+      report("pace", $sformatf("the copier reads at %.2f bytes a cycle, the rate of PACE %0d, while PACE reads back %0d, and %0d reads overran its bucket",
+                               rate, int'(rate + 0.5), pace_back, bucket_overflows));
+    figure("copy_bytes_per_cycle", $sformatf("%.2f", rate));
+  endtask
+
+  // start states
+  task automatic first_start(input longint resume);
+    first_resume = resume;
+    layout_line = resume;
+    shadow_base = resume;
+    power_up();
+    traffic_on = '{1, 1};
+    start_migration(resume, RUN_PACE);
+  endtask
+
+  // eight streams (stripes 16 to 23), windows held open, writes parked on
+  // both lanes and landing as write data returns
+  task automatic run_recovery_streams();
+    longint resume;
+    longint deadline;
+    longint released;
+    watchdog_cycles = 2200000;
+    resume = (longint'(16) << STRIPE_BITS) + STRIPE_LINES - 1 - 150;
+    ready_per_mille = '{1000, 1000, 900, 900};
+    read_latency_min = 10;
+    read_latency_max = 40;
+    read_interleave = 1'b1;
+    hot_block(0, resume + 100, 16, 2);
+    hot_block(1, resume + 101, 16, 2);
+    use_traffic(200, 200, 300, 150, 150, 500);
+    first_start(resume);
+    wait_live(STREAMS, 4000);
+
+    ready_hold_low[PORT_WD] = 1'b1;
+    use_traffic(100, 0, 700, 100, 100, 700);
+    deadline = cycle + 3000;
+    while ((parked_in(0) < 6 || parked_in(1) < 6) && cycle < deadline)
+      step(1);
+    released = releases;
+    ready_hold_low[PORT_WD] = 1'b0;
+    deadline = cycle + 400;
+    while ((releases < released + 4 || parked_in(0) == 0 || parked_in(1) == 0) && cycle < deadline)
+      step(1);
+    $display("at the reset: %0d stripes live, lowest incomplete %0d, lanes hold %0d and %0d requests, %0d and %0d parked, %0d releases since write data returned",
+             live_stripes, lowest_incomplete, lines_inside(0), lines_inside(1), parked_in(0), parked_in(1),
+             releases - released);
+    if (live_stripes != STREAMS || parked_in(0) == 0 || parked_in(1) == 0 || releases == released)
+      bench_fault("the start state lacks eight live streams or parked writes landing on both lanes");
+    figure("parked_at_reset", $sformatf("%0d/%0d", parked_in(0), parked_in(1)));
+    crash(0.3);
+
+    recover(-1.0);
+    keep_traffic(3000, (longint'(reload_first) << STRIPE_BITS) + 'h100);
+    read_back("migrate");
+  endtask
+
+  // the last line of stripe 32766 with its write command taken and its data
+  // held, or with its last beat just transferred, and stripe 32767 in flight
+  task automatic run_recovery_stripe_end(input bit done);
+    longint resume;
+    longint deadline;
+    int unsigned last;
+    string state;
+    watchdog_cycles = 2400000;
+    resume = (longint'(STRIPES - 2) << STRIPE_BITS) + STRIPE_LINES - 200;
+    last = 32'((longint'(STRIPES - 1) << STRIPE_BITS) - 1);
+    read_latency_min = 8;
+    read_latency_max = 24;
+    hot_block(0, resume + 40, 16, 2);
+    hot_block(1, resume + 41, 16, 2);
+    use_traffic(200, 200, 300, 150, 150, 500);
+    traffic_per_mille = '{600, 600};
+    first_start(resume);
+    deadline = cycle + 8000;
+    while (read_cycle(last) < 0 && cycle < deadline)
+      step(1);
+    if (!done)
+      ready_hold_low[PORT_WD] = 1'b1;
+    while (!(done ? pass_cycle(last) >= 0 : pending_line.size() > 0 && pending_line[pending_line.size() - 1] == last)
+           && cycle < deadline)
+      step(1);
+    state = "with its write command taken and no data";
+    if (done)
+      state = "copied this cycle";
+    if (cycle >= deadline)
+      bench_fault($sformatf("the copier did not reach the last line of stripe %0d in 8000 cycles", STRIPES - 2));
+    $display("at the reset: last line of stripe %0d %s, lowest incomplete %0d, stripe %0d live", STRIPES - 2, state,
+             lowest_incomplete, STRIPES - 1);
+    crash(0.5);
+
+    recover(-1.0);
+    keep_traffic(3000, (longint'(reload_first) << STRIPE_BITS) + 'h100);
+    traffic_on = '{1, 1};
+    traffic_per_mille = '{200, 200};
+    complete_migration(1600000);
+    quiesce(4000);
+    read_back("three-way");
+  endtask
+
+  // lane 0 with a full hold queue and its command ready low, then the
+  // resumed migration to its end
+  task automatic run_recovery_queue_full();
+    longint resume;
+    longint deadline;
+    int low_run;
+    int stripe;
+    watchdog_cycles = 1400000;
+    resume = LINES - 3000;
+    stripe = STRIPES - 1;
+    read_latency_min = 8;
+    read_latency_max = 30;
+    hot_block(0, resume + 600, 16, 2);
+    hot_block(1, resume + 601, 16, 2);
+    use_traffic(200, 200, 300, 150, 150, 500);
+    traffic_per_mille = '{600, 600};
+    first_start(resume);
+    step(1200);
+
+    ready_hold_low[PORT_WD] = 1'b1;
+    step(300);
+    traffic_on[0] = 1'b0;
+    use_traffic(1000, 0, 0, 0, 0, 500);
+    ready_hold_low[PORT_L0] = 1'b1;
+    for (int i = 0; i < 40; i++) begin
+      int offset;
+      int window;
+      window = (stripe_info[stripe].next_read - stripe_info[stripe].next_done) / 2;
+      offset = stripe_info[stripe].next_done + 2 * (i % (window > 0 ? window : 1));
+      send(0, 32'((longint'(stripe) << STRIPE_BITS) + (offset & ~1)), 1'b1);
+    end
+    deadline = cycle + 2000;
+    low_run = 0;
+    while (low_run < 50 && cycle < deadline) begin
+      step(1);
+      low_run = mesh_ready[0] === 1'b1 ? 0 : low_run + 1;
+    end
+    $display("at the reset: lane 0 holds %0d requests, %0d parked, request ready low for %0d cycles, command ready low",
+             lines_inside(0), parked_in(0), low_run);
+    if (low_run < 50 || parked_in(0) < 16)
+      bench_fault("lane 0's hold queue did not fill");
+    figure("parked_at_reset", $sformatf("%0d", parked_in(0)));
+    crash(0.7);
+
+    recover(-1.0);
+    keep_traffic(3000, (longint'(reload_first) << STRIPE_BITS) + 'h1000);
+    traffic_on = '{1, 1};
+    traffic_per_mille = '{200, 200};
+    complete_migration(900000);
+    quiesce(4000);
+    read_back("three-way");
+  endtask
+
+  // the starting CONTROL write at offsets across one core cycle, each after
+  // a reset in migrate mode, with the STATUS read at the bound
+  task automatic run_recovery_crossing(input int first, input int count);
+    real offsets [$];
+    longint resume;
+    watchdog_cycles = 1600000;
+    offsets.push_back(0.0);
+    offsets.push_back(period_ns - 0.001);
+    for (int i = 0; i < 8; i++)
+      offsets.push_back(period_ns * (real'(i) + 0.5) / 8.0);
+    resume = LINES - 6000;
+    read_latency_min = 8;
+    read_latency_max = 30;
+    hot_block(0, resume + 800, 16, 2);
+    hot_block(1, resume + 801, 16, 2);
+    use_traffic(200, 200, 300, 150, 150, 500);
+    traffic_per_mille = '{600, 600};
+    first_start(resume);
+    step(1500);
+    for (int point = first; point < first + count && point < offsets.size(); point++) begin
+      crossing_points++;
+      crash(0.2 + 0.07 * point);
+      recover(offsets[point]);
+      keep_traffic(1500, LINES - STRIPE_LINES + 'h200 + 'h40 * point);
+      traffic_on = '{1, 1};
+      step(300);
+    end
+    traffic_on = '{0, 0};
+    read_back("migrate");
+  endtask
+
+  // Stripes 4 and 5 in flight, the start rule's bound for stripe 4, since
+  // stripe 6 waits for stripe 4.
+  task automatic run_recovery_narrow();
+    longint resume;
+    longint deadline;
+    int unsigned line;
+    watchdog_cycles = 900000;
+    resume = (longint'(4) << STRIPE_BITS) + STRIPE_LINES - 400;
+    read_latency_min = 8;
+    read_latency_max = 30;
+    hot_block(0, resume + 100, 16, 2);
+    hot_block(1, resume + 101, 16, 2);
+    use_traffic(200, 200, 300, 150, 150, 500);
+    traffic_per_mille = '{600, 600};
+    first_start(resume);
+    deadline = cycle + 6000;
+    while (!(stripe_info.exists(5) && stripe_info[5].next_done > 80) && cycle < deadline)
+      step(1);
+
+    // lines of stripe 5 written after their copy
+    for (int i = 0; i < 16; i++) begin
+      line = 32'((longint'(5) << STRIPE_BITS) + 2 * i);
+      if (inside_lane(1, line) == 0)
+        send(0, line, 1'b1);
+    end
+    step(60);
+    $display("at the reset: stripes 4 and 5 live, stripe 5 copied to offset %h, lowest incomplete %0d",
+             stripe_info.exists(5) ? stripe_info[5].next_done : 0, lowest_incomplete);
+    if (!stripe_info.exists(5) || stripe_complete(4))
+      bench_fault("stripe 5 did not start while stripe 4 was incomplete");
+    crash(0.6);
+
+    recover(-1.0);
+    keep_traffic(3000, (longint'(5) << STRIPE_BITS) + 'h40);
+    read_back("migrate");
+  endtask
+
+  // a recovery stopped in its fill by a core reset, with the requests still
+  // held at the mesh stop
+  task automatic fill_reset(input int gap);
+    stop_in_fill = 1'b1;
+    fill_gap = gap;
+    recover(-1.0);
+    stop_in_fill = 1'b0;
+    $display("reset in the fill %0d ring cycles after the starting CONTROL frame, %0d held requests", ring_edges - control_end,
+             held_line.size());
+    if (first_copy_read >= 0 || !holding)
+      bench_fault("the reset came after the fill");
+    fill_crash = 1'b1;
+    fill_resets++;
+    crash(0.6);
+  endtask
+
+  // Resets in the fills of resumed migrations, early while STATUS shows
+  // stripe 0 and after the read at the bound, each recovered with k from
+  // RESUME.
+  task automatic run_recovery_fill();
+    longint resume;
+    watchdog_cycles = 1400000;
+    resume = LINES - 3000;
+    read_latency_min = 8;
+    read_latency_max = 30;
+    hot_block(0, resume + 600, 16, 2);
+    hot_block(1, resume + 601, 16, 2);
+    use_traffic(200, 200, 300, 150, 150, 500);
+    traffic_per_mille = '{600, 600};
+    first_start(resume);
+    step(1500);
+    crash(0.3);
+
+    fill_reset(FILL_EARLY);
+    if (fault != "fill_status")
+      fill_reset(-1);
+    recover(-1.0);
+    fill_crash = 1'b0;
+    keep_traffic(3000, (longint'(reload_first) << STRIPE_BITS) + 'h1000);
+    if (fault == "fill_status") begin
+      // most lane-written lines lie in the new map below the restart, so a
+      // sample of them keeps the arbiter model's reports few
+      read_back("migrate", 1'b1);
+      return;
+    end
+    traffic_on = '{1, 1};
+    traffic_per_mille = '{200, 200};
+    complete_migration(900000);
+    quiesce(4000);
+    read_back("three-way");
+  endtask
+
+  // negative runs start at the top of memory
+  task automatic run_recovery_fault();
+    longint resume;
+    watchdog_cycles = 800000;
+    resume = LINES - 6000;
+    read_latency_min = 8;
+    read_latency_max = 30;
+    hot_block(0, resume + 800, 16, 2);
+    hot_block(1, resume + 801, 16, 2);
+    use_traffic(200, 200, 300, 150, 150, 500);
+    traffic_per_mille = '{600, 600};
+    first_start(resume);
+    step(2000);
+    crash(0.4);
+    recover(-1.0);
+    keep_traffic(3000, LINES - STRIPE_LINES + 'h200);
+    read_back("migrate");
+  endtask
+
+  task automatic recovery_summary();
+    $display("recovery: %0d restarts, %0d lines reloaded, %0d held requests released, %0d lines read back, %0d misroutes, %0d lost lines, %0d writes lost inside the block at resets",
+             recoveries, reload_lines, held_released, readback_checked, misroutes, lost_lines, writes_lost);
+    pace_figure();
+    figure("k", $sformatf("%0d", status_stripe));
+    if (fill_resets > 0) begin
+      figure("k_each", stripes_taken);
+      figure("status_each", status_shown);
+    end
+    figure("lowest_at_reset", $sformatf("%0d", crash_lowest));
+    figure("highest_read", $sformatf("%0d", crash_high));
+    figure("reload", $sformatf("%0d-%0d", reload_first, reload_last));
+    figure("reload_lines", $sformatf("%0d", reload_lines));
+    if (bound_mode >= 0) begin
+      figure("status_read", $sformatf("%0d", status_gap));
+      figure("status_mode", $sformatf("%0d", bound_mode));
+    end
+    if (release_gap >= 0)
+      figure("release_gap", $sformatf("%0d", release_gap));
+    if (crossing_points > 0)
+      figure("offsets_swept", $sformatf("%0d", crossing_points));
+    if (crossing_low >= 0)
+      figure("first_read_edges", crossing_low == crossing_high ? $sformatf("%0d", crossing_low)
+                                                             : $sformatf("%0d-%0d", crossing_low, crossing_high));
+    figure("read_back", $sformatf("%0d", readback_checked));
+    figure("writes_lost", $sformatf("%0d", writes_lost));
+    foreach (figures[i])
+      $display("FIGURE %s", figures[i]);
+    if (expect_kind == "")
+      return;
+    $display("expected %s: %0d detections, %0d other reports, %0d errors from the other checks", expect_kind, detections,
+             side_reports, errors - bench_faults);
+    if (detections == 0) begin
+      errors = bench_faults;
+      fail($sformatf("no %s was detected", expect_kind));
+    end else
+      errors = bench_faults;
+  endtask
+
+  task automatic run_recovery(input string name, output bit known);
+    void'($value$plusargs("fault=%s", fault));
+    void'($value$plusargs("expect=%s", expect_kind));
+    void'($value$plusargs("status_gap=%d", status_gap));
+    void'($value$plusargs("status_window=%d", status_window));
+    known = 1'b1;
+    recovery_run = 1'b1;
+    case (name)
+      "recovery_streams": run_recovery_streams();
+      "recovery_last_write": run_recovery_stripe_end(1'b0);
+      "recovery_last_done": run_recovery_stripe_end(1'b1);
+      "recovery_queue_full": run_recovery_queue_full();
+      "recovery_crossing_a": run_recovery_crossing(0, 5);
+      "recovery_crossing_b": run_recovery_crossing(5, 5);
+      "recovery_fault": run_recovery_fault();
+      "recovery_narrow": run_recovery_narrow();
+      "recovery_fill": run_recovery_fill();
+      default: begin
+        known = 1'b0;
+        recovery_run = 1'b0;
+      end
+    endcase
+    if (known)
+      recovery_summary();
+  endtask
diff --git a/tb/run_recovery.sh b/tb/run_recovery.sh
new file mode 100755
--- a/tb/run_recovery.sh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/run_recovery.sh	2026-12-25 00:14:09.405843622 +0000
@@ -0,0 +1,96 @@
+#!/bin/sh
+# build the testbench and run the recovery cases after a core reset in a migration, JOBS at a time
+# usage: BUILD=DIR PERIOD_NS=P JOBS=N tb/run_recovery.sh [CASE ...]
+set -u
+root=$(cd "$(dirname "$0")/.." && pwd)
+build=${BUILD:-$root/build/recovery}
+period=${PERIOD_NS:-1.25}
+jobs=${JOBS:-4}
+# wall-clock limit of one case, beside the bench's own watchdog
+limit=${CASE_SECONDS:-900}
+all="streams last_write last_done queue_full crossing_a crossing_b early_release stale_pace bad_resume narrow_reload fill_reset fill_status"
+
+arguments() {
+  case $1 in
+    streams) echo "+test=recovery_streams" ;;
+    last_write) echo "+test=recovery_last_write" ;;
+    last_done) echo "+test=recovery_last_done" ;;
+    queue_full) echo "+test=recovery_queue_full" ;;
+    crossing_a) echo "+test=recovery_crossing_a" ;;
+    crossing_b) echo "+test=recovery_crossing_b" ;;
+    early_release) echo "+test=recovery_fault +fault=early_release +expect=misroute" ;;
+    stale_pace) echo "+test=recovery_fault +fault=no_pace +expect=pace" ;;
+    bad_resume) echo "+test=recovery_fault +fault=bad_resume +expect=lost" ;;
+    narrow_reload) echo "+test=recovery_narrow +fault=narrow_reload +expect=lost" ;;
+    fill_reset) echo "+test=recovery_fill" ;;
+    fill_status) echo "+test=recovery_fill +fault=fill_status +expect=lost" ;;
+    *) return 1 ;;
+  esac
+}
+
+verdict() {
+  log=$1
+  grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log" && [ "$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)" = "BENCH PASS" ]
+}
+
+# one case, run by the parallel step below
+if [ "${1:-}" = "--one" ]; then
+  name=$2
+  log=$build/$name.${period}ns.log
+  start=$(date +%s.%N)
+  timeout "$limit" "$build/verilator/Vcre_tb" $(arguments "$name") "+period_ns=$period" > "$log" 2>&1
+  echo $? > "$log.code"
+  echo "$(date +%s.%N) - $start" | bc > "$log.seconds"
+  exit 0
+fi
+
+cases=${*:-$all}
+for name in $cases; do
+  if ! arguments "$name" > /dev/null; then
+    echo "FAIL $name: no such case (cases: $all)"
+    exit 1
+  fi
+done
+mkdir -p "$build"
+cd "$root"
+
+# the file list and options of tb/run.sh; the build is kept while its inputs are unchanged
+cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
+python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))" > "$build/files.f"
+printf '%s\n' tb/models/fakeram_256x64.v "$cells" tb/cre_tb.sv >> "$build/files.f"
+set -- verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
+  -Wno-TIMESCALEMOD -Wno-ZERODLY -Itb --top-module cre_tb -Mdir "$build/verilator" -f "$build/files.f"
+stamp=$( (echo "$*"; cat $(cat "$build/files.f") tb/cre_tb_*.sv) | sha256sum | cut -d' ' -f1)
+if [ -x "$build/verilator/Vcre_tb" ] && [ "$(cat "$build/stamp" 2>/dev/null)" = "$stamp" ]; then
+  echo "bench unchanged since its last build in $build"
+else
+  echo "building in Verilator"
+  rm -f "$build/stamp"
+  if ! "$@" > "$build/verilator.log" 2>&1; then
+    echo "FAIL build, see $build/verilator.log"
+    exit 1
+  fi
+  echo "$stamp" > "$build/stamp"
+fi
+
+start=$(date +%s.%N)
+for name in $cases; do
+  rm -f "$build/$name.${period}ns.log" "$build/$name.${period}ns.log.code" "$build/$name.${period}ns.log.seconds"
+done
+printf '%s\n' $cases | BUILD=$build PERIOD_NS=$period xargs -P "$jobs" -I{} sh "$0" --one {}
+
+status=0
+for name in $cases; do
+  log=$build/$name.${period}ns.log
+  code=$(cat "$log.code" 2>/dev/null || echo none)
+  seconds=$(cat "$log.seconds" 2>/dev/null || echo 0)
+  figures=$(grep '^FIGURE' "$log" 2>/dev/null | sed 's/^FIGURE //' | tr '\n' ' ')
+  if [ "$code" = 0 ] && verdict "$log"; then
+    printf 'pass %-14s %7.2f s  %s\n' "$name" "$seconds" "$figures"
+  else
+    printf 'FAIL %-14s %7.2f s  see %s\n' "$name" "$seconds" "$log"
+    status=1
+  fi
+done
+printf 'cases at %s ns took %.0f s of wall time, %s at a time\n' "$period" "$(echo "$(date +%s.%N) - $start" | bc)" "$jobs"
+exit $status
