--- a/rtl/pps_victim.sv
+++ b/rtl/pps_victim.sv
@@ -70,6 +70,8 @@
   logic [DIR_ENTRIES-1:0]            recent_q;
   logic [DIR_ENTRIES-1:0]            earlier_q;
   logic [DIR_ENTRIES-1:0]            blocked_q;
+  logic [DIR_ENTRIES-1:0]            lookup_hit_q;
+  logic                              free_outside_q;
   logic                              allocating;
 
   logic [LIST-1:0]                   list_valid_q;
@@ -207,8 +209,28 @@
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
+
+  // Note a free slot outside the list
+  // Such a slot is neither allocated nor held in the list, and the pick counts as outside. The flag is
+  // set through a reset or an invalidation, when no slot is valid, and it needs no reset of its own.
+  logic free_outside;
+
+  assign free_outside = |(~slot_valid & ~alloc_slots & ~blocked_next) || (pick_valid_q && pick_key_q[AGE_W]);
+
+  always_ff @(posedge clk) begin
+    free_outside_q <= rst || clear || free_outside;
+  end
 
   // Reduce the slots to eight group winners
   logic [KEY_W:0]    node_key  [1:2*LEAVES-1];
@@ -251,6 +273,18 @@
     end
   end
 
+  // Refuse a valid pick while a free slot lies outside the list
+  // A free slot leaves the list only when it is allocated, or when a free pick replaces it, so once the
+  // flag is clear it stays clear until the next invalidation, and a valid slot that passes stage 2
+  // afterwards finds every free slot in the list. The pick is free exactly when a valid group winner is.
+  logic [GROUPS-1:0] group_free;
+
+  always_comb begin
+    for (int g = 0; g < GROUPS; g++) begin
+      group_free[g] = group_valid_q[g] && group_key_q[g][AGE_W];
+    end
+  end
+
   // Reduce the group winners to one pick
   logic [KEY_W:0]      final_key   [1:2*GROUPS-1];
   logic [SLOT_W-1:0]   final_slot  [1:2*GROUPS-1];
@@ -282,7 +316,7 @@
       pick_group_q <= '0;
       pick_hot_q   <= '0;
     end else begin
-      pick_valid_q <= final_key[1][KEY_W];
+      pick_valid_q <= final_key[1][KEY_W] && (|group_free || !free_outside_q);
       pick_key_q   <= final_key[1][KEY_W-1:0];
       pick_slot_q  <= final_slot[1];
       pick_steps_q <= 2'(group_step_q) + 2'(allocating);
