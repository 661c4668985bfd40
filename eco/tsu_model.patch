--- a/model/tsu_model.sv
+++ b/model/tsu_model.sv
@@ -637,18 +637,41 @@
   event_t     merge_out;
   logic       merge_any;
   logic [2:0] merge_pick;
+  logic [2:0] tie_ptr;
+  logic       merge_tie;
 
-  // equal keys leave in channel order
+  // equal keys leave in turn, starting after the last tie winner
   always_comb begin
-    merge_any  = 1'b0;
-    merge_pick = 3'd0;
-    for (int c = 0; c < CHANNELS; c++) begin
-      if (queue_count[c] != 3'd0) begin
-        if (!merge_any || precedes(queue[c][0], queue[merge_pick][0]))
-          merge_pick = 3'(c);
+    logic [2:0] lowest;
+    logic [2:0] c;
+    int         equal_heads;
+    merge_any   = 1'b0;
+    lowest      = 3'd0;
+    for (int k = 0; k < CHANNELS; k++) begin
+      if (queue_count[k] != 3'd0) begin
+        if (!merge_any || precedes(queue[k][0], queue[lowest][0]))
+          lowest = 3'(k);
         merge_any = 1'b1;
       end
     end
+    merge_pick  = lowest;
+    equal_heads = 0;
+    for (int k = 1; k <= CHANNELS; k++) begin
+      c = tie_ptr + 3'(k);
+      if (merge_any && queue_count[c] != 3'd0 && !precedes(queue[lowest][0], queue[c][0])) begin
+        if (equal_heads == 0)
+          merge_pick = c;
+        equal_heads++;
+      end
+    end
+    merge_tie = equal_heads > 1;
+  end
+
+  always_ff @(posedge core_clk or negedge core_rst_int_n) begin
+    if (!core_rst_int_n)
+      tie_ptr <= 3'd0;
+    else if (merge_tie)
+      tie_ptr <= merge_pick;
   end
 
   always_ff @(posedge core_clk or negedge core_rst_int_n) begin
