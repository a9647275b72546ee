--- a/tb/top/hiu_top_tb.sv
+++ b/tb/top/hiu_top_tb.sv
@@ -814,6 +814,11 @@
   logic [31:0] sink_header;
   int sink_header_cycle;
 
+  // Packet presented at a planned edge, whatever the pin
+  packet_t timed_packet;
+  int timed_edge;
+  int timed_sent_edge;
+
   // CONTROL.idle: the bit of each response by packet, the time to use of the
   // last CONTROL write, and the core cycle at the ring's last fall
   bit idle_of [int];
@@ -1073,8 +1078,15 @@
 
       // Sink
       if (ring_reset_acted()) begin
-        if (ring_out_valid !== 1'b0) begin
+
+        // A header that left at the second edge after the fall holds off the
+        // node's reset by one edge, so its data beat is sampled here.
+        if (ring_pin_low && ring_cycle == ring_fall_cycle + 4 && sink_has_header && ring_out_valid === 1'b1) begin
+          packet_out(sink_header, ring_out_data, sink_header_cycle);
+        end else if (ring_out_valid !== 1'b0) begin
           fail($sformatf("ring_out_valid %b while the ring node is in reset", ring_out_valid));
+        end else if (sink_has_header) begin
+          fail($sformatf("ring header %h without its data beat in the next cycle", sink_header));
         end
         sink_has_header = 1'b0;
       end else if (ring_started) begin
@@ -1094,7 +1106,7 @@
           sink_has_header = 1'b0;
           if (ring_out_valid === 1'b1) begin
             packet_out(sink_header, ring_out_data, sink_header_cycle);
-          end else if (!ring_pin_low) begin
+          end else begin
             fail($sformatf("ring header %h without its data beat in the next cycle", sink_header));
           end
         end
@@ -1169,6 +1181,14 @@
         ring_in_valid <= 1'b1;
         ring_in_data <= sending.data;
         sending_data = 1'b0;
+      end else if (ring_cycle == timed_edge) begin
+        sending = timed_packet;
+        timed_edge = -1;
+        timed_sent_edge = ring_cycle;
+        ring_in_valid <= 1'b1;
+        ring_in_data <= sending.header;
+        sending_data = 1'b1;
+        sent_at[sending.number] = ring_cycle + 1;
       end else if (ring_gap_left > 0) begin
         ring_gap_left--;
         ring_in_valid <= 1'b0;
@@ -2009,6 +2029,8 @@
     expect_register(ADDRESS_TOLERANCE, TOLERANCE_OTHER);
     feeding = 1'b0;
     drain(8000);
+
+    ring_reset_sweep(TOLERANCE_OTHER);
     check_counters_idle();
   endtask
 
@@ -2417,6 +2439,164 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // Packets cut by a ring reset
+  //--------------------------------------------------------------------------
+
+  // Edges that drive ring_rst_n low, counted from the edge that presents a
+  // packet's header
+  localparam int SWEEP_FIRST_OFFSET = -3;
+  localparam int SWEEP_LAST_OFFSET = 4;
+
+  // Packet kinds
+  localparam int KIND_FORWARD_READ = 0;
+  localparam int KIND_FORWARD_WRITE = 1;
+  localparam int KIND_READ = 2;
+  localparam int KIND_WRITE = 3;
+  localparam int KIND_RESPONSE = 4;
+  localparam int KIND_OTHER = 5;
+  localparam int SWEEP_KINDS = 6;
+
+  int sweep_whole [SWEEP_KINDS];
+  int sweep_dropped [SWEEP_KINDS];
+
+  function automatic string kind_name(input int kind);
+    case (kind)
+      KIND_FORWARD_READ: return "forwarded read";
+      KIND_FORWARD_WRITE: return "forwarded write";
+      KIND_READ: return "read";
+      KIND_WRITE: return "write";
+      KIND_RESPONSE: return "response";
+      default: return "op 0";
+    endcase
+  endfunction
+
+  function automatic packet_t sweep_packet(input int kind, input logic [31:0] data, input int number);
+    packet_t packet;
+    packet = '{header: 32'd0, data: data, expect_header: 32'd0, expect_data: data, check_data: 1'b1,
+               optional: 1'b1, in_reset: 1'b0, number: number};
+    case (kind)
+      KIND_FORWARD_READ: begin
+        packet.header = header_of(OP_READ, 2, ADDRESS_CONTROL);
+        packet.expect_header = header_of(OP_READ, 1, ADDRESS_CONTROL);
+      end
+      KIND_FORWARD_WRITE: begin
+        packet.header = header_of(OP_WRITE, 1, ADDRESS_TOLERANCE);
+        packet.expect_header = header_of(OP_WRITE, 0, ADDRESS_TOLERANCE);
+      end
+      KIND_READ: begin
+        packet.header = header_of(OP_READ, 0, ADDRESS_ID);
+        packet.expect_header = header_of(OP_RESPONSE, 0, ADDRESS_ID);
+        packet.expect_data = ID_VALUE;
+      end
+      KIND_WRITE: begin
+        // The response carries the written value, also when the reset
+        // clears the register right after it
+        packet.header = header_of(OP_WRITE, 0, ADDRESS_TOLERANCE);
+        packet.expect_header = header_of(OP_RESPONSE, 0, ADDRESS_TOLERANCE);
+      end
+      KIND_RESPONSE: begin
+        packet.header = header_of(OP_RESPONSE, 0, ADDRESS_TOLERANCE);
+        packet.expect_header = packet.header;
+      end
+      default: begin
+        packet.header = header_of(OP_OTHER, 3, 8'h42);
+        packet.expect_header = packet.header;
+      end
+    endcase
+    return packet;
+  endfunction
+
+  // One packet with ring_rst_n driven low offset edges after the edge that
+  // presents its header. The node takes the header at the next edge and
+  // first samples the pin low at F = header edge + offset + 1. From
+  // offset ring_latency - 1 on, the header leaves at F or earlier, before
+  // the node can know of the reset, so the packet must leave whole. At
+  // offset ring_latency - 2 the header leaves at F + 1 and holds off the
+  // reset for one edge, so the packet must leave whole as well. Below it,
+  // the node clears its output register at F + 2 before the header can
+  // leave, so the packet must be dropped whole.
+  task automatic sweep_case(input int kind, input int offset);
+    packet_t packet;
+    int number;
+    int header_edge;
+    bit whole;
+    bit whole_wanted;
+    logic [31:0] data;
+
+    // Quiet ring
+    while (send_queue.size() > 0 || expect_queue.size() > 0 || sending_data || ring_pin_low) begin
+      @(negedge ring_clk);
+    end
+
+    // Each write has a value of its own, unlike any earlier TOLERANCE
+    number = packet_number;
+    packet_number++;
+    data = kind == KIND_WRITE ? 32'h3A00_0000 | 32'(number) : random32();
+    packet = sweep_packet(kind, data, number);
+    header_edge = ring_cycle + 2 - SWEEP_FIRST_OFFSET;
+    expect_queue.push_back(packet);
+    timed_packet = packet;
+    timed_edge = header_edge;
+    ring_fall_at = header_edge + offset;
+
+    // Reset and recovery
+    while (!ring_pin_low) begin
+      @(negedge ring_clk);
+    end
+    wait_ring(RING_PULSE);
+    ring_release_request = 1'b1;
+    wait_ring(1);
+    while (ring_cycle < ring_rise_cycle + CONFIG_RING_CYCLES) begin
+      @(negedge ring_clk);
+    end
+    if (timed_sent_edge != header_edge) begin
+      fail($sformatf("bench: sweep packet %0d presented at ring edge %0d, planned %0d", number, timed_sent_edge,
+                     header_edge));
+    end
+
+    whole = result_of.exists(number) && !lost.exists(number);
+    whole_wanted = offset >= ring_latency - 2;
+    if (whole) begin
+      sweep_whole[kind]++;
+    end else begin
+      sweep_dropped[kind]++;
+    end
+    if (ring_latency < 0) begin
+      fail("bench: no ring latency measured before the sweep");
+    end else if (whole != whole_wanted) begin
+      fail($sformatf("%0s packet %h %h, header presented at ring edge %0d and ring_rst_n first sampled low at %0d: %0s, expected %0s",
+                     kind_name(kind), packet.header, data, header_edge, header_edge + offset + 1,
+                     whole ? "left whole" : "dropped", whole_wanted ? "whole" : "dropped"));
+    end
+    result_of.delete(number);
+    lost.delete(number);
+    header_cycle_of.delete(number);
+    sent_at.delete(number);
+  endtask
+
+  // Every kind at every offset, with the block idle because the writes
+  // change the core's tolerance. TOLERANCE is written back at the end.
+  task automatic ring_reset_sweep(input logic [31:0] tolerance);
+    string summary;
+    for (int kind = 0; kind < SWEEP_KINDS; kind++) begin
+      sweep_whole[kind] = 0;
+      sweep_dropped[kind] = 0;
+      for (int offset = SWEEP_FIRST_OFFSET; offset <= SWEEP_LAST_OFFSET; offset++) begin
+        sweep_case(kind, offset);
+      end
+    end
+    summary = "";
+    for (int kind = 0; kind < SWEEP_KINDS; kind++) begin
+      summary = {summary, $sformatf("%0s%0s %0d/%0d", kind == 0 ? "" : ", ", kind_name(kind), sweep_whole[kind],
+                                    sweep_dropped[kind])};
+    end
+    $display("ring reset sweep, ring_rst_n low from %0d to %0d edges after the header, whole/dropped: %0s",
+             SWEEP_FIRST_OFFSET, SWEEP_LAST_OFFSET, summary);
+    expect_register(ADDRESS_CONTROL, CONTROL_ON);
+    write_register(ADDRESS_TOLERANCE, tolerance, tolerance);
+  endtask
+
+  //--------------------------------------------------------------------------
   // CONTROL.idle
   //--------------------------------------------------------------------------
 
@@ -2936,6 +3116,8 @@
     sink_has_header = 1'b0;
     sink_header = '0;
     sink_header_cycle = 0;
+    timed_edge = -1;
+    timed_sent_edge = -1;
     control_responses = 0;
     idle_ones = 0;
     idle_required = 0;
