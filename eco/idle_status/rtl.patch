--- a/rtl/top/hiu_core_config.sv
+++ b/rtl/top/hiu_core_config.sv
@@ -16,6 +16,7 @@
   // Events
   input  logic [1:0]                    returned,
   input  logic                          retired,
+  input  logic                          drained,
 
   // Configuration for the core
   output logic                          enable,
@@ -30,7 +31,7 @@
 
   // Crossing to the ring node
   output logic                          snapshot_request,
-  output logic [96:0]                   snapshot_data,
+  output logic [97:0]                   snapshot_data,
   input  logic                          snapshot_acknowledge,
   input  logic                          snapshot_ask,
 
@@ -156,13 +157,13 @@
   // that finds the previous handshake unfinished is skipped.
   logic        snapshot_request_q;
   logic        load;
-  logic [96:0] snapshot_q;
+  logic [97:0] snapshot_q;
 
   assign load = quiet_q && !snapshot_request_q && !snapshot_acknowledge_sync && !reset && (expiry || snapshot_ask_sync);
 
   always_ff @(posedge clk) begin
     if (load) begin
-      snapshot_q <= {config_q, counters};
+      snapshot_q <= {!config_q[32] && drained, config_q, counters};
     end
   end
 
--- a/rtl/top/hiu_intake.sv
+++ b/rtl/top/hiu_intake.sv
@@ -18,6 +18,8 @@
   input  logic                          req_last,
   input  logic [255:0]                  req_data,
   output logic                          req_ready,
+  output logic                          intake_empty,
+  output logic                          reserved,
 
   // Configuration
   input  logic                          enable,
@@ -163,6 +165,10 @@
 
   assign req_ready = req_ready_q;
 
+  // Nothing taken at this edge or awaited, and the next slot reserved
+  assign intake_empty = reserve_valid_q && !req_ready_q && !expect_second_q;
+  assign reserved = reserve_valid_q;
+
   // Bank requests. The slot turns READY a cycle after its last write, which
   // keeps the SRAM priority chain out of the bitmap's update.
   logic [1:0] loaded_q;
--- a/rtl/top/hiu_ring_node.sv
+++ b/rtl/top/hiu_ring_node.sv
@@ -29,7 +29,7 @@
 
   // Crossing from the core
   input  logic        snapshot_request,
-  input  logic [96:0] snapshot_data,
+  input  logic [97:0] snapshot_data,
   output logic        snapshot_acknowledge,
   output logic        snapshot_ask
 );
@@ -164,6 +164,17 @@
   assign snapshot_acknowledge = snapshot_acknowledge_q;
   assign snapshot_ask = restore_pending_q;
 
+  // Idle, as the core last sampled it
+  logic idle_q;
+
+  always_ff @(posedge ring_clk) begin
+    if (reset) begin
+      idle_q <= 1'b0;
+    end else if (capture) begin
+      idle_q <= snapshot_data[97];
+    end
+  end
+
   // Register updates: a write wins over a reload in the same cycle
   always_ff @(posedge ring_clk) begin
     if (reset) begin
@@ -239,7 +250,7 @@
   always_comb begin
     case (packet_address_q)
       ADDRESS_ID: response = BLOCK_ID;
-      ADDRESS_CONTROL: response = {31'd0, packet_write_q ? in_data_q[0] : control_q};
+      ADDRESS_CONTROL: response = {30'd0, idle_q, packet_write_q ? in_data_q[0] : control_q};
       ADDRESS_TOLERANCE: response = packet_write_q ? in_data_q : registers_q[31:0];
       ADDRESS_ITERATIONS: response = registers_q[63:32];
       ADDRESS_RETIRED: response = registers_q[95:64];
--- a/rtl/top/hiu_top.sv
+++ b/rtl/top/hiu_top.sv
@@ -60,19 +60,24 @@
   logic             offer_acknowledge;
   logic             config_ask;
   logic             snapshot_request;
-  logic [96:0]      snapshot_data;
+  logic [97:0]      snapshot_data;
   logic             snapshot_acknowledge;
   logic             snapshot_ask;
   logic [1:0]       returned;
   logic [1:0]       freed;
   logic [9:0]       sample_timer;
   logic [31:0]      iterations;
+  logic             intake_empty;
+  logic             reserved;
+  logic             slots_free_q;
+  logic             drained;
 
   hiu_core_config u_core_config (
     .clk                  (core_clk),
     .reset                (reset),
     .returned             (returned),
     .retired              (freed != 2'd0),
+    .drained              (drained),
     .enable               (enable),
     .config_ready         (config_ready),
     .lane_tolerance       (lane_tolerance),
@@ -131,6 +136,8 @@
     .req_last         (req_last),
     .req_data         (req_data),
     .req_ready        (req_ready),
+    .intake_empty     (intake_empty),
+    .reserved         (reserved),
     .enable           (enable),
     .config_ready     (config_ready),
     .free_found       (free_found),
@@ -149,6 +156,20 @@
     .state_write_data (state_write_data)
   );
 
+  // The block holds no ray when every slot is free but the one that the
+  // intake has reserved ahead of the next request. The reservation lowers
+  // one bank's count to 255 even in an idle block, and a count never
+  // exceeds 256, so bit 8 marks a full bank and bits 7:0 all ones the other.
+  // The slot term is registered, because the counts lie at the far end of
+  // the spine from the snapshot. A ray that is taken meanwhile is still in
+  // the intake, or has just cleared the reservation, which the intake's
+  // term of the sample's own cycle sees.
+  always_ff @(posedge core_clk) begin
+    slots_free_q <= reserved && ((free_count[1][8] && &free_count[0][7:0]) || (free_count[0][8] && &free_count[1][7:0]));
+  end
+
+  assign drained = intake_empty && slots_free_q;
+
   // Hit engine
   logic [1:0]                 done_found;
   logic [1:0]                 hit_state_free;
--- a/rtl/top/hiu_top_pkg.sv
+++ b/rtl/top/hiu_top_pkg.sv
@@ -25,7 +25,7 @@
   localparam int COPY_LOADS = 24;
 
   // Configuration ring
-  localparam logic [31:0] BLOCK_ID = 32'h4849_5501;
+  localparam logic [31:0] BLOCK_ID = 32'h4849_5502;
   localparam logic [31:0] TOLERANCE_RESET = 32'h3880_0000;
   localparam int SAMPLE_CYCLES = 768;
   localparam int QUIET_CYCLES = 24;
