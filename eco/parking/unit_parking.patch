diff -ru a/tests/unit/copier/copier_tb.sv b/tests/unit/copier/copier_tb.sv
--- a/tests/unit/copier/copier_tb.sv	2026-12-25 16:34:04.764932382 +0000
+++ b/tests/unit/copier/copier_tb.sv	2026-12-25 16:34:08.206748941 +0000
@@ -33,6 +33,8 @@
   lane_probe_t [LANE_PROBES-1:0] probes1 = '0;
   logic [STREAMS-1:0]            stream_pending0 = '0;
   logic [STREAMS-1:0]            stream_pending1 = '0;
+  logic                          holding0 = 1'b0;
+  logic                          holding1 = 1'b0;
   logic                          chan_cp_valid;
   logic                          chan_cp_ready = 1'b1;
   logic [COPY_CMD_W-1:0]         chan_cp_hdr;
@@ -318,6 +320,13 @@
     cfg_valid = 1'b0;
   endtask
 
+  function automatic bit streams_live();
+    streams_live = 1'b0;
+    for (int k = 0; k < STREAMS; k++) begin
+      streams_live |= streams[k].live;
+    end
+  endfunction
+
   task automatic start_migration(input int stripe, input int offset);
     resume_stripe = stripe;
     resume_offset = offset;
@@ -385,7 +394,21 @@
       start_migration(32767, 17'h1ffff - 300);
       wait_mode(MODE_MIGRATE, 10000);
       check_fill();
-      wait_mode(MODE_THREE, 20000);
+
+      // a parked request in a lane holds the end until it has left
+      holding1 = 1'b1;
+      for (int waited = 0; waited < 20000 && (status[23:8] != 16'd32768 || streams_live()); waited++) begin
+        @(negedge clk);
+      end
+      repeat (200) @(negedge clk);
+      if (status[23:8] != 16'd32768 || streams_live()) begin
+        fail($sformatf("copy not done with the end held, status %h", status));
+      end
+      if (mode != MODE_MIGRATE) begin
+        fail("migration ended while a lane held a parked request");
+      end
+      holding1 = 1'b0;
+      wait_mode(MODE_THREE, 20);
       if (status != {8'd0, 16'd32768, 8'd3}) begin
         repeat (10) @(negedge clk);
       end
