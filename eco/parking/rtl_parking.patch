diff -ru a11/rtl/cre.sv b11/rtl/cre.sv
--- a/rtl/cre.sv	2026-12-25 16:23:09.497020004 +0000
+++ b/rtl/cre.sv	2026-12-25 16:23:16.669133527 +0000
@@ -75,6 +75,8 @@
   lane_probe_t [LANE_PROBES-1:0] probes1;
   logic [STREAMS-1:0]            stream_pending0;
   logic [STREAMS-1:0]            stream_pending1;
+  logic                          holding0;
+  logic                          holding1;
 
   // lanes
   cre_lane #(
@@ -97,6 +99,7 @@
     .tbl_word       (tbl_word),
     .tbl_ack        (tbl_ack0),
     .stream_pending (stream_pending0),
+    .holding        (holding0),
     .probes         (probes0)
   );
 
@@ -120,6 +123,7 @@
     .tbl_word       (tbl_word),
     .tbl_ack        (tbl_ack1),
     .stream_pending (stream_pending1),
+    .holding        (holding1),
     .probes         (probes1)
   );
 
@@ -150,6 +154,8 @@
     .probes1         (probes1),
     .stream_pending0 (stream_pending0),
     .stream_pending1 (stream_pending1),
+    .holding0        (holding0),
+    .holding1        (holding1),
     .chan_cp_valid   (chan_cp_valid),
     .chan_cp_ready   (chan_cp_ready),
     .chan_cp_hdr     (chan_cp_hdr),
diff -ru a11/rtl/cre_copier.sv b11/rtl/cre_copier.sv
--- a/rtl/cre_copier.sv	2026-12-25 16:23:09.497779075 +0000
+++ b/rtl/cre_copier.sv	2026-12-25 16:23:16.668580280 +0000
@@ -22,6 +22,8 @@
   input  lane_probe_t [LANE_PROBES-1:0]       probes1,
   input  logic [STREAMS-1:0]                  stream_pending0,
   input  logic [STREAMS-1:0]                  stream_pending1,
+  input  logic                                holding0,
+  input  logic                                holding1,
 
   output logic                                chan_cp_valid,
   input  logic                                chan_cp_ready,
@@ -858,8 +860,10 @@
     end
   end
 
+  // the migration ends once no lane holds a parked request, so that no request
+  // parks or meets a parked entry in three-way or two-way mode
   assign migration_done = mode == MODE_MIGRATE && next_stripe[15] && live == '0
-                          && table_state == TABLE_IDLE && !dirty_found;
+                          && table_state == TABLE_IDLE && !dirty_found && !holding0 && !holding1;
 
   // stream context updates
   always_ff @(posedge clk) begin
diff -ru a11/rtl/cre_lane.sv b11/rtl/cre_lane.sv
--- a/rtl/cre_lane.sv	2026-12-25 16:23:09.497239144 +0000
+++ b/rtl/cre_lane.sv	2026-12-25 16:23:16.668054246 +0000
@@ -20,6 +20,7 @@
   input  logic [TABLE_WORD_W-1:0]       tbl_word,
   output logic                          tbl_ack,
   output logic [STREAMS-1:0]            stream_pending,
+  output logic                          holding,
   output lane_probe_t [LANE_PROBES-1:0] probes
 );
 
@@ -369,11 +370,31 @@
   assign release_bubble = release_wanted & l0_valid & l1_valid & ~bubble_entering
                         & ~(release_soon & (~l2_valid | ~l3_valid | l3_park));
 
+  // drain: a request that parks behind an entry whose line the copy has passed
+  // would keep every later request to its line parked; the lane takes no request
+  // until every passed entry has left and no earlier request can still park
+  logic chain_park;
+  logic drain;
+  logic drain_done;
+  logic drain_next;
+
+  assign chain_park = l3_valid & l3_park & l3_passed;
+  assign drain_done = ~release_demand & ~l0_valid & ~l1_valid & ~l2_valid & ~(l3_valid & l3_park);
+  assign drain_next = chain_park | (drain & ~drain_done);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      drain <= 1'b0;
+    end else begin
+      drain <= drain_next;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       mesh_ready_q <= 1'b0;
     end else begin
-      mesh_ready_q <= map_known & ~stall_next & reserve_ok & ~table_bubble & ~release_bubble;
+      mesh_ready_q <= map_known & ~stall_next & reserve_ok & ~table_bubble & ~release_bubble & ~drain_next;
     end
   end
 
@@ -398,6 +419,16 @@
     end
   end
 
+  // a parked request is held in the lane: queued, in the release register or parking
+  // in L2 or L3; the copier ends a migration only once neither lane holds one
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      holding <= 1'b0;
+    end else begin
+      holding <= (queue_free != FREE_W'(HOLD_DEPTH)) | release_valid | (l3_valid & l3_park) | (l2_valid & l2_parks);
+    end
+  end
+
   // ordering probes
   always_comb begin
     probes = '0;
