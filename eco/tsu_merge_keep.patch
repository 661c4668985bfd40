--- a/rtl/tsu_merge.sv
+++ b/rtl/tsu_merge.sv
@@ -215,6 +215,20 @@
   logic [CHANNELS-1:0] tied;
   logic                tie;
 
+  // The equal results that count in the select are kept as nets of their
+  // own, because the ECO moves the base select logic's inputs onto them.
+  (* keep *)
+  logic [PAIRS-1:0]    equal_turn;
+
+  always_comb begin
+    for (int i = 0; i < CHANNELS; i++) begin
+      for (int j = i + 1; j < CHANNELS; j++) begin
+        equal_turn[pair_index(i, j)] = equal_q[pair_index(i, j)]
+                                     & ((tie_ptr < 3'(i)) | (tie_ptr >= 3'(j)));
+      end
+    end
+  end
+
   // tie order, starting after the last tie winner
   always_comb begin
     logic lower_first;
@@ -223,8 +237,7 @@
     end
     for (int i = 0; i < CHANNELS; i++) begin
       for (int j = i + 1; j < CHANNELS; j++) begin
-        lower_first = less_q[pair_index(i, j)]
-                    | (equal_q[pair_index(i, j)] & ((tie_ptr < 3'(i)) | (tie_ptr >= 3'(j))));
+        lower_first = less_q[pair_index(i, j)] | equal_turn[pair_index(i, j)];
         ahead[i][j] = lower_first;
         ahead[j][i] = !lower_first;
       end
