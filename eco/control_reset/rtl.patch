--- a/rtl/top/hiu_core_config.sv
+++ b/rtl/top/hiu_core_config.sv
@@ -39,7 +39,7 @@
   output logic [31:0]                   iterations
 );
 
-  localparam logic [32:0] CONFIG_RESET = {1'b1, TOLERANCE_RESET};
+  localparam logic [32:0] CONFIG_RESET = {1'b0, TOLERANCE_RESET};
 
   // Synchronizers
   logic offer_request_sync;
--- a/rtl/top/hiu_ring_node.sv
+++ b/rtl/top/hiu_ring_node.sv
@@ -167,7 +167,7 @@
   // Register updates: a write wins over a reload in the same cycle
   always_ff @(posedge ring_clk) begin
     if (reset) begin
-      control_q <= 1'b1;
+      control_q <= 1'b0;
     end else if (control_write) begin
       control_q <= in_data_q[0];
     end else if (fresh_capture && reload_control_q) begin
