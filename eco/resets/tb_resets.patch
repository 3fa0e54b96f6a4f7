diff -ruN a/tb/cre_tb.sv b/tb/cre_tb.sv
--- a/tb/cre_tb.sv	2026-12-25 08:56:44.960823821 +0000
+++ b/tb/cre_tb.sv	2026-12-25 08:56:44.972454041 +0000
@@ -170,6 +170,7 @@
   `include "tb/cre_tb_ring.sv"
   `include "tb/cre_tb_tests.sv"
   `include "tb/cre_tb_recovery.sv"
+  `include "tb/cre_tb_recovery_resets.sv"
   `include "tb/cre_tb_ready.sv"
 
   // clocks
@@ -207,6 +208,8 @@
     void'(random32());
     run_recovery(test_name, recovery);
     if (!recovery)
+      run_reset_cases(test_name, recovery);
+    if (!recovery)
       run_ready(test_name, ready_run);
     if (!recovery && !ready_run)
       run_test();
diff -ruN a/tb/cre_tb_recovery_resets.sv b/tb/cre_tb_recovery_resets.sv
--- a/tb/cre_tb_recovery_resets.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/cre_tb_recovery_resets.sv	2026-12-25 08:56:44.972639408 +0000
@@ -0,0 +1,513 @@
+  // what software keeps through the recovery, whatever the ring reads back
+  int kept_stripe = -1;
+  logic [31:0] kept_status = '0;
+  int kept_pace = RUN_PACE;
+  longint kept_resume = 0;
+
+  // resets inside the recovery
+  int ring_points [$];
+  string core_reset_times = "";
+  string ring_reset_times = "";
+  longint reload_taken = 0;
+  longint reload_target = -1;
+  longint restart_from [2] = '{0, 0};
+  string start_outcomes = "";
+
+  function automatic string joined(input string list, input string item);
+    return list == "" ? item : {list, "/", item};
+  endfunction
+
+  task automatic note_core_reset();
+    core_reset_times = joined(core_reset_times, $sformatf("%0d", reset_cycle));
+  endtask
+
+  // start state, stripe 32767 in flight at PACE 12
+  task automatic resets_begin();
+    longint resume;
+    resume = LINES - 6000;
+    read_latency_min = 8;
+    read_latency_max = 30;
+    hot_block(0, resume + 800, 16, 2);
+    hot_block(1, resume + 801, 16, 2);
+    use_traffic(200, 200, 300, 150, 150, 500);
+    traffic_per_mille = '{600, 600};
+    first_start(resume);
+    step(2000);
+  endtask
+
+  // a core reset inside the recovery finds no migration, so the modes that
+  // STATUS may still show are carried over from the first reset
+  task automatic second_crash(input real phase);
+    logic [3:0] stale;
+    stale = status_stale_modes;
+    for (int lane = 0; lane < 2; lane++) begin
+      directed_line[lane].delete();
+      directed_write[lane].delete();
+    end
+    crash(phase);
+    status_stale_modes = status_stale_modes | stale;
+    note_core_reset();
+  endtask
+
+  // CONTROL = 0 and k, kept from the first STATUS read after the first reset
+  task automatic take_k(input bit first);
+    logic [31:0] data;
+    ring_write(CONTROL, 32'd0);
+    wait_ready_open();
+    ring_read(STATUS, data);
+    if (first) begin
+      kept_status = data;
+      kept_stripe = data[23:8];
+      check_status(data);
+    end else if (data !== kept_status)
+      report("status", $sformatf("STATUS %h after the core reset in the recovery, %h after the reset in the migration",
+                                 data, kept_status));
+    status_stripe = kept_stripe;
+    stripes_taken = joined(stripes_taken, $sformatf("%0d", kept_stripe));
+    status_shown = joined(status_shown, $sformatf("%h", data));
+    reload_first = kept_stripe;
+    reload_last = reload_top(kept_stripe);
+    if (first && crash_high > reload_last)
+      report("range", $sformatf("stripe %0d was read before the reset, above the reload's last stripe %0d", crash_high,
+                                reload_last));
+    $display("STATUS %h after the core reset at cycle %0d: k %0d, reload stripes %0d to %0d", data, reset_cycle,
+             kept_stripe, reload_first, reload_last);
+  endtask
+
+  // reload writes from the given line of each lane. With a target, its lane
+  // holds command ready low from the cycle the target is offered, so that the
+  // write is still inside the lane when the caller resets the core.
+  task automatic reload_span(input longint from0, input longint from1, input longint target);
+    longint next [2];
+    longint stop;
+    longint base [2];
+    longint index;
+    int lane_of_target;
+    next = '{from0, from1};
+    base = west_transfers;
+    stop = longint'(reload_last + 1) << STRIPE_BITS;
+    lane_of_target = int'(target & 1);
+    index = target >= 0 ? (target - next[lane_of_target]) / 2 : -1;
+    while (next[0] < stop || next[1] < stop) begin
+      for (int lane = 0; lane < 2; lane++)
+        while (next[lane] < stop && directed_line[lane].size() < 4) begin
+          queue_request(lane, 32'(next[lane]), 1'b1, KIND_RELOAD);
+          next[lane] += 2;
+        end
+      step(1);
+      if (target >= 0 && mesh_valid[lane_of_target] && mesh_hdr[lane_of_target][31:0] == 32'(target))
+        ready_hold_low[PORT_L0 + lane_of_target] = 1'b1;
+      if (target >= 0 && west_transfers[lane_of_target] - base[lane_of_target] > index) begin
+        step(2);
+        return;
+      end
+    end
+    if (target >= 0)
+      bench_fault($sformatf("the reload ended before line %h was taken", target));
+    quiesce(4000);
+    reload_lines += (west_transfers[0] - base[0]) + (west_transfers[1] - base[1]);
+    $display("reloaded from lines %h and %h to the end of stripe %0d, %0d lines, by cycle %0d", from0, from1, reload_last,
+             (west_transfers[0] - base[0]) + (west_transfers[1] - base[1]), cycle);
+  endtask
+
+  function automatic longint reload_start(input int lane);
+    return (longint'(reload_first) << STRIPE_BITS) + lane;
+  endfunction
+
+  // a lane-written line of the range whose data is only in the new map
+  function automatic longint stale_target();
+    longint low;
+    longint high;
+    longint found;
+    low = longint'(reload_first) << STRIPE_BITS;
+    high = longint'(reload_last + 1) << STRIPE_BITS;
+    found = -1;
+    foreach (lane_written[line])
+      if (line >= low && line < high && home_new(line)
+          && shadow_read(old_channel(line), old_address(line)) !== current_value(line)
+          && (found < 0 || line < found))
+        found = line;
+    return found;
+  endfunction
+
+  // ring reset, then the registers as the specification leaves them
+  task automatic ring_reset_checked(input real phase, input bit before_start);
+    logic [31:0] data;
+    ring_reset(phase);
+    ring_reset_times = joined(ring_reset_times, $sformatf("%0d", cycle));
+    ring_step(4);
+    ring_wait();
+    ring_read(PACE, data);
+    if (data != 32'(PACE_MAX))
+      report("ring", $sformatf("PACE reads %h after a ring reset", data));
+    ring_read(RESUME, data);
+    if (data != 0)
+      report("ring", $sformatf("RESUME reads %h after a ring reset", data));
+    if (before_start) begin
+      ring_read(STATUS, data);
+      if (data != 0)
+        report("ring", $sformatf("STATUS reads %h after a ring reset before the start, while the core does not report",
+                                 data));
+    end
+  endtask
+
+  // a frame posted and the ring reset pin pulled low inside it
+  task automatic post_into_reset(input int register, input logic [31:0] data);
+    ring_post(frame(0, 1'b1, register, data), FRAME_BITS);
+    while (input_bits < FRAME_BITS / 2)
+      @(negedge clk_ring);
+    $display("ring reset pin falls %0d bits into the frame of register %0d", input_bits, register);
+  endtask
+
+  // settings from the software's own record, since the ring's copies are
+  // wrong after a reset of either domain
+  task automatic write_pace();
+    logic [31:0] data;
+    if (fault == "ring_pace") begin
+      ring_read(PACE, data);
+      if (data[4:0] != PACE_MAX)
+        ring_write(PACE, data);
+    end else
+      ring_write(PACE, kept_pace);
+    pace_back = kept_pace;
+  endtask
+
+  // a gap of -1 is a plain write, 0 a ring reset inside the frame and n a
+  // reset n ring cycles after the frame's end
+  task automatic write_resume(input int gap, input bit again);
+    logic [31:0] data;
+    kept_resume = longint'(kept_stripe) << STRIPE_BITS;
+    resume_written = kept_resume;
+    if (fault == "resume_kept") begin
+      ring_read(RESUME, data);
+      if (data == 32'(kept_resume)) begin
+        $display("RESUME reads back %h and is not written again", data);
+        return;
+      end
+    end
+    if (gap < 0) begin
+      ring_write(RESUME, 32'(kept_resume));
+      return;
+    end
+    if (gap == 0)
+      post_into_reset(RESUME, 32'(kept_resume));
+    else begin
+      ring_post(frame(0, 1'b1, RESUME, 32'(kept_resume)), FRAME_BITS);
+      while (input_bits != FRAME_BITS)
+        @(negedge clk_ring);
+      while (ring_edges < frame_end_edge + gap - 1)
+        @(negedge clk_ring);
+    end
+    if (!again)
+      return;
+    ring_reset_checked(0.4, 1'b1);
+    if (fault == "resume_dropped")
+      return;
+    write_pace();
+    ring_write(RESUME, 32'(kept_resume));
+  endtask
+
+  // start and release
+  task automatic start_and_release(input int gap);
+    logic [31:0] data;
+    int polls;
+    bit crossing;
+    bit started;
+    longint first_end;
+    recoveries++;
+    copy_high = -1;
+    first_copy_read = -1;
+    crossing = gap > 0 && gap <= STATUS_AGE;
+    started = gap > STATUS_AGE;
+    if (gap == 0)
+      post_into_reset(CONTROL, 32'd3);
+    else begin
+      // the model takes a write crossing at the ring reset only once STATUS
+      // shows that the core took it
+      ring_effects = !crossing;
+      ring_post(frame(0, 1'b1, CONTROL, 32'd3), FRAME_BITS);
+      while (input_bits != FRAME_BITS)
+        @(negedge clk_ring);
+      first_end = cycle;
+    end
+    control_end = frame_end_edge;
+    control_end_time = frame_end_time;
+    bucket_on = 1'b1;
+    bucket_pace = kept_pace;
+    bucket_level = BUCKET;
+    bucket_from = cycle;
+    bucket_reads = 0;
+    bucket_window_reads = -1;
+    bucket_overflows = 0;
+
+    if (gap >= 0) begin
+      while (gap > 0 && ring_edges < control_end + gap - 1)
+        @(negedge clk_ring);
+      ring_effects = 1'b1;
+      ring_reset_checked(0.4, 1'b0);
+      if (crossing) begin
+        logic [3:0] strict;
+        strict = status_stale_modes;
+        status_stale_modes = status_stale_modes | 4'b0110;
+        ring_read(STATUS, data);
+        started = data[1:0] == 2'd1 || data[1:0] == 2'd2;
+        if (started)
+          control_written(32'd3, first_end);
+        else
+          status_stale_modes = strict;
+        start_outcomes = joined(start_outcomes, started ? "applied" : "dropped");
+        $display("STATUS %h after the ring reset %0d ring cycles after the starting frame: the write was %s", data, gap,
+                 started ? "applied" : "dropped");
+      end
+      if (fault == "start_dropped") begin
+        polls = 0;
+        data = '0;
+        while (data[1:0] != 2'd2 && polls < 80) begin
+          ring_read(STATUS, data);
+          polls++;
+        end
+        if (data[1:0] != 2'd2)
+          report("start", $sformatf("STATUS %h after %0d reads from the ring reset, with CONTROL not written again", data,
+                                    polls));
+        return;
+      end
+
+      // CONTROL in fill and migrate modes does nothing, so writing it again is safe
+      ring_post(frame(0, 1'b1, CONTROL, 32'd3), FRAME_BITS);
+      while (input_bits != FRAME_BITS)
+        @(negedge clk_ring);
+      control_end = frame_end_edge;
+      control_end_time = frame_end_time;
+    end
+
+    status_at(control_end + status_gap, data);
+    bound_mode = data[1:0];
+    $display("STATUS %h with its header %0d ring cycles after the starting CONTROL frame", data, header_edge - control_end);
+    // where the first frame started the core, the fill can be over by now
+    if (data[1:0] == 2'd2 && !started)
+      report("status", $sformatf("STATUS read %0d ring cycles after the starting CONTROL frame shows migrate mode during the fill",
+                                 status_gap));
+    polls = 1;
+    while (data[1:0] != 2'd2 && polls < 80) begin
+      ring_read(STATUS, data);
+      polls++;
+    end
+    if (data[1:0] != 2'd2) begin
+      report("start", $sformatf("STATUS shows mode %0d after %0d reads from the start", data[1:0], polls));
+      return;
+    end
+    release_gap = header_edge - control_end;
+    release_held($sformatf("STATUS %h read with its header %0d ring cycles after the starting CONTROL frame", data,
+                           release_gap));
+    measure_crossing();
+  endtask
+
+  task automatic resets_end();
+    keep_traffic(3000, (longint'(kept_stripe) << STRIPE_BITS) + 'h100);
+    read_back("migrate");
+  endtask
+
+  // a second core reset with a reload write of a new-map-only line still
+  // inside its lane
+  task automatic run_resets_reload();
+    longint taken [2];
+    watchdog_cycles = 900000;
+    resets_begin();
+    crash(0.4);
+    note_core_reset();
+    take_k(1'b1);
+    reload_target = stale_target();
+    if (reload_target < 0) begin
+      bench_fault("no lane-written line of the range has its data only in the new map");
+      return;
+    end
+    taken = west_transfers;
+    reload_span(reload_start(0), reload_start(1), reload_target);
+    second_crash(0.55);
+    for (int lane = 0; lane < 2; lane++)
+      restart_from[lane] = reload_start(lane) + 2 * (west_transfers[lane] - taken[lane]);
+    reload_taken = (west_transfers[0] - taken[0]) + (west_transfers[1] - taken[1]);
+    reload_lines += reload_taken;
+    $display("second core reset at cycle %0d with line %h (stripe %0d offset %h) inside lane %0d, %0d reload lines taken",
+             reset_cycle, reload_target, stripe_of(32'(reload_target)), offset_of(32'(reload_target)), reload_target & 1,
+             reload_taken);
+
+    take_k(1'b0);
+    if (fault == "reload_resumed")
+      reload_span(restart_from[0], restart_from[1], -1);
+    else
+      reload_span(reload_start(0), reload_start(1), -1);
+    write_pace();
+    write_resume(-1, 1'b0);
+    start_and_release(-1);
+    resets_end();
+  endtask
+
+  // a second core reset just after the RESUME frame
+  task automatic run_resets_resume();
+    watchdog_cycles = 900000;
+    resets_begin();
+    crash(0.4);
+    note_core_reset();
+    take_k(1'b1);
+    reload_span(reload_start(0), reload_start(1), -1);
+    write_pace();
+    write_resume(2, 1'b0);
+    $display("core reset pin falls %0d ring cycles after the RESUME frame", ring_edges - frame_end_edge);
+    second_crash(0.35);
+
+    take_k(1'b0);
+    reload_span(reload_start(0), reload_start(1), -1);
+    write_pace();
+    write_resume(-1, 1'b0);
+    start_and_release(-1);
+    resets_end();
+  endtask
+
+  // a ring reset halfway through the reload
+  task automatic run_resets_ring_reload();
+    longint half;
+    watchdog_cycles = 800000;
+    resets_begin();
+    crash(0.4);
+    note_core_reset();
+    take_k(1'b1);
+    half = west_transfers[0] + west_transfers[1] + ((longint'(reload_last - reload_first + 1) << STRIPE_BITS) / 2);
+    fork
+      reload_span(reload_start(0), reload_start(1), -1);
+      begin
+        while (west_transfers[0] + west_transfers[1] < half)
+          step(1);
+        ring_reset_checked(0.4, 1'b1);
+        $display("ring reset at cycle %0d, halfway through the reload", cycle);
+      end
+    join
+    write_pace();
+    write_resume(-1, 1'b0);
+    start_and_release(-1);
+    resets_end();
+  endtask
+
+  // ring resets between RESUME and the start, one recovery each, inside the
+  // RESUME frame, 3 ring cycles after its end while the write may still be
+  // crossing, and 30 ring cycles after it
+  task automatic run_resets_ring_resume();
+    int points [$];
+    int point;
+    watchdog_cycles = 1400000;
+    points = '{0, 3, 30};
+    if (fault != "none")
+      points = '{0};
+    if ($value$plusargs("ring_point=%d", point))
+      points = '{point};
+    resets_begin();
+    foreach (points[i]) begin
+      crash(0.3 + 0.1 * i);
+      note_core_reset();
+      ring_points.push_back(points[i]);
+      take_k(1'b1);
+      reload_span(reload_start(0), reload_start(1), -1);
+      write_pace();
+      write_resume(points[i], 1'b1);
+      start_and_release(-1);
+      keep_traffic(1500, LINES - STRIPE_LINES + 'h200 + 'h40 * i);
+      traffic_on = '{1, 1};
+      step(300);
+    end
+    traffic_on = '{0, 0};
+    read_back("migrate");
+  endtask
+
+  // ring resets around the starting CONTROL, one recovery each, inside its
+  // frame and with the pin falling 13 and 21 ring cycles after its end, once
+  // the write has reached the core and before the 24-cycle read, or 1, 2, 6
+  // and 10 ring cycles after its end, while the write may still be crossing
+  task automatic run_resets_ring_start(input bit crossing);
+    int points [$];
+    int point;
+    watchdog_cycles = 1400000;
+    points = '{0, 13, 21};
+    if (crossing)
+      points = '{1, 2, 6, 10};
+    if (fault != "none")
+      points = '{0};
+    if ($value$plusargs("ring_point=%d", point))
+      points = '{point};
+    resets_begin();
+    foreach (points[i]) begin
+      crash(0.3 + 0.1 * i);
+      note_core_reset();
+      ring_points.push_back(points[i]);
+      take_k(1'b1);
+      reload_span(reload_start(0), reload_start(1), -1);
+      write_pace();
+      write_resume(-1, 1'b0);
+      start_and_release(points[i]);
+      if (fault == "start_dropped")
+        return;
+      keep_traffic(1500, LINES - STRIPE_LINES + 'h200 + 'h40 * i);
+      traffic_on = '{1, 1};
+      step(300);
+    end
+    traffic_on = '{0, 0};
+    read_back("migrate");
+  endtask
+
+  task automatic resets_figures();
+    string points;
+    points = "";
+    foreach (ring_points[i])
+      points = joined(points, $sformatf("%0d", ring_points[i]));
+    figure("core_resets_at", core_reset_times);
+    if (ring_reset_times != "")
+      figure("ring_resets_at", ring_reset_times);
+    if (points != "")
+      figure("ring_reset_points", points);
+    if (reload_target >= 0) begin
+      figure("held_line", $sformatf("%h", reload_target));
+      figure("reload_taken_at_reset", $sformatf("%0d", reload_taken));
+      figure("reload_restart", $sformatf("%h/%h", fault == "reload_resumed" ? restart_from[0] : reload_start(0),
+                                         fault == "reload_resumed" ? restart_from[1] : reload_start(1)));
+    end
+    if (start_outcomes != "")
+      figure("start_in_crossing", start_outcomes);
+    figure("k_each", stripes_taken);
+    figure("status_each", status_shown);
+    figure("pace_kept", $sformatf("%0d", kept_pace));
+  endtask
+
+  task automatic run_reset_cases(input string name, output bit known);
+    known = 1'b1;
+    recovery_run = 1'b1;
+
+    // a run that expects lost lines ends at its first detection, because the
+    // arbiter model's own errors from a copy of the wrong lines would end it
+    // at 200 errors before the summary
+    if (expect_kind == "lost")
+      fork
+        begin
+          wait (detections > 0);
+          step(1);
+          $display("run stopped at the first detection, cycle %0d", cycle);
+          resets_figures();
+          recovery_summary();
+          finish_run();
+        end
+      join_none
+    case (name)
+      "resets_reload": run_resets_reload();
+      "resets_resume": run_resets_resume();
+      "resets_ring_reload": run_resets_ring_reload();
+      "resets_ring_resume": run_resets_ring_resume();
+      "resets_ring_start": run_resets_ring_start(1'b0);
+      "resets_ring_crossing": run_resets_ring_start(1'b1);
+      default: begin
+        known = 1'b0;
+        recovery_run = 1'b0;
+      end
+    endcase
+    if (known) begin
+      resets_figures();
+      recovery_summary();
+    end
+  endtask
diff -ruN a/tb/run_recovery.sh b/tb/run_recovery.sh
--- a/tb/run_recovery.sh	2026-12-25 06:27:12.661804943 +0000
+++ b/tb/run_recovery.sh	2026-12-25 08:56:45.108114176 +0000
@@ -1,5 +1,6 @@
 #!/bin/sh
-# build the testbench and run the recovery cases after a core reset in a migration, JOBS at a time
+# build the testbench and run the recovery cases after a core reset in a migration, and those with resets
+# inside the recovery, JOBS at a time
 # usage: BUILD=DIR PERIOD_NS=P JOBS=N tb/run_recovery.sh [CASE ...]
 set -u
 root=$(cd "$(dirname "$0")/.." && pwd)
@@ -8,7 +9,7 @@
 jobs=${JOBS:-4}
 # wall-clock limit of one case, beside the bench's own watchdog
 limit=${CASE_SECONDS:-900}
-all="streams last_write last_done queue_full crossing_a crossing_b early_release stale_pace bad_resume narrow_reload fill_reset fill_status"
+all="streams last_write last_done queue_full crossing_a crossing_b early_release stale_pace bad_resume narrow_reload fill_reset fill_status reload_reset resume_reset ring_reload ring_resume ring_start ring_crossing reload_resumed resume_kept ring_pace resume_dropped start_dropped"
 
 arguments() {
   case $1 in
@@ -24,6 +25,17 @@
     narrow_reload) echo "+test=recovery_narrow +fault=narrow_reload +expect=lost" ;;
     fill_reset) echo "+test=recovery_fill" ;;
     fill_status) echo "+test=recovery_fill +fault=fill_status +expect=lost" ;;
+    reload_reset) echo "+test=resets_reload" ;;
+    resume_reset) echo "+test=resets_resume" ;;
+    ring_reload) echo "+test=resets_ring_reload" ;;
+    ring_resume) echo "+test=resets_ring_resume" ;;
+    ring_start) echo "+test=resets_ring_start" ;;
+    ring_crossing) echo "+test=resets_ring_crossing" ;;
+    reload_resumed) echo "+test=resets_reload +fault=reload_resumed +expect=lost" ;;
+    resume_kept) echo "+test=resets_resume +fault=resume_kept +expect=lost" ;;
+    ring_pace) echo "+test=resets_ring_reload +fault=ring_pace +expect=pace" ;;
+    resume_dropped) echo "+test=resets_ring_resume +fault=resume_dropped +expect=lost" ;;
+    start_dropped) echo "+test=resets_ring_start +fault=start_dropped +expect=start" ;;
     *) return 1 ;;
   esac
 }
