diff -ruN a/tb/cre_tb_recovery_resets.sv b/tb/cre_tb_recovery_resets.sv
--- a/tb/cre_tb_recovery_resets.sv	2026-12-25 05:35:27.284947226 +0000
+++ b/tb/cre_tb_recovery_resets.sv	2026-12-25 06:22:27.994567501 +0000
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
diff -ruN a/tb/run_resets.sh b/tb/run_resets.sh
--- a/tb/run_resets.sh	2026-12-25 05:35:27.285412778 +0000
+++ b/tb/run_resets.sh	2026-12-25 06:22:27.995173205 +0000
@@ -8,7 +8,7 @@
 jobs=${JOBS:-3}
 threads=${VERILATOR_JOBS:-3}
 limit=${CASE_SECONDS:-900}
-all="reload_reset resume_reset ring_reload ring_resume ring_start ring_crossing reload_resumed resume_kept ring_pace resume_dropped start_dropped"
+all="reload_reset resume_reset ring_reload ring_resume ring_start ring_crossing reload_resumed resume_kept ring_pace resume_dropped start_dropped status_moved ring_kept"
 
 arguments() {
   case $1 in
@@ -23,6 +23,8 @@
     ring_pace) echo "+test=resets_ring_reload +fault=ring_pace +expect=pace" ;;
     resume_dropped) echo "+test=resets_ring_resume +fault=resume_dropped +expect=lost" ;;
     start_dropped) echo "+test=resets_ring_start +fault=start_dropped +expect=start" ;;
+    status_moved) echo "+test=resets_resume +fault=status_moved +expect=status" ;;
+    ring_kept) echo "+test=resets_ring_reload +fault=ring_kept +expect=ring" ;;
     *) return 1 ;;
   esac
 }
