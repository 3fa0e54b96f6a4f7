--- a/tests/unit/copier/copier_tb.sv
+++ b/tests/unit/copier/copier_tb.sv
@@ -511,7 +511,7 @@
       toggle_phase = -1;
 
     end else if (test == "probes") begin
-      // lane requests that hold reads, writes and a stream free
+      // lane requests that hold reads and writes, and parked entries that hold a stream free
       logic [31:0] base;
       logic [31:0] blocked_read;
       logic [31:0] blocked_write;
@@ -553,15 +553,12 @@
       probes1[6] = '0;
       hold_probe(1, 0, 1'b0, 1'b0, 1'b0, base + 5);
       stream_pending0[0] = 1'b0;
-      repeat (500) @(negedge clk);
-      if (free_cycle.exists(40)) begin
-        fail("stream freed over an undecided request of its stripe");
-      end
-      probes1[0] = '0;
+      // an undecided request of the stripe no longer holds the free
       repeat (500) @(negedge clk);
       if (!free_cycle.exists(40)) begin
-        fail("stream of stripe 40 not freed");
+        fail("stream of stripe 40 not freed while an undecided request of its stripe is held");
       end
+      probes1[0] = '0;
 
     end else begin
       fail({"unknown test ", test});
