--- a/rtl/tsu_merge.sv
+++ b/rtl/tsu_merge.sv
@@ -223,6 +223,20 @@
   // adds no decode to the select.
   assign at_or_after = {tie_ge, 1'b1};
 
+  // The equal results that count in the select are kept as nets of their
+  // own, because the ECO moves the base select logic's inputs onto them.
+  (* keep *)
+  logic [PAIRS-1:0]    equal_turn;
+
+  always_comb begin
+    for (int i = 0; i < CHANNELS; i++) begin
+      for (int j = i + 1; j < CHANNELS; j++) begin
+        equal_turn[pair_index(i, j)] = equal_q[pair_index(i, j)]
+                                     & (!at_or_after[i] | at_or_after[j]);
+      end
+    end
+  end
+
   // tie order, starting after the last tie winner
   always_comb begin
     logic lower_first;
@@ -231,8 +245,7 @@
     end
     for (int i = 0; i < CHANNELS; i++) begin
       for (int j = i + 1; j < CHANNELS; j++) begin
-        lower_first = less_q[pair_index(i, j)]
-                    | (equal_q[pair_index(i, j)] & (!at_or_after[i] | at_or_after[j]));
+        lower_first = less_q[pair_index(i, j)] | equal_turn[pair_index(i, j)];
         ahead[i][j] = lower_first;
         ahead[j][i] = !lower_first;
       end
