--- a/rtl/zfsq.sv
+++ b/rtl/zfsq.sv
@@ -248,6 +248,7 @@
   logic [STREAMS-1:0]  failed;
   logic                eg_credits_full;
   logic                in_stalled;
+  logic                drain_park_wait;
   logic                merge_sweep_done;
   logic                park_sweep_done;
   logic                sweep_done;
@@ -300,6 +301,7 @@
     .drain_stop_final    (drain_stop_final),
     .drain_stream        (merge_drain_stream),
     .drain_stop_live     (drain_stop_live),
+    .drain_park_wait     (drain_park_wait),
     .discard_done_valid  (discard_done_valid),
     .discard_done_stream (discard_done_stream),
     .ev_stall            (ev_stall),
@@ -503,6 +505,7 @@
     .drain_stop_final    (drain_stop_final),
     .drain_stop_ack      (drain_stop_ack),
     .drain_stop_live     (drain_stop_live),
+    .drain_park_wait     (drain_park_wait),
     .discard_active      (discard_active),
     .discard_done_valid  (discard_done_valid),
     .discard_done_stream (discard_done_stream),
--- a/rtl/zfsq_classifier.sv
+++ b/rtl/zfsq_classifier.sv
@@ -52,6 +52,7 @@
   input  logic                drain_stop_final,
   input  logic [STREAM_W-1:0] drain_stream,
   output logic                drain_stop_live,
+  output logic                drain_park_wait,
   input  logic                discard_done_valid,
   input  logic [STREAM_W-1:0] discard_done_stream,
 
@@ -337,6 +338,10 @@
   assign block_discard = (i1_valid & i1_park & (i1_stream == discard_done_stream)) |
                          (i0_valid & decide_park & (i0_stream == discard_done_stream));
   assign drain_stop_live = drain_stop_ack & drain_stop_final & ~block_drain;
+
+  // A first beat of the draining stream waits for a parking slot, so its final stop is refused until
+  // a drain of another stream frees one
+  assign drain_park_wait = stall_wait & block_drain;
   assign stop_clear = drain_stop_live;
   assign discard_clear = discard_done_valid & ~block_discard;
   assign backlog_set = i0_advance & decide_first & decide_park;
--- a/rtl/zfsq_refill.sv
+++ b/rtl/zfsq_refill.sv
@@ -36,6 +36,7 @@
   output logic         drain_stop_final,
   input  logic         drain_stop_ack,
   input  logic         drain_stop_live,
+  input  logic         drain_park_wait,
   output logic         discard_active,
   output logic         discard_done_valid,
   output logic [7:0]   discard_done_stream,
@@ -624,7 +625,8 @@
     next_find <= 1'b0;
     next_find_ring <= '0;
     for (int i = SLOTS - 1; i >= 0; i--) begin
-      if (landing_state[i] == SLOT_USED && landing_stream[i] == window_stream[0] && landing_index[i] == pop_index) begin
+      if (landing_state[i] == SLOT_USED && landing_stream[i] == window_stream[0] && landing_index[i] == pop_index
+          && !(landing_error[i] && landing_tries[i] == 2'(zfsq_pkg::REFILL_TRIES - 1))) begin
         pop_find <= 1'b1;
         pop_find_slot <= i[4:0];
       end
@@ -756,8 +758,11 @@
             drain_state <= DRAIN_STOP;
             stop_final <= 1'b0;
           end else if (final_now) begin
+            // The classifier refuses a final stop while a first beat of the stream waits for a
+            // parking slot, which only another drain can free. So the turn ends instead while
+            // another stream waits.
             drain_state <= DRAIN_STOP;
-            stop_final <= 1'b1;
+            stop_final <= ~(drain_park_wait & others_waiting & ~window_discard[0]);
           end
         end
         DRAIN_STOP: begin
@@ -789,7 +794,9 @@
           end
         end
       endcase
-      if (drain_state == DRAIN_RUN && ((present_consume) || (phead_pop && phead_gclose)) && turn_count != 4'hf) begin
+      // A discard's turn never ends, so it counts nothing and keeps a whole turn's room for fetches.
+      if (drain_state == DRAIN_RUN && ((present_consume) || (phead_pop && phead_gclose)) && turn_count != 4'hf
+          && !window_discard[0]) begin
         turn_count <= turn_count + 4'd1;
       end
     end
@@ -914,7 +921,9 @@
           if (!r_done_error || r_discard) begin
             landing_state[r_slot] <= SLOT_LANDED;
           end else if (fail_now) begin
-            landing_state[r_slot] <= SLOT_FREE;
+            // A record that failed for good keeps its slot, as used but never popped, until its stream
+            // leaves the window, so that the pop of the record before it finds it as the successor.
+            landing_state[r_slot] <= SLOT_USED;
           end else begin
             landing_state[r_slot] <= SLOT_REREAD;
           end
@@ -1032,6 +1041,11 @@
                          & (find_entry(scan_stream, window_valid, window_stream) == NONE);
   assign insert_stream = scan_stream;
 
+  // A stream that faults or fails in the cycle of its insert is inserted as leaving.
+  logic insert_leaves;
+
+  assign insert_leaves = (fault_valid & (fault_stream == insert_stream)) | (fail_event & (fail_stream == insert_stream));
+
   // scan of the pending set, sixteen streams a cycle
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -1170,9 +1184,12 @@
         new_descriptor_wait[walk_entry[IW-1:0]] = 1'b1;
       end
     end
-    if (descriptor_return && descriptor_now != NONE) begin
-      new_cursor[descriptor_now[IW-1:0]] = desc_rd_next;
-      new_descriptor_wait[descriptor_now[IW-1:0]] = 1'b0;
+    // An entry that left with its read out and came back waits for no descriptor, and ignores it.
+    for (int k = 0; k < WINDOW; k++) begin
+      if (descriptor_return && descriptor_now == entry_t'(k) && window_descriptor_wait[k]) begin
+        new_cursor[k] = desc_rd_next;
+        new_descriptor_wait[k] = 1'b0;
+      end
     end
 
     // a dropped youngest record is fetched again later
@@ -1242,7 +1259,7 @@
           new_valid[k] = 1'b1;
           new_stream[k] = insert_stream;
           new_discard[k] = failed[insert_stream];
-          new_leave[k] = 1'b0;
+          new_leave[k] = insert_leaves;
           new_read[k] = READ_ASK;
           new_cursor[k] = '0;
           new_unfetched[k] = '0;
