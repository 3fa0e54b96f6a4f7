diff -ruN a/tb/cre_tb_parking.sv b/tb/cre_tb_parking.sv
--- a/tb/cre_tb_parking.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/cre_tb_parking.sv	2026-12-25 18:08:36.701098547 +0000
@@ -0,0 +1,459 @@
+  // lanes around the end of a copy
+  localparam int HOLD_DEPTH = 22;
+  localparam int DRAIN_SLACK = 40;
+  localparam int SETTLE_AFTER_COPY = 200;
+  localparam int START_REACH = 64;
+  localparam int SHOWN = 8;
+
+  // Lines from 0x5600_0000 up to the boundary have their old and new
+  // locations apart from those of every other line the traffic uses, and an
+  // unwritten one reads its own initial value under either map once the
+  // model's new-map boundary is 0x8000_0000. The CONTROL write that returns
+  // to two-way mode relies on this.
+  localparam longint SPLIT_LINE = 64'h8000_0000;
+  localparam longint FAR_FIRST = 64'h5600_0000;
+
+  localparam int ROUTE_NEW = 0;
+  localparam int ROUTE_OLD = 1;
+  localparam int ROUTE_EITHER = 2;
+
+  typedef struct {
+    logic [35:0] tag;
+    int lane;
+    int unsigned line;
+    bit write;
+    longint west;
+    longint present;
+    logic [32:0] route;
+  } passage_t;
+
+  passage_t lane_passing [logic [35:0]];
+  passage_t lane_passed [$];
+  longint follow_from = -1;
+  longint follow_until = -1;
+  longint ready_low_at [2][$];
+  longint offer_gap_at [2][$];
+  bit lows_recorded = 1'b0;
+  bit mirror_on = 1'b0;
+  longint switch_at = -1;
+  longint switch_reach = 0;
+  int late_seen = 0;
+  int route_errors = 0;
+  int low_errors = 0;
+
+  // one core cycle seen at the negative edge before it
+  task automatic passage_watch();
+    forever begin
+      @(negedge clk_core);
+      if (finished)
+        return;
+      if (lows_recorded)
+        for (int lane = 0; lane < 2; lane++)
+          if (mesh_ready[lane] !== 1'b1)
+            ready_low_at[lane].push_back(cycle);
+
+      // west
+      if (follow_from >= 0 && cycle >= follow_from && cycle <= follow_until) begin
+        for (int lane = 0; lane < 2; lane++)
+          if (mesh_valid[lane] && mesh_ready[lane] === 1'b1) begin
+            passage_t passage;
+            passage.tag = mesh_hdr[lane][71:36];
+            passage.lane = lane;
+            passage.line = mesh_hdr[lane][31:0];
+            passage.write = mesh_hdr[lane][32];
+            passage.west = cycle;
+            passage.present = -1;
+            passage.route = '0;
+            lane_passing[passage.tag] = passage;
+          end else if (!mesh_valid[lane])
+            offer_gap_at[lane].push_back(cycle);
+      end
+
+      // east
+      for (int lane = 0; lane < 2; lane++)
+        if (east_valid[lane] === 1'b1 && lane_passing.exists(east_hdr[lane][72:37])) begin
+          passage_t passage;
+          passage = lane_passing[east_hdr[lane][72:37]];
+          lane_passing.delete(passage.tag);
+          passage.present = cycle;
+          passage.route = east_hdr[lane][32:0];
+          lane_passed.push_back(passage);
+          if (passage.present != passage.west + LATENCY) begin
+            late_seen++;
+            if (late_seen <= SHOWN)
+              fail($sformatf("lane %0d %s of line %h transferred in cycle %0d was on the east pins in cycle %0d, %0d cycles later; none may park here",
+                             lane, request_kind(passage.write), passage.line, passage.west, passage.present,
+                             passage.present - passage.west));
+          end
+        end
+      if (mirror_on)
+        mirror_lines();
+    end
+  endtask
+
+  // Memory holds each line the traffic uses at both of its locations while
+  // the lanes may take either map.
+  task automatic mirror_lines();
+    foreach (line_token[line]) begin
+      memory[location(old_channel(line), old_address(line))] = line_token[line];
+      memory[location(new_channel(line), new_address(line))] = line_token[line];
+    end
+    for (int lane = 0; lane < 2; lane++)
+      for (int i = 0; i < hot_lines[lane].size(); i++) begin
+        int unsigned line;
+        line = hot_lines[lane][i];
+        memory[location(old_channel(line), old_address(line))] = line_value(line);
+        memory[location(new_channel(line), new_address(line))] = line_value(line);
+      end
+  endtask
+
+  // string literals of a ternary are padded to one width
+  function automatic string request_kind(input bit write);
+    if (write)
+      return "write";
+    return "read";
+  endfunction
+
+  function automatic int route_expected(input longint west);
+    if (switch_at < 0 || west < switch_at - LATENCY)
+      return ROUTE_NEW;
+    if (west < switch_at + switch_reach)
+      return ROUTE_EITHER;
+    return ROUTE_OLD;
+  endfunction
+
+  function automatic string route_name(input int route);
+    case (route)
+      ROUTE_NEW: return "new";
+      ROUTE_OLD: return "old";
+      default: return "either";
+    endcase
+  endfunction
+
+  // routes, and requests still inside the lanes
+  task automatic check_passages(input string label);
+    longint last_new;
+    longint first_old;
+    last_new = -1;
+    first_old = -1;
+    foreach (lane_passed[i]) begin
+      passage_t passage;
+      logic [32:0] old_route;
+      logic [32:0] new_route;
+      int expected;
+      bit good;
+      passage = lane_passed[i];
+      old_route = {old_channel(passage.line), old_address(passage.line)};
+      new_route = {new_channel(passage.line), new_address(passage.line)};
+      expected = route_expected(passage.west);
+      if (passage.route == new_route && passage.route != old_route && passage.west > last_new)
+        last_new = passage.west;
+      if (passage.route == old_route && passage.route != new_route && (first_old < 0 || passage.west < first_old))
+        first_old = passage.west;
+      good = expected == ROUTE_NEW ? passage.route == new_route
+             : (expected == ROUTE_OLD ? passage.route == old_route
+                : (passage.route == new_route || passage.route == old_route));
+      if (!good) begin
+        route_errors++;
+        if (route_errors <= SHOWN)
+          fail($sformatf("%s: lane %0d %s of line %h transferred in cycle %0d went to channel %0d address %h, expected the %s map",
+                         label, passage.lane, request_kind(passage.write), passage.line, passage.west,
+                         passage.route[32:31], passage.route[30:0], route_name(expected)));
+      end
+    end
+    foreach (lane_passing[tag])
+      if (lane_passing[tag].west + LATENCY < cycle) begin
+        late_seen++;
+        if (late_seen <= SHOWN)
+          fail($sformatf("%s: lane %0d %s of line %h transferred in cycle %0d is still inside the lane in cycle %0d",
+                         label, lane_passing[tag].lane, request_kind(lane_passing[tag].write),
+                         lane_passing[tag].line, lane_passing[tag].west, cycle));
+      end
+    if (late_seen > SHOWN)
+      fail($sformatf("%s: %0d requests in all left the 6-cycle bound", label, late_seen));
+    if (route_errors > SHOWN)
+      fail($sformatf("%s: %0d requests in all took the wrong map", label, route_errors));
+    $display("%s: %0d requests followed from west to east, %0d late, %0d on the wrong map", label,
+             lane_passed.size(), late_seen, route_errors);
+    if (switch_at >= 0)
+      $display("%s: last new-map request transferred in cycle %0d, first old-map one in cycle %0d", label, last_new,
+               first_old);
+  endtask
+
+  function automatic longint taken_between(input longint first, input longint last);
+    longint count;
+    count = 0;
+    foreach (lane_passed[i])
+      if (lane_passed[i].west >= first && lane_passed[i].west <= last)
+        count++;
+    foreach (lane_passing[tag])
+      if (lane_passing[tag].west >= first && lane_passing[tag].west <= last)
+        count++;
+    return count;
+  endfunction
+
+  // A start's row write takes at most one low cycle in each lane, no later
+  // than the start's first read. Such a cycle stands alone, so a low cycle
+  // next to another one is never put down to a start.
+  bit start_used [int];
+
+  function automatic bit start_explains(input longint low, input int first_stripe);
+    foreach (stripe_info[stripe])
+      if (stripe != first_stripe && !start_used.exists(stripe) && stripe_info[stripe].started >= low
+          && stripe_info[stripe].started <= low + START_REACH) begin
+        start_used[stripe] = 1'b1;
+        return 1'b1;
+      end
+    return 1'b0;
+  endfunction
+
+  function automatic bit low_alone(input int lane, input int index);
+    if (index > 0 && ready_low_at[lane][index - 1] == ready_low_at[lane][index] - 1)
+      return 1'b0;
+    if (index + 1 < ready_low_at[lane].size() && ready_low_at[lane][index + 1] == ready_low_at[lane][index] + 1)
+      return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // request ready from the copy's last transfer on
+  task automatic check_ready(input string label, input longint completed, input longint last, input int first_stripe,
+                             input bit starts_allowed);
+    longint bound;
+    longint back;
+    bound = completed + 2 * HOLD_DEPTH + DRAIN_SLACK;
+    back = 0;
+    for (int lane = 0; lane < 2; lane++) begin
+      longint rose;
+      int explained;
+      int unexplained;
+      rose = -1;
+      explained = 0;
+      unexplained = 0;
+      start_used.delete();
+      for (int i = 0; i < ready_low_at[lane].size(); i++) begin
+        longint low;
+        low = ready_low_at[lane][i];
+        if (low < completed || low > last)
+          continue;
+        if (starts_allowed && low_alone(lane, i) && start_explains(low, first_stripe)) begin
+          explained++;
+          continue;
+        end
+        rose = low + 1;
+        if (low <= bound)
+          continue;
+        unexplained++;
+        low_errors++;
+        if (low_errors <= SHOWN)
+          fail($sformatf("%s: lane %0d request ready low in cycle %0d, %0d cycles after the copy's last transfer in cycle %0d (bound %0d)",
+                         label, lane, low, low - completed, completed, bound - completed));
+      end
+      if (rose < 0)
+        $display("%s: lane %0d request ready high from cycle %0d on", label, lane, completed);
+      else
+        $display("%s: lane %0d request ready last rose in cycle %0d, %0d cycles after the copy's last transfer",
+                 label, lane, rose, rose - completed);
+      $display("%s: lane %0d request ready low in %0d cycles after cycle %0d, and in %0d cycles for the row writes of starts",
+               label, lane, unexplained, bound, explained);
+      if (rose - completed > back)
+        back = rose - completed;
+      for (int i = 0; i < offer_gap_at[lane].size(); i++)
+        if (offer_gap_at[lane][i] <= last) begin
+          fail($sformatf("%s: lane %0d offered no request in cycle %0d", label, lane, offer_gap_at[lane][i]));
+          break;
+        end
+    end
+    if (low_errors > SHOWN)
+      fail($sformatf("%s: %0d low cycles of request ready in all", label, low_errors));
+    $display("FIGURE ready_back_cycles %0d", back);
+  endtask
+
+  // requests taken by both lanes in a window
+  task automatic lane_rate(input string label, input longint first, input longint last, input bit starts_allowed,
+                           output real rate);
+    longint taken;
+    taken = taken_between(first, last);
+    rate = real'(taken) / real'(last - first + 1);
+    $display("%s: %0d requests from cycle %0d to %0d, %.3f a cycle", label, taken, first, last, rate);
+    if (taken != 2 * (last - first + 1) && !starts_allowed)
+      fail($sformatf("%s: the lanes took %.3f requests a cycle from cycle %0d to %0d, expected 2", label, rate, first,
+                     last));
+  endtask
+
+  function automatic int held_in_lane(input int lane);
+    int count;
+    count = 0;
+    foreach (requests[tag])
+      if (requests[tag].lane == lane && requests[tag].west + LATENCY < cycle)
+        count++;
+    return count;
+  endfunction
+
+  task automatic copy_done(input int stripe, output longint completed);
+    wait_complete(stripe, 8000);
+    completed = stripe_info[stripe].completed;
+    $display("stripe %0d copied in cycle %0d with %0d and %0d requests parked in lanes 0 and 1", stripe, completed,
+             held_in_lane(0), held_in_lane(1));
+  endtask
+
+  // the case needs writes parked in the copy window and requests behind them
+  task automatic expect_parked();
+    $display("parked: %0d in a copy window, %0d behind a request to the same line", latency_parked, latency_follower);
+    if (latency_parked == 0 || latency_follower == 0)
+      fail("no write parked in the copy window, or no request parked behind one");
+  endtask
+
+  task automatic wait_until(input longint at);
+    while (cycle < at)
+      step(1);
+  endtask
+
+  task automatic start_watch();
+    fork
+      passage_watch();
+    join_none
+    lows_recorded = 1'b1;
+  endtask
+
+  // every request to the last four lines from the start, writes parked in
+  // the copy window and later requests behind them
+  task automatic end_with_parked(output longint completed);
+    longint resume;
+    watchdog_cycles = 30000;
+    resume = LINES - 4;
+    layout_line = resume;
+    read_latency_min = 4;
+    read_latency_max = 40;
+    read_interleave = 1'b1;
+    hot_block(0, resume, 2, 2);
+    hot_block(1, resume + 1, 2, 2);
+    far_low = FAR_FIRST;
+    far_high = SPLIT_LINE;
+    use_traffic(100, 900, 0, 0, 0, 500);
+    power_up();
+    start_watch();
+    traffic_on = '{1, 1};
+    start_migration(resume, PACE_MAX);
+    copy_done(STRIPES - 1, completed);
+  endtask
+
+  task automatic run_parked_three();
+    longint completed;
+    longint first;
+    real rate;
+    end_with_parked(completed);
+    first = completed + SETTLE_AFTER_COPY;
+    follow_from = first;
+    follow_until = first + 3200;
+    wait_until(first);
+    ring_expect(STATUS, {8'h0, 16'(STRIPES), 8'h03});
+    wait_until(follow_until + LATENCY + 2);
+    check_passages("three-way");
+    check_ready("three-way", completed, follow_until, -1, 1'b0);
+    lane_rate("three-way", first, follow_until, 1'b0, rate);
+    $display("FIGURE parked_requests_per_cycle %.3f", rate);
+    quiesce(3000);
+    expect_parked();
+  endtask
+
+  task automatic run_parked_two();
+    longint completed;
+    longint first;
+    longint ended;
+    longint deadline;
+    int delay;
+    real rate;
+    end_with_parked(completed);
+    first = completed + SETTLE_AFTER_COPY;
+    follow_from = first;
+    follow_until = LINES;
+
+    // the migration ends with the stream's free and the last parked request
+    deadline = completed + 1000;
+    ended = -1;
+    while (ended < 0 && cycle < deadline) begin
+      bit parked;
+      step(1);
+      parked = 1'b0;
+      foreach (requests[tag])
+        if (requests[tag].west + LATENCY < cycle)
+          parked = 1'b1;
+      if (cycle >= completed + FREE_LATEST && !parked)
+        ended = cycle;
+    end
+    if (ended < 0) begin
+      fail($sformatf("requests still parked %0d cycles after stripe %0d was copied", cycle - completed, STRIPES - 1));
+      ended = cycle;
+    end
+    delay = 100 + int'(below(501));
+    wait_until(ended + delay);
+    $display("migration over by cycle %0d, CONTROL written with three clear from cycle %0d", ended, cycle);
+
+    // back to two-way with the traffic running
+    layout_line = SPLIT_LINE;
+    copier_line.delete();
+    mirror_on = 1'b1;
+    switch_reach = longint'(12.0 * ring_ns / period_ns) + 2;
+    ring_write(CONTROL, 32'd0);
+    switch_at = map_frame_at;
+    follow_until = switch_at + switch_reach + 2999;
+    $display("CONTROL frame ended in cycle %0d; either map until cycle %0d, then the old map", switch_at,
+             switch_at + switch_reach - 1);
+    wait_until(switch_at + switch_reach + LATENCY + 2);
+    mirror_on = 1'b0;
+    wait_until(follow_until + LATENCY + 2);
+    check_passages("two-way");
+    check_ready("two-way", completed, follow_until, -1, 1'b0);
+    lane_rate("three-way", first, switch_at - LATENCY - 1, 1'b0, rate);
+    $display("FIGURE three_way_requests_per_cycle %.3f", rate);
+    lane_rate("switch", switch_at - LATENCY, switch_at + switch_reach - 1, 1'b0, rate);
+    lane_rate("two-way", switch_at + switch_reach, follow_until, 1'b0, rate);
+    $display("FIGURE parked_requests_per_cycle %.3f", rate);
+    quiesce(3000);
+    expect_parked();
+    expect_mode(0);
+  endtask
+
+  // a migration that goes on past stripe s, with requests in every cycle to
+  // the last lines of stripe s, which it copies first
+  task automatic run_parked_stripe();
+    int stripe;
+    int lines;
+    longint resume;
+    longint completed;
+    longint first;
+    real rate;
+    watchdog_cycles = 30000;
+    stripe = 2 + int'(below(32747));
+    lines = 2 + int'(below(3));
+    void'($value$plusargs("stripe=%d", stripe));
+    resume = (longint'(stripe) << STRIPE_BITS) + STRIPE_LINES - lines;
+    layout_line = resume;
+    read_latency_min = 4;
+    read_latency_max = 40;
+    read_interleave = 1'b1;
+    hot_lines[0].delete();
+    hot_lines[1].delete();
+    for (longint line = resume; line < resume + lines; line++)
+      hot_lines[line % 2].push_back(32'(line));
+    far_low = 0;
+    far_high = longint'(stripe) << STRIPE_BITS;
+    use_traffic(50, 950, 0, 0, 0, 500);
+    $display("stripe %0d from line %h, the last %0d lines", stripe, resume, lines);
+    power_up();
+    start_watch();
+    traffic_on = '{1, 1};
+    start_migration(resume, PACE_MAX);
+    copy_done(stripe, completed);
+    first = completed + SETTLE_AFTER_COPY;
+    follow_from = first;
+    follow_until = first + 2999;
+    wait_until(follow_until + LATENCY + 2);
+    check_passages("stripe");
+    check_ready("stripe", completed, follow_until, stripe, 1'b1);
+    lane_rate("stripe", first, follow_until, 1'b1, rate);
+    $display("FIGURE parked_requests_per_cycle %.3f", rate);
+    $display("stripes started: %0d, live %0d", stripe_info.num(), live_stripes);
+    quiesce(3000);
+    expect_parked();
+  endtask
diff -ruN a/tb/cre_tb_tests.sv b/tb/cre_tb_tests.sv
--- a/tb/cre_tb_tests.sv	2026-12-25 18:08:15.921207066 +0000
+++ b/tb/cre_tb_tests.sv	2026-12-25 18:15:10.295826553 +0000
@@ -1850,6 +1850,11 @@
       "ring_resets": run_ring_resets();
       "ring": run_ring();
       "copy_rate": run_copy_rate();
+      "parked_three": run_parked_three();
+      "parked_two": run_parked_two();
+      "parked_stripe": run_parked_stripe();
       default: fail($sformatf("no run named %s", test_name));
     endcase
   endtask
+
+  `include "tb/cre_tb_parking.sv"
