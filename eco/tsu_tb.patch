--- a/tb/tsu_tb.sv
+++ b/tb/tsu_tb.sv
@@ -2885,6 +2885,11 @@
   endtask
 
   // ==========================================================================
+  // Rotating tie priority of the second stepping
+  // ==========================================================================
+  `include "eco_rotation.svh"
+
+  // ==========================================================================
   // Dut against model
   // ==========================================================================
   function automatic void cmp(input string port, input logic [63:0] d, input logic [63:0] r);
@@ -3031,6 +3036,7 @@
       "chanen":   test_chanen();
       "regs":     test_regs();
       "random":   test_random();
+      "rotation": test_rotation();
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
   end
