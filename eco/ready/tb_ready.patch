diff -ruN a/tb/cre_tb.sv b/tb/cre_tb.sv
--- a/tb/cre_tb.sv	2026-12-25 05:04:34.558147134 +0000
+++ b/tb/cre_tb.sv	2026-12-25 05:04:34.566309279 +0000
@@ -170,6 +170,7 @@
   `include "tb/cre_tb_ring.sv"
   `include "tb/cre_tb_tests.sv"
   `include "tb/cre_tb_recovery.sv"
+  `include "tb/cre_tb_ready.sv"
 
   // clocks
   initial begin
@@ -197,6 +198,7 @@
   initial begin
     int seed;
     bit recovery;
+    bit ready_run;
     seed = 1;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
@@ -204,7 +206,10 @@
     void'(random32());
     run_recovery(test_name, recovery);
     if (!recovery)
+      run_ready(test_name, ready_run);
+    if (!recovery && !ready_run)
       run_test();
+    ready_summary();
     finish_run();
   end
 
diff -ruN a/tb/cre_tb_ready.sv b/tb/cre_tb_ready.sv
--- a/tb/cre_tb_ready.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/cre_tb_ready.sv	2026-12-25 05:04:34.569293236 +0000
@@ -0,0 +1,941 @@
+  // request ready, from the rule's lane pipeline
+  localparam int HOLD_ENTRIES = 22;
+  localparam int RESERVE_HELD = 17;
+  localparam int FILL_ROWS = 256;
+  localparam int FILL_ROW_CYCLES = 7;
+  localparam int BUSY_ROW_CYCLES = 9;
+  localparam int ROW_AFTER_START = 4;
+  localparam int COMPLETION_LOW = 8;
+  localparam int RELEASE_LOAD = 6;
+  localparam int STALL_TAKEN = 7;
+  localparam int RING_REACH = 12;
+  localparam int HISTORY = 8192;
+
+  // Rows are written one at a time, each at least 7 cycles after both lanes
+  // took the one before, so a start or completion row can wait behind others
+  // and behind the other lane's stall. Its low cycle is allowed this many
+  // cycles past its base, plus every low cycle of both command readies.
+  localparam int ROW_SLACK = 40;
+  // low cycles wait this long for the event that explains them
+  localparam int MATURE = 160;
+  // The rule bounds only the number of release lows. A release low comes
+  // while its release still waits, so it is matched to a release presented
+  // from 1 to this many cycles after it: a parked request's hole at L4 can
+  // take the release sooner than the gap of the low.
+  localparam int RELEASE_REACH = 64;
+
+  localparam int CAUSE_RESET = 0;
+  localparam int CAUSE_STALL = 1;
+  localparam int CAUSE_RESERVE = 2;
+  localparam int CAUSE_ROW = 3;
+  localparam int CAUSE_RELEASE = 4;
+  localparam int CAUSE_NONE = 5;
+  localparam int CAUSES = 6;
+
+  localparam int CREDIT_FILL = 0;
+  localparam int CREDIT_START = 1;
+  localparam int CREDIT_COMPLETION = 2;
+  localparam int CREDIT_RELEASE = 3;
+
+  typedef struct {
+    int kind;
+    longint base;
+    longint low;
+    longint high;
+    int count;
+    int used;
+    string what;
+  } credit_t;
+
+  typedef struct {
+    longint at;
+    bit row;
+    bit queued;
+  } pending_t;
+
+  typedef struct {
+    logic [35:0] tag;
+    longint west;
+    longint present;
+  } entry_late_t;
+
+  // settings
+  bit ready_watch = 1'b0;
+  bit old_rule = 1'b0;
+  bit ready_trace = 1'b0;
+  string ready_expect = "";
+  int inject_lane = 0;
+  string inject_point = "";
+  int inject_delay = 20;
+  longint inject_from = -1;
+  int inject_length = 1;
+  int inject_left = 0;
+
+  // port history of each lane
+  bit seen_ready [2][HISTORY];
+  bit seen_valid [2][HISTORY];
+  bit seen_stall [2][HISTORY];
+  int seen_inside [2][HISTORY];
+  bit seen_command_low [2][HISTORY];
+  bit seen_east [2][HISTORY];
+  longint watch_from = -1;
+  longint reset_seen = 0;
+
+  // requests inside each lane, and those that may hold a hold queue entry
+  longint inside_west [2][logic [35:0]];
+  longint present_at [2][logic [35:0]];
+  entry_late_t late [2][$];
+
+  // causes
+  credit_t credits [2][$];
+  pending_t pending [2][$];
+  longint cause_count [2][CAUSES];
+  longint ready_low_total [2] = '{0, 0};
+  longint releases_seen [2] = '{0, 0};
+  bit fill_open = 1'b0;
+  longint fill_low = -1;
+  int fill_index [2] = '{-1, -1};
+  bit stripe_seen [int];
+  bit stripe_done_seen [int];
+  longint credits_unused = 0;
+  longint fill_last [2] = '{-1, -1};
+  longint credits_missing = 0;
+
+  // low cycles of the directed cases
+  bit logging = 1'b0;
+  pending_t low_log [2][$];
+
+  // outcome
+  int ready_detections = 0;
+  int ready_side = 0;
+  int ready_errors = 0;
+  string ready_figures [$];
+
+  // string literals of a ternary are padded to one width, so words are chosen here
+  function automatic string either(input bit choice, input string yes, input string no);
+    return choice ? yes : no;
+  endfunction
+
+  function automatic string cause_name(input int cause);
+    case (cause)
+      CAUSE_RESET: return "reset";
+      CAUSE_STALL: return "stall";
+      CAUSE_RESERVE: return "reservation";
+      CAUSE_ROW: return "row";
+      CAUSE_RELEASE: return "release";
+      default: return "unexplained";
+    endcase
+  endfunction
+
+  task automatic ready_report(input string kind, input string text);
+    if (ready_expect == "") begin
+      ready_errors++;
+      fail($sformatf("request ready %s: %s", kind, text));
+    end else if (kind == ready_expect) begin
+      ready_detections++;
+      if (ready_detections <= 12)
+        $display("DETECTED cycle %0d: request ready %s: %s", cycle, kind, text);
+    end else begin
+      ready_side++;
+      if (ready_side <= 12)
+        $display("NOTE cycle %0d: request ready %s: %s", cycle, kind, text);
+    end
+  endtask
+
+  // a named point of a case from which a low cycle is injected
+  task automatic inject_here(input string point);
+    if (point == inject_point && inject_from < 0)
+      inject_from = cycle + inject_delay;
+  endtask
+
+  task automatic ready_figure(input string name, input string value);
+    ready_figures.push_back($sformatf("%s %s", name, value));
+  endtask
+
+  function automatic int slot(input longint at);
+    return int'(at % HISTORY);
+  endfunction
+
+  // ready as the checks see it, with an injected low cycle when asked
+  function automatic bit ready_seen(input int lane);
+    if (lane == inject_lane && inject_left > 0)
+      return 1'b0;
+    return mesh_ready[lane] === 1'b1;
+  endfunction
+
+  function automatic bit in_window(input longint at);
+    return watch_from >= 0 && at >= watch_from && cycle - at < HISTORY - 64;
+  endfunction
+
+  function automatic bit was_ready(input int lane, input longint at);
+    return in_window(at) && seen_ready[lane][slot(at)];
+  endfunction
+
+  function automatic bit transferred(input int lane, input longint at);
+    return in_window(at) && seen_ready[lane][slot(at)] && seen_valid[lane][slot(at)];
+  endfunction
+
+  function automatic bit stalled(input int lane, input longint at);
+    return in_window(at) && seen_stall[lane][slot(at)];
+  endfunction
+
+  // A stage keeps its request through a cycle that follows a stall, so L0
+  // can hold a request transferred before the cycle just gone.
+  function automatic bit first_full(input int lane, input longint at);
+    for (longint t = at; t > at - 64; t--) begin
+      if (transferred(lane, t - 1))
+        return 1'b1;
+      if (!stalled(lane, t - 2))
+        return 1'b0;
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic bit second_full(input int lane, input longint at);
+    for (longint t = at; t > at - 64; t--) begin
+      if (first_full(lane, t - 1))
+        return 1'b1;
+      if (!stalled(lane, t - 2))
+        return 1'b0;
+    end
+    return 1'b0;
+  endfunction
+
+  // Entries return in park order, one a cycle, and no later than the first
+  // presentation of their request, so a request not presented 6 cycles after
+  // its transfer may hold an entry from 5 cycles after it until that bound.
+  function automatic int held_bound(input int lane, input longint at);
+    longint returned;
+    int count;
+    returned = -1;
+    count = 0;
+    foreach (late[lane][i]) begin
+      longint bound;
+      bound = late[lane][i].present < 0 ? cycle + HISTORY : late[lane][i].present;
+      if (bound < returned + 1)
+        bound = returned + 1;
+      returned = bound;
+      if (late[lane][i].west + 5 <= at && at <= bound)
+        count++;
+    end
+    return count;
+  endfunction
+
+  // chan valid with chan ready low and another command at L4 or behind
+  function automatic bit stall_bound(input int lane, input longint at);
+    logic [35:0] shown;
+    int behind;
+    if (east_valid[lane] !== 1'b1 || east_ready[lane])
+      return 1'b0;
+    shown = east_hdr[lane][72:37];
+    behind = 0;
+    foreach (inside_west[lane][tag])
+      if (tag != shown && inside_west[lane][tag] <= at - 5)
+        behind++;
+    return behind > 0;
+  endfunction
+
+  // the ports around a low cycle, oldest first
+  function automatic string context_of(input int lane, input longint at);
+    string text;
+    text = "";
+    for (longint t = at - 4; t < at; t++)
+      text = {text, $sformatf(" %0d:%s%s%s%s", t, was_ready(lane, t) ? "r" : "-",
+                              transferred(lane, t) ? "t" : "-",
+                              in_window(t) && seen_east[lane][slot(t)] ? "v" : "-",
+                              in_window(t) && seen_command_low[lane][slot(t)] ? "h" : "-")};
+    return $sformatf("%s, %0d inside, at most %0d held, releases near %s", text,
+                     in_window(at - 1) ? seen_inside[lane][slot(at - 1)] : -1, held_bound(lane, at - 1),
+                     releases_near(lane, at));
+  endfunction
+
+  function automatic string releases_near(input int lane, input longint at);
+    string text;
+    text = "";
+    foreach (credits[lane][i])
+      if (credits[lane][i].kind == CREDIT_RELEASE && credits[lane][i].base >= at - 8 && credits[lane][i].base <= at + 40)
+        text = {text, $sformatf(" %0d%s", credits[lane][i].base - at, either(credits[lane][i].used > 0, "u", ""))};
+    return text == "" ? "none" : text;
+  endfunction
+
+  task automatic credit_add(input int lane, input int kind, input longint base, input longint low, input longint high,
+                            input int count, input string what);
+    credit_t credit;
+    credit.kind = kind;
+    credit.base = base;
+    credit.low = low;
+    credit.high = high;
+    credit.count = count;
+    credit.used = 0;
+    credit.what = what;
+    credits[lane].push_back(credit);
+  endtask
+
+  function automatic longint credit_high(input int lane, input int i);
+    credit_t credit;
+    longint last;
+    credit = credits[lane][i];
+    if (credit.kind == CREDIT_FILL || old_rule)
+      return credit.high;
+    if (credit.kind == CREDIT_RELEASE)
+      return credit.high;
+    last = cycle - 1 < credit.high + 128 ? cycle - 1 : credit.high + 128;
+    return credit.high + low_cycles(0, credit.low, last) + low_cycles(1, credit.low, last);
+  endfunction
+
+  function automatic longint credit_low(input int lane, input int i);
+    credit_t credit;
+    credit = credits[lane][i];
+    if (credit.kind == CREDIT_RELEASE && !old_rule)
+      return credit.low - low_cycles(lane, credit.low - 64, credit.base);
+    return credit.low;
+  endfunction
+
+  // port events that explain low cycles
+  task automatic watch_events();
+    longint release_at;
+    if (migrating && !first_read_seen && !fill_open) begin
+      fill_open = 1'b1;
+      fill_low = map_frame_at;
+      fill_last = '{-1, -1};
+      stripe_seen.delete();
+      stripe_done_seen.delete();
+      for (int lane = 0; lane < 2; lane++) begin
+        fill_index[lane] = credits[lane].size();
+        credit_add(lane, CREDIT_FILL, fill_low, fill_low, cycle + HISTORY, FILL_ROWS,
+                   $sformatf("fill from the CONTROL frame ending at cycle %0d", fill_low));
+      end
+    end
+    if (fill_open && first_read_seen) begin
+      fill_open = 1'b0;
+      for (int lane = 0; lane < 2; lane++)
+        if (fill_index[lane] >= 0 && fill_index[lane] < credits[lane].size())
+          credits[lane][fill_index[lane]].high = first_read_at;
+    end
+    foreach (stripe_info[s]) begin
+      if (!stripe_seen.exists(s)) begin
+        longint first;
+        longint low;
+        stripe_seen[s] = 1'b1;
+        first = stripe_info[s].started;
+        low = fill_low;
+        if (read_cycles.size() >= 12)
+          low = read_cycles[read_cycles.size() - 12] + ROW_AFTER_START + 1;
+        for (int lane = 0; lane < 2; lane++)
+          credit_add(lane, CREDIT_START, first, low, first + ROW_SLACK, 1,
+                     $sformatf("start of stripe %0d, first read at cycle %0d", s, first));
+      end
+      if (stripe_info[s].complete && !stripe_done_seen.exists(s)) begin
+        longint done;
+        stripe_done_seen[s] = 1'b1;
+        done = stripe_info[s].completed;
+        for (int lane = 0; lane < 2; lane++)
+          credit_add(lane, CREDIT_COMPLETION, done + COMPLETION_LOW, done + COMPLETION_LOW,
+                     done + COMPLETION_LOW + ROW_SLACK, 1,
+                     $sformatf("completion of stripe %0d at cycle %0d", s, done));
+      end
+    end
+    for (int lane = 0; lane < 2; lane++)
+      while (releases_seen[lane] < lane_releases[lane]) begin
+        releases_seen[lane]++;
+        release_at = last_release[lane];
+        if (old_rule)
+          credit_add(lane, CREDIT_RELEASE, release_at, release_at - 32, release_at, 1,
+                     $sformatf("release presented at cycle %0d", release_at));
+        else
+          credit_add(lane, CREDIT_RELEASE, release_at, release_at - RELEASE_REACH, release_at - 1, 1,
+                     $sformatf("release presented at cycle %0d", release_at));
+      end
+  endtask
+
+  // a low cycle that only a row write or a release can explain
+  task automatic settle(input int lane, input pending_t low);
+    int best;
+    longint best_high;
+    best = -1;
+    best_high = 0;
+    foreach (credits[lane][i]) begin
+      credit_t credit;
+      bit fits;
+      credit = credits[lane][i];
+      if (credit.used >= credit.count)
+        continue;
+      if (credit.kind == CREDIT_RELEASE)
+        fits = low.queued;
+      else
+        fits = low.row;
+      if (fits && low.at >= credit_low(lane, i) && low.at <= credit_high(lane, i))
+        if (best < 0 || credit_high(lane, i) < best_high) begin
+          best = i;
+          best_high = credit_high(lane, i);
+        end
+    end
+    if (ready_trace)
+      $display("ready trace: lane %0d low in cycle %0d%s%s, %s (%s)", lane, low.at, either(low.row, " row", ""),
+               either(low.queued, " release", ""), best >= 0 ? credits[lane][best].what : "unexplained",
+               context_of(lane, low.at));
+    if (best >= 0 && credits[lane][best].kind == CREDIT_FILL) begin
+      if (fill_last[lane] >= credits[lane][best].low && low.at - fill_last[lane] < FILL_ROW_CYCLES)
+        ready_report("unexplained", $sformatf("lane %0d fill row lows in cycles %0d and %0d, less than %0d cycles apart (%s)",
+                                              lane, fill_last[lane], low.at, FILL_ROW_CYCLES, context_of(lane, low.at)));
+      fill_last[lane] = low.at;
+    end
+    if (best >= 0) begin
+      credits[lane][best].used++;
+      cause_count[lane][credits[lane][best].kind == CREDIT_RELEASE ? CAUSE_RELEASE : CAUSE_ROW]++;
+    end else begin
+      cause_count[lane][CAUSE_NONE]++;
+      ready_report("unexplained", $sformatf("lane %0d low in cycle %0d: no stall or held entries ahead of it, and %s (%s)",
+                                            lane, low.at, either(low.row || low.queued, "no row write or release left to explain it",
+                                                                 "not the pattern of a row write or release"),
+                                            context_of(lane, low.at)));
+    end
+  endtask
+
+  // credits past their window: under the old rule each one takes its low
+  task automatic close_credits(input int lane, input bit all);
+    while (credits[lane].size() > 0) begin
+      credit_t credit;
+      credit = credits[lane][0];
+      if (!all && credit_high(lane, 0) + MATURE + 2 >= cycle)
+        break;
+      if (credit.used < credit.count) begin
+        credits_unused += credit.count - credit.used;
+        if (old_rule) begin
+          credits_missing += credit.count - credit.used;
+          ready_report("missing", $sformatf("lane %0d: %0d of %0d low cycles for the %s, from cycle %0d to %0d",
+                                            lane, credit.used, credit.count, credit.what, credit.low,
+                                            credit_high(lane, 0)));
+        end
+      end
+      void'(credits[lane].pop_front());
+      if (fill_index[lane] >= 0)
+        fill_index[lane]--;
+    end
+  endtask
+
+  task automatic lane_reset(input int lane);
+    inside_west[lane].delete();
+    present_at[lane].delete();
+    late[lane].delete();
+  endtask
+
+  // one cycle of one lane, sampled between edges
+  task automatic watch_lane(input int lane);
+    longint at;
+    bit ready;
+    bit low_row;
+    bit low_release;
+    logic [35:0] shown;
+    at = cycle;
+    ready = ready_seen(lane);
+
+    // requests coming in, presented and leaving
+    if (east_valid[lane] === 1'b1) begin
+      shown = east_hdr[lane][72:37];
+      if (!present_at[lane].exists(shown))
+        present_at[lane][shown] = at;
+    end
+    foreach (late[lane][i])
+      if (late[lane][i].present < 0 && present_at[lane].exists(late[lane][i].tag))
+        late[lane][i].present = present_at[lane][late[lane][i].tag];
+    while (late[lane].size() > 0 && late[lane][0].present >= 0 && late[lane][0].present < at - 64)
+      void'(late[lane].pop_front());
+    foreach (inside_west[lane][tag])
+      if (inside_west[lane][tag] == at - LATENCY && !present_at[lane].exists(tag))
+        late[lane].push_back('{tag: tag, west: inside_west[lane][tag], present: -1});
+
+    seen_ready[lane][slot(at)] = ready;
+    seen_valid[lane][slot(at)] = mesh_valid[lane];
+    seen_stall[lane][slot(at)] = stall_bound(lane, at);
+    seen_inside[lane][slot(at)] = inside_west[lane].num();
+    seen_command_low[lane][slot(at)] = east_valid[lane] === 1'b1 && !east_ready[lane];
+    seen_east[lane][slot(at)] = east_valid[lane] === 1'b1;
+
+    if (!ready && lane_open[lane] && west_open && rst_core_n === 1'b1) begin
+      bit explained;
+      ready_low_total[lane]++;
+      explained = 1'b1;
+      low_row = 1'b0;
+      low_release = 1'b0;
+      if (old_rule) begin
+        if (seen_command_low[lane][slot(at - 1)] && seen_inside[lane][slot(at - 1)] >= LANE_STAGES)
+          cause_count[lane][CAUSE_STALL]++;
+        else if (seen_inside[lane][slot(at - 1)] + 1 > HOLD_ENTRIES)
+          cause_count[lane][CAUSE_RESERVE]++;
+        else begin
+          explained = 1'b0;
+          low_row = 1'b1;
+          low_release = modes_between(at - 2, at)[2];
+        end
+      end else if (stalled(lane, at - 1))
+        cause_count[lane][CAUSE_STALL]++;
+      else if (held_bound(lane, at - 1) >= RESERVE_HELD)
+        cause_count[lane][CAUSE_RESERVE]++;
+      else begin
+        explained = 1'b0;
+        low_row = first_full(lane, at - 1) && (was_ready(lane, at - 1) || stalled(lane, at - 2));
+        low_release = first_full(lane, at - 1) && second_full(lane, at - 1)
+                      && (was_ready(lane, at - 1) || stalled(lane, at - 2)) && modes_between(at - 2, at)[2];
+      end
+      if (!explained)
+        pending[lane].push_back('{at: at, row: low_row, queued: low_release});
+      if (logging)
+        low_log[lane].push_back('{at: at, row: low_row, queued: low_release});
+    end else if (!ready)
+      cause_count[lane][CAUSE_RESET]++;
+
+    if (mesh_valid[lane] && mesh_ready[lane] === 1'b1 && west_open)
+      inside_west[lane][mesh_hdr[lane][71:36]] = at;
+    if (east_valid[lane] === 1'b1 && east_ready[lane])
+      if (inside_west[lane].exists(east_hdr[lane][72:37]))
+        inside_west[lane].delete(east_hdr[lane][72:37]);
+    if (present_at[lane].num() > 256) begin
+      logic [35:0] keys [$];
+      foreach (present_at[lane][tag])
+        if (present_at[lane][tag] < at - 512)
+          keys.push_back(tag);
+      foreach (keys[i])
+        present_at[lane].delete(keys[i]);
+    end
+
+    while (pending[lane].size() > 0 && pending[lane][0].at + MATURE < at)
+      settle(lane, pending[lane].pop_front());
+    close_credits(lane, 1'b0);
+  endtask
+
+  initial forever begin
+    @(negedge clk_core);
+    if (inject_from >= 0 && cycle >= inject_from && inject_left == 0 && inject_length > 0
+        && mesh_ready[inject_lane] === 1'b1 && lane_open[inject_lane]) begin
+      inject_left = inject_length;
+      inject_length = 0;
+      $display("injected: lane %0d request ready seen low from cycle %0d for %0d cycles", inject_lane, cycle,
+               inject_left);
+    end
+    if (ready_watch && core_checks) begin
+      if (core_resets != reset_seen) begin
+        reset_seen = core_resets;
+        lane_reset(0);
+        lane_reset(1);
+      end
+      if (watch_from < 0)
+        watch_from = cycle;
+      watch_events();
+      for (int lane = 0; lane < 2; lane++)
+        watch_lane(lane);
+    end
+    if (inject_left > 0)
+      inject_left--;
+  end
+
+  // the end of a monitored run
+  task automatic ready_summary();
+    if (!ready_watch)
+      return;
+    for (int lane = 0; lane < 2; lane++) begin
+      while (pending[lane].size() > 0)
+        settle(lane, pending[lane].pop_front());
+      close_credits(lane, 1'b1);
+    end
+    for (int lane = 0; lane < 2; lane++) begin
+      string parts;
+      parts = "";
+      for (int cause = 0; cause < CAUSES; cause++)
+        parts = {parts, $sformatf(" %s %0d", cause_name(cause), cause_count[lane][cause])};
+      $display("lane %0d request ready low in %0d cycles:%s; %0d releases", lane,
+               ready_low_total[lane] + cause_count[lane][CAUSE_RESET], parts, lane_releases[lane]);
+      ready_figure($sformatf("ready_low%0d", lane), $sformatf("%0d", ready_low_total[lane]));
+      ready_figure($sformatf("stall%0d", lane), $sformatf("%0d", cause_count[lane][CAUSE_STALL]));
+      ready_figure($sformatf("reservation%0d", lane), $sformatf("%0d", cause_count[lane][CAUSE_RESERVE]));
+      ready_figure($sformatf("row%0d", lane), $sformatf("%0d", cause_count[lane][CAUSE_ROW]));
+      ready_figure($sformatf("release%0d", lane), $sformatf("%0d/%0d", cause_count[lane][CAUSE_RELEASE],
+                                                             lane_releases[lane]));
+      ready_figure($sformatf("unexplained%0d", lane), $sformatf("%0d", cause_count[lane][CAUSE_NONE]));
+    end
+    ready_figure("unused", $sformatf("%0d", credits_unused));
+    if (old_rule)
+      ready_figure("missing", $sformatf("%0d", credits_missing));
+    foreach (ready_figures[i])
+      $display("FIGURE %s", ready_figures[i]);
+    if (ready_expect != "") begin
+      $display("expected %s: %0d detections, %0d other reports", ready_expect, ready_detections, ready_side);
+      if (ready_detections == 0)
+      begin
+        ready_errors++;
+        fail($sformatf("no request ready %s was detected", ready_expect));
+      end
+    end
+    $display("%s", either(ready_errors == 0, "READY PASS", "READY FAIL"));
+  endtask
+
+  task automatic ready_settings();
+    string rule;
+    rule = "corrected";
+    if ($test$plusargs("ready_monitor"))
+      ready_watch = 1'b1;
+    if ($test$plusargs("ready_trace"))
+      ready_trace = 1'b1;
+    void'($value$plusargs("ready_rule=%s", rule));
+    old_rule = rule == "old";
+    void'($value$plusargs("ready_expect=%s", ready_expect));
+    void'($value$plusargs("inject_lane=%d", inject_lane));
+    void'($value$plusargs("inject_at=%d", inject_from));
+    void'($value$plusargs("inject_length=%d", inject_length));
+    void'($value$plusargs("inject_point=%s", inject_point));
+    void'($value$plusargs("inject_delay=%d", inject_delay));
+  endtask
+
+  longint release_cycles [2][$];
+
+  function automatic bit release_presented(input int lane, input longint at);
+    foreach (release_cycles[lane][i])
+      if (release_cycles[lane][i] == at)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // lanes fed from the far stripes, which never park: 0 idle, else one
+  // request every so many cycles
+  int feed_period [2] = '{0, 0};
+  int unsigned feed_line [2] = '{32'h4000_0000, 32'h4000_0001};
+
+  initial forever begin
+    @(negedge clk_core);
+    for (int lane = 0; lane < 2; lane++)
+      if (feed_period[lane] == 1) begin
+        while (directed_line[lane].size() < 2) begin
+          send(lane, feed_line[lane], 1'b0);
+          feed_line[lane] += 2;
+        end
+      end else if (feed_period[lane] > 1 && cycle % feed_period[lane] == 0 && directed_line[lane].size() == 0) begin
+        send(lane, feed_line[lane], 1'b0);
+        feed_line[lane] += 2;
+      end
+  end
+
+  function automatic bit low_at(input int lane, input longint at);
+    foreach (low_log[lane][i])
+      if (low_log[lane][i].at == at)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic int lows_within(input int lane, input longint first, input longint last);
+    int count;
+    count = 0;
+    foreach (low_log[lane][i])
+      if (low_log[lane][i].at >= first && low_log[lane][i].at <= last)
+        count++;
+    return count;
+  endfunction
+
+  function automatic string feed_name(input int period);
+    if (period == 0)
+      return "idle";
+    if (period == 1)
+      return "fed every cycle";
+    return $sformatf("fed every %0d cycles", period);
+  endfunction
+
+  // One migration from 300 lines before the end of stripe 3: the fill, the
+  // start of stripe 3, its completion and the starts of stripes 4 and 5.
+  task automatic rows_migration(input int period0, input int period1);
+    longint resume;
+    longint frame_end;
+    longint first_read;
+    longint done;
+    longint deadline;
+    int periods [2];
+    int starts;
+    periods = '{period0, period1};
+    if (migrating) begin
+      feed_period = '{0, 0};
+      quiesce(1000);
+      core_reset(0.5);
+      step(8);
+    end
+    resume = (longint'(3) << STRIPE_BITS) + STRIPE_LINES - 1 - 300;
+    relayout(resume);
+    line_floor = resume;
+    feed_period = '{period0, period1};
+    low_log[0].delete();
+    low_log[1].delete();
+    logging = 1'b1;
+    inject_here($sformatf("rows_%0d%0d", period0, period1));
+    start_migration(resume, PACE_MAX);
+    frame_end = map_frame_at;
+    first_read = first_read_at;
+    wait_complete(3, 6000);
+    done = stripe_info[3].completed;
+    deadline = cycle + 400;
+    while (!stripe_info.exists(5) && cycle < deadline)
+      step(1);
+    step(100);
+    logging = 1'b0;
+    starts = stripe_info.num();
+    feed_period = '{0, 0};
+    quiesce(1000);
+    if (!stripe_info.exists(5)) begin
+      ready_report("count", "stripe 5 did not start");
+      return;
+    end
+
+    // the fill's length, at 7 cycles a row and 9 with a lane fed every cycle
+    if (first_read - frame_end < FILL_ROWS * FILL_ROW_CYCLES)
+      ready_report("timing", $sformatf("fill of %0d cycles from the CONTROL frame's end to the first read, below %0d",
+                                       first_read - frame_end, FILL_ROWS * FILL_ROW_CYCLES));
+    if ((period0 == 1 || period1 == 1) && first_read - frame_end < FILL_ROWS * BUSY_ROW_CYCLES)
+      ready_report("timing", $sformatf("fill of %0d cycles with a lane fed every cycle, below %0d",
+                                       first_read - frame_end, FILL_ROWS * BUSY_ROW_CYCLES));
+
+    for (int lane = 0; lane < 2; lane++) begin
+      int fill;
+      int later;
+      bit expect_done;
+      fill = lows_within(lane, frame_end, first_read);
+      later = lows_within(lane, first_read + 1, cycle);
+      $display("lanes %s and %s: lane %0d low in %0d cycles of the fill (%0d cycles), %0d after it; stripe 3 complete at cycle %0d, %0d stripes started",
+               feed_name(period0), feed_name(period1), lane, fill, first_read - frame_end, later, done, starts);
+      ready_figure($sformatf("%0d%0d_fill%0d", period0, period1, lane), $sformatf("%0d", fill));
+      ready_figure($sformatf("%0d%0d_migrate%0d", period0, period1, lane), $sformatf("%0d", later));
+
+      // an idle lane takes every row write with ready high
+      if (periods[lane] == 0) begin
+        foreach (low_log[lane][i])
+          ready_report("idle", $sformatf("idle lane %0d low in cycle %0d (fill from %0d to %0d, stripe 3 complete at %0d)",
+                                         lane, low_log[lane][i].at, frame_end, first_read, done));
+        continue;
+      end
+
+      // every row low follows a transfer two cycles before and a high ready
+      foreach (low_log[lane][i])
+        if (!low_log[lane][i].row)
+          ready_report("timing", $sformatf("lane %0d low in cycle %0d without a transfer in cycle %0d and ready high in cycle %0d",
+                                           lane, low_log[lane][i].at, low_log[lane][i].at - 2, low_log[lane][i].at - 1));
+      if (fill > FILL_ROWS)
+        ready_report("count", $sformatf("lane %0d low in %0d cycles of the fill, more than its %0d rows", lane, fill,
+                                        FILL_ROWS));
+      if (later > starts + 1)
+        ready_report("count", $sformatf("lane %0d low in %0d cycles after the first read, more than %0d starts and one completion",
+                                        lane, later, starts));
+
+      // fed every cycle: one low for each row, 9 cycles apart in the fill
+      if (periods[lane] == 1) begin
+        longint previous;
+        longint reach;
+        reach = longint'(real'(RING_REACH) * ring_ns / period_ns) + ROW_AFTER_START + 2;
+        if (fill != FILL_ROWS)
+          ready_report("count", $sformatf("lane %0d fed every cycle low in %0d cycles of the fill, expected %0d", lane,
+                                          fill, FILL_ROWS));
+        previous = -1;
+        foreach (low_log[lane][i])
+          if (low_log[lane][i].at >= frame_end && low_log[lane][i].at <= first_read) begin
+            if (previous < 0 && (low_log[lane][i].at < frame_end + ROW_AFTER_START + 1
+                                 || low_log[lane][i].at > frame_end + reach))
+              ready_report("timing", $sformatf("lane %0d first fill low in cycle %0d, %0d cycles after the CONTROL frame's end, outside %0d to %0d",
+                                               lane, low_log[lane][i].at, low_log[lane][i].at - frame_end,
+                                               ROW_AFTER_START + 1, reach));
+            if (previous >= 0 && low_log[lane][i].at - previous != BUSY_ROW_CYCLES)
+              ready_report("timing", $sformatf("lane %0d fill lows in cycles %0d and %0d, %0d apart, expected %0d",
+                                               lane, previous, low_log[lane][i].at, low_log[lane][i].at - previous,
+                                               BUSY_ROW_CYCLES));
+            previous = low_log[lane][i].at;
+          end
+        if (later < 1 || later > starts + 1)
+          ready_report("count", $sformatf("lane %0d fed every cycle low in %0d cycles after the first read, expected 1 to %0d",
+                                          lane, later, starts + 1));
+      end
+
+      // the completion's row: low in T + 8 exactly when the lane transferred in T + 6
+      expect_done = transferred(lane, done + COMPLETION_LOW - 2) && was_ready(lane, done + COMPLETION_LOW - 1);
+      if (low_at(lane, done + COMPLETION_LOW) != expect_done)
+        ready_report("timing", $sformatf("lane %0d %s in cycle %0d, 8 cycles after stripe 3 completed, with %s in cycle %0d",
+                                         lane, either(expect_done, "high", "low"), done + COMPLETION_LOW,
+                                         either(transferred(lane, done + COMPLETION_LOW - 2), "a transfer", "no transfer"),
+                                         done + COMPLETION_LOW - 2));
+      if (lows_within(lane, done + 1, done + COMPLETION_LOW - 1) != 0)
+        ready_report("timing", $sformatf("lane %0d low between the completion at cycle %0d and its row 8 cycles later",
+                                         lane, done));
+    end
+  endtask
+
+  task automatic run_ready_rows();
+    int plan [7][2] = '{'{0, 0}, '{1, 1}, '{1, 0}, '{0, 1}, '{2, 0}, '{0, 3}, '{2, 2}};
+    watchdog_cycles = 80000;
+    power_up();
+    foreach (plan[i])
+      rows_migration(plan[i][0], plan[i][1]);
+  endtask
+
+  // Writes parked in the copy windows of the eight streams leave once write
+  // data flows again, while lane 0 is fed every cycle or every second cycle.
+  task automatic release_round(input int period, input int count);
+    int unsigned lines [$];
+    longint earlier;
+    longint opened;
+    longint deadline;
+    int lows;
+    int at_load;
+    int parked;
+    ready_hold_low[PORT_WD] = 1'b1;
+    step(300);
+    foreach (stripe_info[s])
+      if (!stripe_info[s].complete)
+        for (int offset = stripe_info[s].next_done + 2; offset < stripe_info[s].next_read - 1; offset++)
+          if (offset % 2 == 0 && lines.size() < count)
+            lines.push_back(32'((longint'(s) << STRIPE_BITS) + offset));
+    foreach (lines[i])
+      send(0, lines[i], 1'b1);
+    deadline = cycle + 200;
+    while ((directed_line[0].size() > 0 || mesh_valid[0]) && cycle < deadline)
+      step(1);
+    step(20);
+    parked = 0;
+    foreach (requests[tag])
+      if (requests[tag].lane == 0 && requests[tag].present < 0)
+        parked++;
+    feed_period[0] = period;
+    step(60);
+    low_log[0].delete();
+    logging = 1'b1;
+    inject_here($sformatf("release_%0d", period));
+    earlier = lane_releases[0];
+    opened = cycle;
+    ready_hold_low[PORT_WD] = 1'b0;
+    deadline = cycle + 3000;
+    while (lane_releases[0] - earlier < parked && cycle < deadline)
+      step(1);
+    step(40);
+    logging = 1'b0;
+    feed_period[0] = 0;
+    lows = low_log[0].size();
+    at_load = 0;
+    foreach (low_log[0][i])
+      if (release_presented(0, low_log[0][i].at + RELEASE_LOAD))
+        at_load++;
+    $display("lane 0 %s: %0d writes parked, %0d released from cycle %0d to %0d, request ready low in %0d cycles, %0d of them 6 cycles before a release",
+             feed_name(period), parked, lane_releases[0] - earlier, opened, cycle, lows, at_load);
+    ready_figure($sformatf("releases_%0d", period), $sformatf("%0d", lane_releases[0] - earlier));
+    ready_figure($sformatf("release_lows_%0d", period), $sformatf("%0d", lows));
+    ready_figure($sformatf("release_lows_at_load_%0d", period), $sformatf("%0d", at_load));
+    if (parked < count / 2 || lane_releases[0] - earlier != parked)
+      ready_report("count", $sformatf("%0d of %0d writes parked and %0d released", parked, count,
+                                      lane_releases[0] - earlier));
+    foreach (low_log[0][i])
+      if (!low_log[0][i].queued)
+        ready_report("timing", $sformatf("lane 0 low in cycle %0d without transfers in cycles %0d and %0d and ready high in cycle %0d",
+                                         low_log[0][i].at, low_log[0][i].at - 3, low_log[0][i].at - 2,
+                                         low_log[0][i].at - 1));
+    if (period == 1 && lows > lane_releases[0] - earlier)
+      ready_report("count", $sformatf("lane 0 fed every cycle low in %0d cycles for %0d releases", lows,
+                                      lane_releases[0] - earlier));
+    if (period == 2 && lows != 0)
+      ready_report("count", $sformatf("lane 0 fed every second cycle low in %0d cycles for %0d releases, expected none",
+                                      lows, lane_releases[0] - earlier));
+    quiesce(2000);
+  endtask
+
+  initial forever begin
+    longint seen [2];
+    seen = '{0, 0};
+    forever begin
+      @(negedge clk_core);
+      for (int lane = 0; lane < 2; lane++)
+        while (seen[lane] < lane_releases[lane]) begin
+          seen[lane]++;
+          if (logging)
+            release_cycles[lane].push_back(last_release[lane]);
+        end
+    end
+  end
+
+  task automatic run_ready_releases();
+    longint resume;
+    watchdog_cycles = 40000;
+    resume = (longint'(40) << STRIPE_BITS) + 'h100;
+    layout_line = resume;
+    power_up();
+    start_migration(resume, PACE_MAX);
+    wait_live(STREAMS, 3000);
+    step(100);
+    release_round(1, 12);
+    release_round(2, 12);
+    release_round(1, 12);
+  endtask
+
+  // command stalls in two-way mode
+  task automatic stall_round(input int count);
+    longint first;
+    longint raised;
+    longint earlier;
+    longint deadline;
+    int taken;
+    ready_hold_low[PORT_L0] = 1'b1;
+    step(4);
+    low_log[0].delete();
+    logging = 1'b1;
+    inject_here($sformatf("stall_%0d", count));
+    earlier = west_transfers[0];
+    if (count == 0)
+      feed_period[0] = 1;
+    else
+      for (int i = 0; i < count; i++)
+        send(0, 32'h4800_0000 + 2 * i, 1'b0);
+    deadline = cycle + 100;
+    while (west_transfers[0] == earlier && cycle < deadline)
+      step(1);
+    first = cycle - 1;
+    step(40);
+    feed_period[0] = 0;
+    taken = int'(west_transfers[0] - earlier);
+    ready_hold_low[PORT_L0] = 1'b0;
+    while (!east_ready[0])
+      step(1);
+    raised = cycle;
+    step(20);
+    logging = 1'b0;
+    quiesce(500);
+    $display("lane 0 with command ready low: %0d requests offered, %0d taken from cycle %0d, ready low in %0d cycles, command ready high from cycle %0d",
+             count, taken, first, low_log[0].size(), raised);
+    if (count == 0) begin
+      ready_figure("stall_taken", $sformatf("%0d", taken));
+      if (taken != STALL_TAKEN)
+        ready_report("count", $sformatf("lane 0 fed every cycle took %0d requests with command ready low, expected %0d",
+                                        taken, STALL_TAKEN));
+      for (longint at = first + 1; at <= raised + 2; at++)
+        if (low_at(0, at) != (at >= first + STALL_TAKEN && at <= raised))
+          ready_report("timing", $sformatf("lane 0 ready %s in cycle %0d: first transfer %0d, command ready high from %0d",
+                                           either(low_at(0, at), "low", "high"), at, first, raised));
+    end else begin
+      for (longint at = first + 1; at <= raised + 2; at++)
+        if (low_at(0, at) != (count >= 2 && at >= first + STALL_TAKEN && at <= raised))
+          ready_report("timing", $sformatf("lane 0 with %0d requests offered: ready %s in cycle %0d: first transfer %0d, command ready high from %0d",
+                                           count, either(low_at(0, at), "low", "high"), at, first, raised));
+      if (count >= 2)
+        ready_figure($sformatf("stall_lows_%0d", count), $sformatf("%0d", low_log[0].size()));
+    end
+  endtask
+
+  task automatic run_ready_stall();
+    watchdog_cycles = 10000;
+    power_up();
+    step(20);
+    stall_round(0);
+    stall_round(1);
+    stall_round(2);
+    stall_round(3);
+  endtask
+
+  task automatic run_ready(input string name, output bit known);
+    ready_settings();
+    known = 1'b1;
+    if (name.substr(0, 5) == "ready_")
+      ready_watch = 1'b1;
+    case (name)
+      "ready_rows": run_ready_rows();
+      "ready_releases": run_ready_releases();
+      "ready_stall": run_ready_stall();
+      default: known = 1'b0;
+    endcase
+  endtask
diff -ruN a/tb/run_ready.sh b/tb/run_ready.sh
--- a/tb/run_ready.sh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/run_ready.sh	2026-12-25 05:04:34.569391150 +0000
@@ -0,0 +1,121 @@
+#!/bin/sh
+# build the testbench and run the request ready cases and monitored runs, JOBS at a time
+# usage: BUILD=DIR PERIOD_NS=P JOBS=N tb/run_ready.sh [CASE ...]
+set -u
+root=$(cd "$(dirname "$0")/.." && pwd)
+build=${BUILD:-$root/build/ready}
+period=${PERIOD_NS:-1.25}
+jobs=${JOBS:-3}
+# wall-clock limit of one case, beside the bench's own watchdog
+limit=${CASE_SECONDS:-600}
+all="rows releases stall workload random random_2 rows_idle_extra rows_busy_extra rows_old releases_extra stall_extra workload_old workload_extra random_old random_stuck"
+
+arguments() {
+  case $1 in
+    rows) echo "+test=ready_rows" ;;
+    releases) echo "+test=ready_releases" ;;
+    stall) echo "+test=ready_stall" ;;
+    workload) echo "+test=workload +ready_monitor" ;;
+    random) echo "+test=random +ready_monitor" ;;
+    random_2) echo "+test=random +seed=2 +ready_monitor" ;;
+    rows_idle_extra) echo "+test=ready_rows +inject_point=rows_00 +inject_lane=1 +inject_delay=1500 +ready_expect=idle" ;;
+    rows_busy_extra) echo "+test=ready_rows +inject_point=rows_11 +inject_lane=0 +inject_delay=800 +ready_expect=count" ;;
+    rows_old) echo "+test=ready_rows +ready_rule=old +ready_expect=missing" ;;
+    releases_extra) echo "+test=ready_releases +inject_point=release_2 +inject_lane=0 +inject_delay=30 +ready_expect=count" ;;
+    stall_extra) echo "+test=ready_stall +inject_point=stall_1 +inject_lane=0 +inject_delay=10 +ready_expect=timing" ;;
+    workload_old) echo "+test=workload +ready_monitor +ready_rule=old +ready_expect=missing" ;;
+    workload_extra) echo "+test=workload +ready_monitor +inject_lane=0 +inject_at=8000 +ready_expect=unexplained" ;;
+    random_old) echo "+test=random +ready_monitor +ready_rule=old +ready_expect=unexplained" ;;
+    random_stuck) echo "+test=random +ready_monitor +inject_lane=0 +inject_at=2500 +inject_length=20 +ready_expect=unexplained" ;;
+    *) return 1 ;;
+  esac
+}
+
+# runs of the locked tests are judged by the monitor's own line; the bench's
+# verdict is shown beside it
+monitored() {
+  case $1 in
+    workload*|random*) return 0 ;;
+    *) return 1 ;;
+  esac
+}
+
+verdict() {
+  log=$1
+  grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log" && [ "$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)" = "BENCH PASS" ]
+}
+
+watched() {
+  log=$1
+  grep -qx 'READY PASS' "$log" && ! grep -q 'READY FAIL' "$log" && grep -qE '^BENCH (PASS|FAIL)$' "$log"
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
+  if monitored "$name"; then
+    bench=$(grep -E '^BENCH (PASS|FAIL)$' "$log" 2>/dev/null | tail -n 1 | sed 's/^BENCH //')
+    if [ "$code" = 0 ] && watched "$log"; then
+      printf 'pass %-15s %7.2f s  bench %s  %s\n' "$name" "$seconds" "$bench" "$figures"
+    else
+      printf 'FAIL %-15s %7.2f s  see %s\n' "$name" "$seconds" "$log"
+      status=1
+    fi
+  elif [ "$code" = 0 ] && verdict "$log" && watched "$log"; then
+    printf 'pass %-15s %7.2f s  %s\n' "$name" "$seconds" "$figures"
+  else
+    printf 'FAIL %-15s %7.2f s  see %s\n' "$name" "$seconds" "$log"
+    status=1
+  fi
+done
+printf 'cases at %s ns took %.0f s of wall time, %s at a time\n' "$period" "$(echo "$(date +%s.%N) - $start" | bc)" "$jobs"
+exit $status
