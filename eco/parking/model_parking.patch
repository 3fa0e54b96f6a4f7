diff -ruN a/model/murphi/cre_pipeline.m b/model/murphi/cre_pipeline.m
--- a/model/murphi/cre_pipeline.m	2026-12-26 00:12:29.249794803 +0000
+++ b/model/murphi/cre_pipeline.m	2026-12-26 00:12:29.253708763 +0000
@@ -34,7 +34,8 @@
   route_t: enum { OLD_MAP, NEW_MAP, PARK };
 
   -- hit and table_new are latched into L1, route is known from L2 on,
-  -- passed is set for a request parking in L3
+  -- passed is set for a request parking in L3, and chain for one that parks
+  -- behind a same-line entry with its own route open
   stage_entry_t: record
     kind: kind_t;
     line: line_t;
@@ -44,6 +45,7 @@
     table_new: boolean;
     route: route_t;
     passed: boolean;
+    chain: boolean;
   end;
 
   hold_entry_t: record
@@ -77,6 +79,11 @@
   queue: array [entry_t] of hold_entry_t;
   queued: depth_t;
   table_new: boolean;
+  drain: boolean;
+  three_way: boolean;
+
+  -- set by a chain park until no passed entry is left
+  chain_held: boolean;
 
   -- copier
   started: boolean;
@@ -169,6 +176,9 @@
 
 function window_route(entry: stage_entry_t): route_t;
 begin
+  if three_way then
+    return NEW_MAP;
+  end;
   if !started then
     return OLD_MAP;
   end;
@@ -186,6 +196,30 @@
   return OLD_MAP;
 end;
 
+-- a passed entry waits for release, or an unpassed one latches its passed bit in this cycle
+function release_demand(): boolean;
+begin
+  return exists e: entry_t do
+    e < queued & (queue[e].passed | (on_stripe & queue[e].line < done))
+  end;
+end;
+
+-- same-line match in L2 against the queue and the request parking in L3
+function l2_match(): boolean;
+begin
+  return stages[2].kind = REQUEST
+    & ((exists e: entry_t do e < queued & queue[e].line = stages[2].line end)
+       | (stages[3].kind = REQUEST & stages[3].route = PARK & stages[3].line = stages[2].line));
+end;
+
+-- a parked request is queued, parking in L3 or will park from L2
+function holding(): boolean;
+begin
+  return queued > 0
+    | (stages[3].kind = REQUEST & stages[3].route = PARK)
+    | (stages[2].kind = REQUEST & (stages[2].route = PARK | l2_match()));
+end;
+
 function release_in_flight(): boolean;
 begin
   return exists s: stage_t do stages[s].kind = RELEASE end;
@@ -260,6 +294,9 @@
   undefine queue;
   queued := 0;
   table_new := false;
+  drain := false;
+  three_way := false;
+  chain_held := false;
   started := false;
   live := false;
   on_stripe := false;
@@ -308,8 +345,19 @@
 var line: line_t;
 var read_return: 0..SLOTS;
 var copy_ready: boolean;
+var chain_park: boolean;
+var drain_done: boolean;
+var demand: boolean;
 begin
   copy_ready := true;
+
+  -- drain start and end, from the state at the start of the cycle
+  chain_park := stages[3].kind = REQUEST & stages[3].route = PARK & stages[3].chain;
+  demand := release_demand();
+  drain_done := !demand
+    & !(exists s: stage_t do s <= 2 & stages[s].kind = REQUEST end)
+    & !(stages[3].kind = REQUEST & stages[3].route = PARK);
+
   read_return := SLOTS;
   for s: slot_t do
     if beat_back & returns[s].beats > 0
@@ -396,10 +444,7 @@
     end;
   end;
 
-  -- same-line match in L2 against the queue and the request parking in L3
-  match := stages[2].kind = REQUEST
-    & ((exists e: entry_t do e < queued & queue[e].line = stages[2].line end)
-       | (stages[3].kind = REQUEST & stages[3].route = PARK & stages[3].line = stages[2].line));
+  match := l2_match();
 
   -- L4 to L5
   if moves[4] then
@@ -424,6 +469,7 @@
       pop_queue(oldest);
     elsif stages[3].route = PARK then
       assert queued < DEPTH "hold queue overflow";
+      assert !three_way "hold entry inserted outside migrate mode";
       queue[queued].line := stages[3].line;
       queue[queued].write := stages[3].write;
       queue[queued].ahead := stages[3].ahead;
@@ -440,6 +486,7 @@
     if stages[2].kind = REQUEST then
       if match | stages[2].route = PARK then
         next[3].passed := stages[2].route = NEW_MAP;
+        next[3].chain := match & stages[2].route = NEW_MAP;
         next[3].route := PARK;
       end;
     end;
@@ -483,11 +530,13 @@
     & exists e: entry_t do e < queued & queue[e].passed end;
   ready := (stages[0].kind = EMPTY | moves[0]) & !bubble
     & row != ROW_START & row != ROW_DONE
-    & DEPTH - queued >= requests_before_queue() + 1;
+    & DEPTH - queued >= requests_before_queue() + 1
+    & !drain;
   if bubble & (stages[0].kind = EMPTY | moves[0]) then
     next[0].kind := RELEASE;
   end;
   if arrival != 0 & ready then
+    assert !chain_held "lane takes a request before the passed entries of a drain leave";
     line := 2 + (arrival - 1) / 2;
     next[0].ahead := 0;
     for k: stage_t do
@@ -589,6 +638,8 @@
     row := ROW_IDLE;
   end;
 
+  drain := chain_park | (drain & !drain_done);
+  chain_held := chain_park | (chain_held & demand);
   stages := next;
 end;
 end;
@@ -620,6 +671,15 @@
   freed := false;
 end;
 
+-- or the stream was the last, and the migration ends once the lane holds no parked request
+rule "end"
+  freed & !live & !holding()
+==>
+begin
+  three_way := true;
+  freed := false;
+end;
+
 -- checks
 invariant "current data at the mapped location"
   forall l: line_t do
@@ -642,3 +702,9 @@
 
 liveness "hold queue can drain"
   queued = 0;
+
+invariant "no request parks outside migrate mode"
+  three_way -> !holding();
+
+liveness "drain can end"
+  !drain;
