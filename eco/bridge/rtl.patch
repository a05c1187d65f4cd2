--- a/rtl/srch.sv
+++ b/rtl/srch.sv
@@ -119,15 +119,20 @@
     .q    (ahb_in_reset)
   );
 
-  // resets to "core running", so that the first address phase after hresetn is served; a core that is in fact
-  // in reset shows up two hclk edges later, and a transfer then in flight ends with ERROR
+  // Holds "core running" and resets to 0, so that after hresetn the hclk side takes the core as in reset until it has
+  // seen core_rst_n high on two hclk edges, and never issues a request on an assumed view of the core reset. The two
+  // flops keep the instance name and reset value of the earlier releases.
+  logic core_running_h;
+
   synchronizer #(.STAGES(2), .RESET_VALUE(1'b0)) u_core_reset_to_hclk (
     .clk  (clk_h),
     .rst_n(hresetn),
-    .d    (~core_rst_n),
-    .q    (core_in_reset_h)
+    .d    (core_rst_n),
+    .q    (core_running_h)
   );
 
+  assign core_in_reset_h = ~core_running_h;
+
   // lane receivers
   logic [3:0]  lane_data_port [4];
   logic [3:0]  lane_ctl_port;
