diff -ruN a/tb/cre_tb_recovery_resets.sv b/tb/cre_tb_recovery_resets.sv
--- a/tb/cre_tb_recovery_resets.sv	2026-12-25 08:56:44.972639408 +0000
+++ b/tb/cre_tb_recovery_resets.sv	2026-12-25 08:56:45.123762861 +0000
@@ -56,7 +56,8 @@
     wait_ready_open();
     ring_read(STATUS, data);
     if (first) begin
-      kept_status = data;
+      // a wrong record makes the comparison below see a STATUS that moved
+      kept_status = fault == "status_moved" ? data ^ 32'h100 : data;
       kept_stripe = data[23:8];
       check_status(data);
     end else if (data !== kept_status)
@@ -133,7 +134,9 @@
   // ring reset, then the registers as the specification leaves them
   task automatic ring_reset_checked(input real phase, input bit before_start);
     logic [31:0] data;
-    ring_reset(phase);
+    // without the pulse the ring keeps its registers, which the reads below must catch
+    if (fault != "ring_kept")
+      ring_reset(phase);
     ring_reset_times = joined(ring_reset_times, $sformatf("%0d", cycle));
     ring_step(4);
     ring_wait();
diff -ruN a/tb/run_recovery.sh b/tb/run_recovery.sh
--- a/tb/run_recovery.sh	2026-12-25 08:56:45.108114176 +0000
+++ b/tb/run_recovery.sh	2026-12-25 08:56:45.245395306 +0000
@@ -9,7 +9,7 @@
 jobs=${JOBS:-4}
 # wall-clock limit of one case, beside the bench's own watchdog
 limit=${CASE_SECONDS:-900}
-all="streams last_write last_done queue_full crossing_a crossing_b early_release stale_pace bad_resume narrow_reload fill_reset fill_status reload_reset resume_reset ring_reload ring_resume ring_start ring_crossing reload_resumed resume_kept ring_pace resume_dropped start_dropped"
+all="streams last_write last_done queue_full crossing_a crossing_b early_release stale_pace bad_resume narrow_reload fill_reset fill_status reload_reset resume_reset ring_reload ring_resume ring_start ring_crossing reload_resumed resume_kept ring_pace resume_dropped start_dropped status_moved ring_kept"
 
 arguments() {
   case $1 in
@@ -36,6 +36,8 @@
     ring_pace) echo "+test=resets_ring_reload +fault=ring_pace +expect=pace" ;;
     resume_dropped) echo "+test=resets_ring_resume +fault=resume_dropped +expect=lost" ;;
     start_dropped) echo "+test=resets_ring_start +fault=start_dropped +expect=start" ;;
+    status_moved) echo "+test=resets_resume +fault=status_moved +expect=status" ;;
+    ring_kept) echo "+test=resets_ring_reload +fault=ring_kept +expect=ring" ;;
     *) return 1 ;;
   esac
 }
