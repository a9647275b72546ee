--- a/rtl/top/hiu_ring_node.sv
+++ b/rtl/top/hiu_ring_node.sv
@@ -6,7 +6,9 @@
 // write. CONTROL.enable and TOLERANCE are offered to the core after every
 // write and whenever the core asks; the counters and, after a ring reset,
 // the core's configuration come back in the core's snapshot. The packet
-// framing runs through reset, so a packet cut by the reset is dropped whole.
+// framing runs through reset, so a packet cut by the reset is dropped whole,
+// and a packet whose header has left delays the reset until its data beat
+// has followed.
 module hiu_ring_node
   import hiu_top_pkg::*;
 #(
@@ -54,8 +56,6 @@
     .rst_n_sync (rst_n_sync)
   );
 
-  assign reset = !rst_n_sync;
-
   // Synchronizers
   logic snapshot_request_sync;
   logic config_ask_sync;
@@ -115,6 +115,12 @@
     end
   end
 
+  // A header that left at the edge that asserted the synchronized reset
+  // still has its data beat at the pin. The node then takes the reset one
+  // edge later, as if the pin had fallen a cycle later, so that ring_out
+  // never carries a header alone.
+  assign reset = !rst_n_sync && !(packet_live_q && data_expected_q && in_valid_q);
+
   always_ff @(posedge ring_clk) begin
     packet_for_node_q <= header_for_node;
     packet_write_q <= header_op == OP_WRITE;
