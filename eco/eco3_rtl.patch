--- a/rtl/zfsq_refill.sv
+++ b/rtl/zfsq_refill.sv
@@ -789,7 +789,9 @@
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
@@ -1032,6 +1034,11 @@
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
@@ -1170,9 +1177,12 @@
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
@@ -1242,7 +1252,7 @@
           new_valid[k] = 1'b1;
           new_stream[k] = insert_stream;
           new_discard[k] = failed[insert_stream];
-          new_leave[k] = 1'b0;
+          new_leave[k] = insert_leaves;
           new_read[k] = READ_ASK;
           new_cursor[k] = '0;
           new_unfetched[k] = '0;
