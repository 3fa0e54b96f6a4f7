--- a/model/murphi/cre_pipeline.m	2026-12-23 07:04:52.300389707 +0000
+++ b/model/murphi/cre_pipeline.m	2026-12-23 07:04:52.302069061 +0000
@@ -9,6 +9,9 @@
   MAX_AHEAD: 7;
   RESUME: 2;
 
+  -- release 1.0 free rule: no request to the stripe in L0 or L1
+  FREE_WAITS_FOR_LANE: false;
+
 type
   line_t: 0..LINES-1;
   pointer_t: 0..LINES;
@@ -74,7 +77,6 @@
   queue: array [entry_t] of hold_entry_t;
   queued: depth_t;
   table_new: boolean;
-  old_lookup: boolean;
 
   -- copier
   started: boolean;
@@ -258,7 +260,6 @@
   undefine queue;
   queued := 0;
   table_new := false;
-  old_lookup := false;
   started := false;
   live := false;
   on_stripe := false;
@@ -291,7 +292,7 @@
   & (!data_ready | (beat_line < LINES
        & exists s: slot_t do slots[s].state = FULL & slots[s].line = beat_line end))
   & (!beat_back | exists s: slot_t do returns[s].beats > 0 end)
-  & (!token | (live & on_stripe & row = ROW_IDLE & !old_lookup & issue < LINES
+  & (!token | (live & on_stripe & row = ROW_IDLE & issue < LINES
        & exists s: slot_t do slots[s].state = FREE end))
 ==>
 var moves: array [stage_t] of boolean;
@@ -463,9 +464,9 @@
     end;
   end;
 
-  -- table row write in a cycle whose L0 holds no request
-  if (row = ROW_START | row = ROW_DONE) & stages[0].kind != REQUEST then
-    old_lookup := stages[1].kind = REQUEST;
+  -- table row write in a cycle whose L0 holds no request and whose L1 is not held
+  if (row = ROW_START | row = ROW_DONE) & stages[0].kind != REQUEST
+     & (stages[1].kind = EMPTY | moves[1]) then
     if row = ROW_DONE then
       table_new := true;
       row := ROW_WAIT;
@@ -476,9 +477,6 @@
   elsif row = ROW_WAIT & row_wait < 2 then
     row_wait := row_wait + 1;
   end;
-  if old_lookup & moves[1] then
-    old_lookup := false;
-  end;
 
   -- west input, release bubble
   bubble := queued > 0 & !release_in_flight()
@@ -579,7 +577,8 @@
   end;
 
   -- freeing a stream clears its hit in L1, so the table decides there
-  if row = ROW_WAIT & row_wait = 2 & !pending() & !old_lookup & !freed then
+  if row = ROW_WAIT & row_wait = 2 & !pending() & !freed
+     & (!FREE_WAITS_FOR_LANE | !(exists s: stage_t do s <= 1 & stages[s].kind = REQUEST end)) then
     if next[1].kind = REQUEST then
       next[1].hit := false;
     end;
@@ -634,6 +633,10 @@
       -> slots[s].data.line = slots[s].line & slots[s].data.version = latest[slots[s].line]
   end;
 
+-- L0 reads the table as it moves, so only L1 holds an entry
+invariant "no open route holds a table entry older than the completion row"
+  completed & stages[1].kind = REQUEST -> stages[1].table_new;
+
 liveness "migration can end"
   completed;
 
