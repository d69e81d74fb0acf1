--- a/rtl/pps_victim.sv
+++ b/rtl/pps_victim.sv
@@ -70,6 +70,7 @@
   logic [DIR_ENTRIES-1:0]            recent_q;
   logic [DIR_ENTRIES-1:0]            earlier_q;
   logic [DIR_ENTRIES-1:0]            blocked_q;
+  logic [DIR_ENTRIES-1:0]            lookup_hit_q;
   logic                              allocating;
 
   logic [LIST-1:0]                   list_valid_q;
@@ -207,8 +208,17 @@
     end
   end
 
+  // Keep the slots that the pair under lookup hits out of stage 1
+  // A waiting pair cancels every pick that it hits, and two such slots could take turns in the tree and
+  // keep a third candidate out of the list for good. The mask comes from a register, a cycle behind the
+  // lookup, so no path runs from the pair into the tree. It needs no reset, since no pair is under
+  // lookup while the directory is in reset and the directory's clock runs then.
+  always_ff @(posedge clk) begin
+    lookup_hit_q <= lookup_hit;
+  end
+
   assign eligible = (~slot_valid | (slot_resident & slot_unreferenced))
-                    & ~(recent_q | blocked_q | in_tree);
+                    & ~(recent_q | blocked_q | lookup_hit_q | in_tree);
 
   // Reduce the slots to eight group winners
   logic [KEY_W:0]    node_key  [1:2*LEAVES-1];
