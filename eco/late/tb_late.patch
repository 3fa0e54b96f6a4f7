diff -ruN a/tb/cre_tb.sv b/tb/cre_tb.sv
--- a/tb/cre_tb.sv	2026-12-25 05:16:19.233844845 +0000
+++ b/tb/cre_tb.sv	2026-12-25 05:16:19.250625630 +0000
@@ -179,6 +179,7 @@
 
   initial begin
     void'($value$plusargs("ring_ns=%f", ring_ns));
+    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
     #(ring_phase_ns);
     forever #(ring_ns / 2.0) clk_ring = ~clk_ring;
   end
diff -ruN a/tb/models/cre_reset_sync.sv b/tb/models/cre_reset_sync.sv
--- a/tb/models/cre_reset_sync.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/models/cre_reset_sync.sv	2026-12-25 05:16:19.246022059 +0000
@@ -0,0 +1,111 @@
+module cre_reset_sync (
+  input  logic clk,
+  input  logic rst_pin_n,
+  output logic rst_n
+);
+
+  logic stage1;
+
+  // input history
+  logic seen = 1'b0;
+  logic previous = 1'b0;
+  realtime moved_at = -1.0e6;
+  realtime dropped_at = -2.0e6;
+
+  // settings
+  real window_ns = 0.05;
+  int late_per_mille = 500;
+  int seed = 1;
+  string fault = "";
+  string fault_at = "";
+  string path;
+  string name;
+  longint unsigned state;
+
+  // counts
+  longint changes = 0;
+  longint hits = 0;
+  longint lates = 0;
+
+  // Nearby seeds give nearby states, whose first draws agree without this.
+  function automatic longint unsigned mix(input longint unsigned value);
+    longint unsigned z;
+    z = value + 64'h9E37_79B9_7F4A_7C15;
+    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
+    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
+    return z ^ (z >> 31);
+  endfunction
+
+  // The stream is seeded from the instance path as well as the seed, so
+  // each instance draws its own sequence for one plusarg.
+  initial begin
+    path = $sformatf("%m");
+    name = path;
+    foreach (path[i])
+      if (path[i] == ".")
+        name = path.substr(i + 1, path.len() - 1);
+    void'($value$plusargs("sync_seed=%d", seed));
+    void'($value$plusargs("sync_window_ns=%f", window_ns));
+    void'($value$plusargs("sync_late_per_mille=%d", late_per_mille));
+    void'($value$plusargs("sync_fault=%s", fault));
+    void'($value$plusargs("sync_fault_at=%s", fault_at));
+    if (fault_at != "" && fault_at != name)
+      fault = "";
+    state = 64'hCBF2_9CE4_8422_2325;
+    foreach (path[i])
+      state = (state ^ 64'(path[i])) * 64'h0000_0100_0000_01B3;
+    state = mix(state ^ mix(64'(seed)));
+    if (state == 0)
+      state = 1;
+    $display("sync model %s: seed %0d, stream %016h, window %.3f ns, %0d late in 1000%s", path, seed, state, window_ns,
+             late_per_mille, fault == "" ? "" : {", fault ", fault});
+  end
+
+  function automatic bit draw_late();
+    state = state ^ (state >> 12);
+    state = state ^ (state << 25);
+    state = state ^ (state >> 27);
+    return ((state * 64'h2545_F491_4F6C_DD1D) >> 33) % 1000 < 64'(late_per_mille);
+  endfunction
+
+  // A change in the same time step as the edge is taken here when it came
+  // before the sample, since the watcher below may not have run yet.
+  function automatic void note_change();
+    if (rst_pin_n !== seen) begin
+      previous = seen;
+      seen = rst_pin_n;
+      moved_at = $realtime;
+      changes++;
+    end
+  endfunction
+
+  // the first stage's value at an edge, the pin sampled in both directions
+  function automatic logic sample();
+    if (fault == "drop_late" && moved_at == dropped_at)
+      return stage1;
+    if ($realtime - moved_at >= window_ns)
+      return rst_pin_n;
+    hits++;
+    if (!draw_late())
+      return rst_pin_n;
+    lates++;
+    dropped_at = moved_at;
+    return previous;
+  endfunction
+
+  // an always block with a plain event list is built as combinational logic
+  initial forever begin
+    @(rst_pin_n);
+    note_change();
+  end
+
+  always @(posedge clk) begin
+    note_change();
+    stage1 <= sample();
+    rst_n <= stage1;
+  end
+
+  final
+    $display("FIGURE sync.%s changes %0d window %0d late %0d", name, changes, hits, lates);
+
+endmodule
diff -ruN a/tb/models/cre_sync.sv b/tb/models/cre_sync.sv
--- a/tb/models/cre_sync.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/models/cre_sync.sv	2026-12-25 05:16:19.245939354 +0000
@@ -0,0 +1,117 @@
+module cre_sync (
+  input  logic clk,
+  input  logic rst_n,
+  input  logic d,
+  output logic q
+);
+
+  logic stage1;
+
+  // input history
+  logic seen = 1'b0;
+  logic previous = 1'b0;
+  realtime moved_at = -1.0e6;
+  realtime dropped_at = -2.0e6;
+
+  // settings
+  real window_ns = 0.05;
+  int late_per_mille = 500;
+  int seed = 1;
+  string fault = "";
+  string fault_at = "";
+  string path;
+  string name;
+  longint unsigned state;
+
+  // counts
+  longint changes = 0;
+  longint hits = 0;
+  longint lates = 0;
+
+  // Nearby seeds give nearby states, whose first draws agree without this.
+  function automatic longint unsigned mix(input longint unsigned value);
+    longint unsigned z;
+    z = value + 64'h9E37_79B9_7F4A_7C15;
+    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
+    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
+    return z ^ (z >> 31);
+  endfunction
+
+  // The stream is seeded from the instance path as well as the seed, so
+  // each instance draws its own sequence for one plusarg.
+  initial begin
+    path = $sformatf("%m");
+    name = path;
+    foreach (path[i])
+      if (path[i] == ".")
+        name = path.substr(i + 1, path.len() - 1);
+    void'($value$plusargs("sync_seed=%d", seed));
+    void'($value$plusargs("sync_window_ns=%f", window_ns));
+    void'($value$plusargs("sync_late_per_mille=%d", late_per_mille));
+    void'($value$plusargs("sync_fault=%s", fault));
+    void'($value$plusargs("sync_fault_at=%s", fault_at));
+    if (fault_at != "" && fault_at != name)
+      fault = "";
+    state = 64'hCBF2_9CE4_8422_2325;
+    foreach (path[i])
+      state = (state ^ 64'(path[i])) * 64'h0000_0100_0000_01B3;
+    state = mix(state ^ mix(64'(seed)));
+    if (state == 0)
+      state = 1;
+    $display("sync model %s: seed %0d, stream %016h, window %.3f ns, %0d late in 1000%s", path, seed, state, window_ns,
+             late_per_mille, fault == "" ? "" : {", fault ", fault});
+  end
+
+  function automatic bit draw_late();
+    state = state ^ (state >> 12);
+    state = state ^ (state << 25);
+    state = state ^ (state >> 27);
+    return ((state * 64'h2545_F491_4F6C_DD1D) >> 33) % 1000 < 64'(late_per_mille);
+  endfunction
+
+  // A change in the same time step as the edge is taken here when it came
+  // before the sample, since the watcher below may not have run yet.
+  function automatic void note_change();
+    if (d !== seen) begin
+      previous = seen;
+      seen = d;
+      moved_at = $realtime;
+      changes++;
+    end
+  endfunction
+
+  // the first stage's value at an edge
+  function automatic logic sample();
+    if (fault == "drop_late" && moved_at == dropped_at)
+      return stage1;
+    if ($realtime - moved_at >= window_ns)
+      return d;
+    hits++;
+    if (!draw_late())
+      return d;
+    lates++;
+    dropped_at = moved_at;
+    return previous;
+  endfunction
+
+  // an always block with a plain event list is built as combinational logic
+  initial forever begin
+    @(d);
+    note_change();
+  end
+
+  always @(posedge clk) begin
+    note_change();
+    if (!rst_n) begin
+      stage1 <= 1'b0;
+      q <= 1'b0;
+    end else begin
+      stage1 <= sample();
+      q <= stage1;
+    end
+  end
+
+  final
+    $display("FIGURE sync.%s changes %0d window %0d late %0d", name, changes, hits, lates);
+
+endmodule
diff -ruN a/tb/run_late.sh b/tb/run_late.sh
--- a/tb/run_late.sh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/run_late.sh	2026-12-25 05:16:19.248569279 +0000
@@ -0,0 +1,206 @@
+#!/bin/sh
+# build the testbench with the late-sampling synchronizer models and run the reset and crossing cases
+# usage: BUILD=DIR SEEDS="1 2 3" PERIOD_NS="1.25 1.0" RING="edge drift" JOBS=N sh tb/run_late.sh [CASE ...]
+# SYNC_FAULT=drop_late (and SYNC_FAULT_AT=INSTANCE for one instance) runs the faulty model, where some run must fail
+set -u
+root=$(cd "$(dirname "$0")/.." && pwd)
+build=${BUILD:-$root/build/late}
+seeds=${SEEDS:-"1 2 3"}
+periods=${PERIOD_NS:-"1.25 1.0"}
+jobs=${JOBS:-3}
+limit=${CASE_SECONDS:-900}
+rings=${RING:-"edge drift"}
+fault=${SYNC_FAULT:-}
+fault_at=${SYNC_FAULT_AT:-}
+all="resets ring_resets ring crossing_a crossing_b streams"
+instances="u_transfer_req_sync u_transfer_ack_sync u_status_req_sync u_status_ack_sync u_core_reset u_ring_reset"
+
+arguments() {
+  case $1 in
+    resets) echo "+test=resets" ;;
+    ring_resets) echo "+test=ring_resets" ;;
+    ring) echo "+test=ring" ;;
+    crossing_a) echo "+test=recovery_crossing_a" ;;
+    crossing_b) echo "+test=recovery_crossing_b" ;;
+    streams) echo "+test=recovery_streams" ;;
+    *) return 1 ;;
+  esac
+}
+
+# The requests cross from the ring in every case, and in edge mode every
+# write crosses inside the window. Only the resets case moves the reset pins
+# inside it. An acknowledge answers its request two or three core edges
+# after the ring edge that raised it, so it never moves close to a ring edge
+# and is counted but not required. Lag mode is meant for the resets case,
+# and elsewhere puts no request inside the window, so such a run fails.
+required() {
+  case $1 in
+    resets) reset="u_core_reset u_ring_reset" ;;
+    *) reset="" ;;
+  esac
+  case $2 in
+    edge) echo "u_transfer_req_sync u_status_req_sync $reset" ;;
+    lag) echo "${reset:-u_status_req_sync}" ;;
+    *) echo "u_status_req_sync $reset" ;;
+  esac
+}
+
+# In edge mode the ring clock stays at 10 ns with its edges 25 ps before core
+# edges, so every bit launched by the ring reaches the core inside the 50 ps
+# setup window. In lag mode its edges come 25 ps after core edges, so a core
+# edge that a core reset or acknowledge falls on is either inside a ring
+# setup window or a whole number of core cycles clear of it. In drift mode a
+# ring period 2 ps longer moves the ring edges 2 ps a cycle against the core
+# edges, through every phase of a core cycle.
+ring_clock() {
+  case $1 in
+    edge) offset=-0.025 ;;
+    lag) offset=0.025 ;;
+    drift) echo "+ring_ns=10.002"; return 0 ;;
+    *) return 1 ;;
+  esac
+  echo "$2 $offset" | awk '{ edge = $1 / 2; while (edge < 3.1) edge += $1; printf "+ring_ns=10 +ring_phase_ns=%.3f\n", edge + $2 }'
+}
+
+verdict() {
+  log=$1
+  grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log" && [ "$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)" = "BENCH PASS" ]
+}
+
+log_name() {
+  echo "$build/$1.${2}ns.seed$3.$4${fault:+.$fault}${fault_at:+.$fault_at}.log"
+}
+
+# one run, called by the parallel step below
+if [ "${1:-}" = "--one" ]; then
+  set -- $(echo "$2" | tr ':' ' ')
+  log=$(log_name "$1" "$2" "$3" "$4")
+  extra=""
+  [ -n "$fault" ] && extra="+sync_fault=$fault"
+  [ -n "$fault" ] && [ -n "$fault_at" ] && extra="$extra +sync_fault_at=$fault_at"
+  start=$(date +%s.%N)
+  timeout "$limit" "$build/verilator/Vcre_tb" $(arguments "$1") "+period_ns=$2" $(ring_clock "$4" "$2") "+sync_seed=$3" \
+    $extra > "$log" 2>&1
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
+for mode in $rings; do
+  if ! ring_clock "$mode" 1.0 > /dev/null; then
+    echo "FAIL ring mode $mode: the modes are edge, lag and drift"
+    exit 1
+  fi
+done
+if [ -z "${FLOW_HOME:-}" ]; then
+  echo "FAIL build: FLOW_HOME is not set, so the cell models cannot be found"
+  exit 1
+fi
+mkdir -p "$build"
+cd "$root"
+
+# the file list of tb/run.sh with the models in place of the two wrappers
+cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
+python3 - > "$build/files.f" <<'PYTHON' || { echo "FAIL build: the file list has no wrapper to replace"; exit 1; }
+import json
+files = json.load(open("design.json"))["files"]
+models = {"rtl/cre_sync.sv": "tb/models/cre_sync.sv", "rtl/cre_reset_sync.sv": "tb/models/cre_reset_sync.sv"}
+if not all(path in files for path in models):
+    raise SystemExit(1)
+print("\n".join(models.get(path, path) for path in files))
+PYTHON
+printf '%s\n' tb/models/fakeram_256x64.v "$cells" tb/cre_tb.sv >> "$build/files.f"
+set -- verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
+  -Wno-TIMESCALEMOD -Wno-ZERODLY -Itb --top-module cre_tb -Mdir "$build/verilator" -f "$build/files.f"
+stamp=$( (echo "$*"; cat $(cat "$build/files.f") tb/cre_tb_*.sv) | sha256sum | cut -d' ' -f1)
+if [ -x "$build/verilator/Vcre_tb" ] && [ "$(cat "$build/stamp" 2>/dev/null)" = "$stamp" ]; then
+  echo "bench unchanged since its last build in $build"
+else
+  echo "building in Verilator with the synchronizer models"
+  rm -f "$build/stamp"
+  if ! "$@" > "$build/verilator.log" 2>&1; then
+    echo "FAIL build, see $build/verilator.log"
+    exit 1
+  fi
+  echo "$stamp" > "$build/stamp"
+fi
+
+runs=""
+for mode in $rings; do
+  for period in $periods; do
+    for seed in $seeds; do
+      for name in $cases; do
+        runs="$runs $name:$period:$seed:$mode"
+        log=$(log_name "$name" "$period" "$seed" "$mode")
+        rm -f "$log" "$log.code" "$log.seconds"
+      done
+    done
+  done
+done
+start=$(date +%s.%N)
+printf '%s\n' $runs | BUILD=$build SYNC_FAULT=$fault SYNC_FAULT_AT=$fault_at CASE_SECONDS=$limit \
+  xargs -P "$jobs" -I{} sh "$0" --one {}
+
+# A run passes when the bench passes and every crossing that the case
+# exercises resolved late at least once; otherwise it proved nothing.
+status=0
+failed=0
+caught=0
+total=0
+for run in $runs; do
+  set -- $(echo "$run" | tr ':' ' ')
+  log=$(log_name "$1" "$2" "$3" "$4")
+  total=$((total + 1))
+  code=$(cat "$log.code" 2>/dev/null || echo none)
+  seconds=$(cat "$log.seconds" 2>/dev/null || echo 0)
+  counts=""
+  reason=""
+  for instance in $instances; do
+    line=$(grep "^FIGURE sync\.$instance " "$log" 2>/dev/null | tail -n 1)
+    if [ -z "$line" ]; then
+      reason="${reason:+$reason, }no figures for $instance"
+      continue
+    fi
+    window=$(echo "$line" | awk '{print $6}')
+    late=$(echo "$line" | awk '{print $8}')
+    counts="$counts $instance $late/$window"
+    for needed in $(required "$1" "$4"); do
+      if [ "$needed" = "$instance" ] && [ "$late" = 0 ]; then
+        reason="${reason:+$reason, }no late sample in $instance ($window in the window)"
+      fi
+    done
+  done
+  if [ "$code" != 0 ]; then
+    reason="exit code $code${reason:+, $reason}"
+  elif ! verdict "$log"; then
+    reason="bench verdict${reason:+, $reason}"
+  fi
+  grep -q '^BENCH FAIL$' "$log" 2>/dev/null && caught=$((caught + 1))
+  if [ -z "$reason" ]; then
+    printf 'pass %-11s %4s ns %-5s seed %-3s %7.2f s %s\n' "$1" "$2" "$4" "$3" "$seconds" "$counts"
+  else
+    printf 'FAIL %-11s %4s ns %-5s seed %-3s %7.2f s  %s, see %s\n' "$1" "$2" "$4" "$3" "$seconds" "$reason" "$log"
+    status=1
+    failed=$((failed + 1))
+  fi
+done
+printf '%s of %s runs failed, %.0f s of wall time, %s at a time\n' "$failed" "$total" \
+  "$(echo "$(date +%s.%N) - $start" | bc)" "$jobs"
+
+# with a faulty model some run must end in the bench's own failure
+if [ -n "$fault" ]; then
+  if [ "$caught" -gt 0 ]; then
+    echo "fault $fault: $caught of $total runs ended BENCH FAIL"
+    exit 0
+  fi
+  echo "FAIL fault $fault: no run ended BENCH FAIL"
+  exit 1
+fi
+exit $status
