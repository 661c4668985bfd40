--- a/rtl/tsu_merge.sv
+++ b/rtl/tsu_merge.sv
@@ -211,8 +211,19 @@
   // Winner select
   // --------------------------------------------------------------------------
   logic [CHANNELS-1:0] ahead [CHANNELS];
+  logic [CHANNELS-1:1] tie_ge;
+  logic [CHANNELS-1:0] at_or_after;
+  logic [CHANNELS-1:0] tied;
+  logic                tie;
 
-  // tie order, lowest channel first
+  // The last tie winner is held as a thermometer code: tie_ge[k] is set
+  // when its channel is k or higher (all clear after reset, channel 0). A
+  // tie of channels i < j goes to i when the last winner is below i or at
+  // or above j, so each pair's turn is one gate on register outputs and
+  // adds no decode to the select.
+  assign at_or_after = {tie_ge, 1'b1};
+
+  // tie order, starting after the last tie winner
   always_comb begin
     logic lower_first;
     for (int i = 0; i < CHANNELS; i++) begin
@@ -220,7 +231,8 @@
     end
     for (int i = 0; i < CHANNELS; i++) begin
       for (int j = i + 1; j < CHANNELS; j++) begin
-        lower_first = less_q[pair_index(i, j)] | equal_q[pair_index(i, j)];
+        lower_first = less_q[pair_index(i, j)]
+                    | (equal_q[pair_index(i, j)] & (!at_or_after[i] | at_or_after[j]));
         ahead[i][j] = lower_first;
         ahead[j][i] = !lower_first;
       end
@@ -233,6 +245,32 @@
     end
   end
 
+  // heads sharing a key
+  always_comb begin
+    tied = '0;
+    for (int i = 0; i < CHANNELS; i++) begin
+      for (int j = i + 1; j < CHANNELS; j++) begin
+        if (equal_q[pair_index(i, j)] & head_valid[i] & head_valid[j]) begin
+          tied[i] = 1'b1;
+          tied[j] = 1'b1;
+        end
+      end
+    end
+  end
+
+  assign tie = |(tied & pop);
+
+  // At most one channel pops, so the winner is k or higher when any of
+  // the pops k and above is set.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      tie_ge <= '0;
+    end else if (tie) begin
+      for (int k = 1; k < CHANNELS; k++)
+        tie_ge[k] <= |(pop >> k);
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Output register
   // --------------------------------------------------------------------------
