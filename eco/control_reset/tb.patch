--- a/tb/top/hiu_top_tb.sv
+++ b/tb/top/hiu_top_tb.sv
@@ -24,7 +24,10 @@
   localparam logic [7:0] ADDRESS_RETIRED = 8'h04;
   localparam logic [7:0] ADDRESS_LANES = 8'h05;
   localparam logic [31:0] ID_VALUE = 32'h4849_5501;
-  localparam logic [31:0] CONTROL_RESET = 32'h0000_0001;
+  // Release 1.1: CONTROL resets to 0, and software enables the block by
+  // writing TOLERANCE and then CONTROL = 1 (1.0 reset CONTROL to 1)
+  localparam logic [31:0] CONTROL_RESET = 32'h0000_0000;
+  localparam logic [31:0] CONTROL_ON = 32'h0000_0001;
   localparam logic [31:0] TOLERANCE_RESET = 32'h3880_0000;
 
   // Tolerances of the two largest groups of cases (1e-6 and 1e-4)
@@ -58,6 +61,33 @@
   // no longer met.
   localparam int SETTLE_RING_CYCLES = 50;
 
+  // Crossing times in edges. H is the ring edge at which a write's response
+  // header leaves, E the edge of the offer that carries it, and R the first
+  // ring edge of the node's first cycle out of reset.
+  localparam int OFFER_AFTER_RESPONSE = 2;
+  localparam int OFFER_INTERVAL = 7;
+  localparam int READY_AFTER_OFFER = 4;
+  localparam int ASK_OFFER = 3;
+  localparam int RELOAD_READ_CYCLE = 5;
+  localparam int OVERLAP_RING_EDGE = 5;
+  localparam int LOSS_LAST_BEFORE_OFFER = 2;
+
+  // The first write waits until the core's asks and the node's reload are
+  // over, so that its offer edge follows from the writes alone.
+  localparam int SETTLE_AFTER_RESET = 24;
+
+  // The intake's own gaps in the ring reset runs are 2 cycles. A node that
+  // offered its reset values would stop the traffic for good.
+  localparam int READY_GAP_LIMIT = 16;
+
+  // Orders of the two releases at power-up
+  localparam int ORDER_RING_FIRST = 0;
+  localparam int ORDER_TOGETHER = 1;
+  localparam int ORDER_CORE_FIRST = 2;
+
+  // Edge history
+  localparam int EDGE_HISTORY = 4096;
+
   // TOLERANCE written while rays run: beat 0, beat 1, old and new tolerance,
   // then the records for 0 to 16 iterations at the old tolerance
   localparam int MAX_SWITCH_CASES = 64;
@@ -134,6 +164,31 @@
   int core_cycle;
   int ring_cycle;
 
+  // Edge counts of the other clock, and ring edge times
+  int core_at_ring [0:EDGE_HISTORY-1];
+  int ring_at_core [0:EDGE_HISTORY-1];
+  realtime ring_edge_time [0:EDGE_HISTORY-1];
+  realtime core_edge_time;
+
+  // First sample of req_ready at 1 since the watch was armed, or -1
+  bit ready_watch;
+  int ready_rise;
+
+  // Longest req_ready gap with a request waiting
+  bit gap_watch;
+  int gap_now;
+  int gap_longest;
+
+  // Node's last configuration offer
+  int last_offer_edge;
+
+  // Resets at chosen edges
+  int core_fall_at;
+  int ring_fall_at;
+  int fall_after_control_response;
+  bit both_release_request;
+  int power_order;
+
   function automatic logic [31:0] random32();
     random_state = random_state ^ (random_state << 13);
     random_state = random_state ^ (random_state >> 7);
@@ -485,12 +540,25 @@
 
   always @(posedge core_clk) begin
     core_cycle++;
+    ring_at_core[core_cycle % EDGE_HISTORY] = ring_cycle;
+    core_edge_time = $realtime;
     if (core_cycle > WATCHDOG_CYCLES) begin
       fail("watchdog: the run did not finish");
       finish_run();
     end
     if (!finished) begin
 
+      // req_ready rise and gaps
+      if (ready_watch && ready_rise < 0 && req_ready === 1'b1) begin
+        ready_rise = core_cycle;
+      end
+      if (gap_watch) begin
+        gap_now = (req_ready !== 1'b1 && requests_waiting() > 0) ? gap_now + 1 : 0;
+        if (gap_now > gap_longest) begin
+          gap_longest = gap_now;
+        end
+      end
+
       // Sampled values of the cycle that ends here
       if (core_reset_acted()) begin
         if (req_ready !== 1'b0 || hit_valid !== 1'b0) begin
@@ -541,6 +609,10 @@
       end
 
       // Resets asked for by the test
+      if (core_fall_at >= 0 && core_cycle == core_fall_at) begin
+        core_fall_at = -1;
+        core_reset_request = 1'b1;
+      end
       if (core_reset_request) begin
         core_reset_request = 1'b0;
         core_rst_n <= 1'b0;
@@ -728,6 +800,8 @@
 
   always @(posedge ring_clk) begin
     ring_cycle++;
+    core_at_ring[ring_cycle % EDGE_HISTORY] = core_cycle;
+    ring_edge_time[ring_cycle % EDGE_HISTORY] = $realtime;
     if (!finished) begin
 
       // Sink
@@ -744,6 +818,10 @@
             sink_has_header = 1'b1;
             sink_header = ring_out_data;
             sink_header_cycle = ring_cycle;
+            if (fall_after_control_response >= 0 && ring_out_data === header_of(OP_RESPONSE, 0, ADDRESS_CONTROL)) begin
+              ring_fall_at = ring_cycle + fall_after_control_response;
+              fall_after_control_response = -1;
+            end
           end
         end else begin
           sink_has_header = 1'b0;
@@ -762,9 +840,15 @@
           result_of[expect_queue[index].number] = 32'd0;
         end
         expect_queue.delete();
+
+        last_offer_edge = -100;
       end
 
       // Resets asked for by the test
+      if (ring_fall_at >= 0 && ring_cycle == ring_fall_at) begin
+        ring_fall_at = -1;
+        ring_reset_request = 1'b1;
+      end
       if (ring_reset_request) begin
         ring_reset_request = 1'b0;
         ring_rst_n <= 1'b0;
@@ -789,6 +873,24 @@
         // The node sees the release two edges after the pin, so a header
         // driven at the second edge is in its first cycle out of reset.
         ring_hold_until = ring_cycle + 2;
+      end else if (both_release_request) begin
+
+        // Both pins at once, the core's as if driven at its last edge
+        both_release_request = 1'b0;
+        ring_rst_n <= 1'b1;
+        ring_pin_low = 1'b0;
+        ring_started = 1'b1;
+        ring_rise_cycle = ring_cycle;
+        ring_rise_core_cycle = core_cycle;
+        ring_hold_until = ring_cycle + 2;
+        core_rst_n <= 1'b1;
+        core_pin_low = 1'b0;
+        core_started = 1'b1;
+        core_rise_cycle = core_cycle;
+        request_hold = 1'b0;
+        records_taken = 0;
+        iterations_taken = 0;
+        restart_counter_tracking();
       end
 
       // Source
@@ -920,7 +1022,80 @@
                   value, was_lost, write_response_cycle);
     if (was_lost) begin
       fail($sformatf("write of register %h lost", address));
+    end else if (address == ADDRESS_CONTROL || address == ADDRESS_TOLERANCE) begin
+      void'(write_offer_edge(write_response_cycle - 1));
+    end
+  endtask
+
+  // Offer edge of a write, from its response header edge
+  function automatic int write_offer_edge(input int response_edge);
+    int offer;
+    offer = response_edge + OFFER_AFTER_RESPONSE;
+    if (offer < last_offer_edge + OFFER_INTERVAL) begin
+      offer = last_offer_edge + OFFER_INTERVAL;
+    end
+    last_offer_edge = offer;
+    return offer;
+  endfunction
+
+  // Packets back to back. For each, the value returned, the edge that
+  // starts the cycle in which its header is at ring_in, and the edge at
+  // which its response header leaves.
+  localparam int BURST_MAX = 8;
+  logic [31:0] burst_header [BURST_MAX];
+  logic [31:0] burst_data [BURST_MAX];
+  logic [31:0] burst_value [BURST_MAX];
+  int burst_presented [BURST_MAX];
+  int burst_response [BURST_MAX];
+  int burst_count;
+  bit burst_done;
+
+  task automatic burst_add(input logic [1:0] op, input logic [7:0] address, input logic [31:0] data);
+    burst_header[burst_count] = header_of(op, 0, address);
+    burst_data[burst_count] = data;
+    burst_count++;
+  endtask
+
+  task automatic ring_burst();
+    int numbers [BURST_MAX];
+    int deadline;
+    bit all;
+    burst_done = 1'b0;
+    for (int index = 0; index < burst_count; index++) begin
+      numbers[index] = packet_number;
+      packet_number++;
+      send_queue.push_back('{header: burst_header[index], data: burst_data[index],
+                             expect_header: {OP_RESPONSE, burst_header[index][29:0]}, expect_data: 32'd0,
+                             check_data: 1'b0, optional: 1'b0, in_reset: 1'b0, number: numbers[index]});
+      expect_queue.push_back('{header: burst_header[index], data: burst_data[index],
+                               expect_header: {OP_RESPONSE, burst_header[index][29:0]}, expect_data: 32'd0,
+                               check_data: 1'b0, optional: 1'b0, in_reset: 1'b0, number: numbers[index]});
+    end
+    deadline = ring_cycle + 400;
+    do begin
+      @(negedge ring_clk);
+      all = 1'b1;
+      for (int index = 0; index < burst_count; index++) begin
+        all &= result_of.exists(numbers[index]);
+      end
+    end while (!all && ring_cycle < deadline);
+    for (int index = 0; index < burst_count; index++) begin
+      if (!result_of.exists(numbers[index]) || lost.exists(numbers[index])) begin
+        fail($sformatf("ring packet %0d (%h) of a burst never came out", numbers[index], burst_header[index]));
+        burst_value[index] = 32'd0;
+        burst_presented[index] = -1;
+        burst_response[index] = -1;
+      end else begin
+        burst_value[index] = result_of[numbers[index]];
+        burst_presented[index] = header_cycle_of[numbers[index]] - 3;
+        burst_response[index] = header_cycle_of[numbers[index]] - 1;
+      end
+      result_of.delete(numbers[index]);
+      lost.delete(numbers[index]);
+      header_cycle_of.delete(numbers[index]);
     end
+    burst_count = 0;
+    burst_done = 1'b1;
   endtask
 
   task automatic expect_register(input logic [7:0] address, input logic [31:0] wanted);
@@ -1004,18 +1179,129 @@
   // synchronizers hold their reset from the third edge of their clock, the
   // ring's coming last. The simulator ignores the scope of $asserton, so both
   // domains go on together then.
-  task automatic power_up();
+  //
+  // The resets are released ring first, together, or core first by two to
+  // three ring cycles, with a beat offered from the first cycle. With the
+  // core first, a TOLERANCE write alone comes before the enabling writes,
+  // because that order once let the core's snapshot enable the block.
+  task automatic power_up(input int order, input int alone_cycles, input bit enable);
+    int later_release;
     $assertoff;
     while (ring_cycle < 3) begin
       @(posedge ring_clk);
     end
     $asserton;
+    queue_lone_beat();
     wait_ring(4);
-    ring_release_request = 1'b1;
-    wait_ring(4);
-    core_release_request = 1'b1;
-    wait_core(2);
-    wait_ready(3000, "after power-up");
+    arm_ready_watch();
+    case (order)
+      ORDER_TOGETHER: begin
+        both_release_request = 1'b1;
+        wait_ring(2);
+      end
+      ORDER_CORE_FIRST: begin
+        core_release_request = 1'b1;
+        wait_core(1);
+        while (ring_cycle < ring_at_core[core_rise_cycle % EDGE_HISTORY] + 2) begin
+          @(negedge ring_clk);
+        end
+        ring_release_request = 1'b1;
+        wait_ring(2);
+      end
+      default: begin
+        ring_release_request = 1'b1;
+        wait_ring(4);
+        core_release_request = 1'b1;
+        wait_core(2);
+      end
+    endcase
+    later_release = ring_rise_cycle;
+    if (ring_at_core[core_rise_cycle % EDGE_HISTORY] > later_release) begin
+      later_release = ring_at_core[core_rise_cycle % EDGE_HISTORY];
+    end
+    expect_register(ADDRESS_CONTROL, CONTROL_RESET);
+    expect_register(ADDRESS_TOLERANCE, TOLERANCE_RESET);
+    while (ring_cycle < later_release + SETTLE_AFTER_RESET) begin
+      @(negedge ring_clk);
+    end
+    last_offer_edge = -100;
+    if (order == ORDER_CORE_FIRST) begin
+      write_register(ADDRESS_TOLERANCE, TOLERANCE_OTHER, TOLERANCE_OTHER);
+      wait_ring(alone_cycles);
+      expect_register(ADDRESS_CONTROL, CONTROL_RESET);
+      expect_register(ADDRESS_TOLERANCE, TOLERANCE_OTHER);
+      if (ready_rise >= 0) begin
+        fail($sformatf("req_ready rose at core cycle %0d, and CONTROL was never written since the resets (only TOLERANCE, at ring cycle %0d)",
+                       ready_rise, write_response_cycle - 1));
+      end
+    end
+    if (enable) begin
+      enable_block(TOLERANCE_MAIN, "after power-up");
+    end
+  endtask
+
+  // Lone second beat
+  task automatic queue_lone_beat();
+    logic [255:0] second;
+    second = case_beat(0, 1);
+    second[223:192] = new_ray();
+    beat_queue.push_back('{data: second, last: 1'b1, completes: 1'b0, switched: 1'b0, ray: second[223:192],
+                           case_index: 16'd0, gap: 16'd0});
+  endtask
+
+  task automatic arm_ready_watch();
+    ready_watch = 1'b1;
+    ready_rise = -1;
+  endtask
+
+  // req_ready rises at the fourth core edge after the enabling offer, and
+  // the bench samples it at the fifth.
+  task automatic check_ready_rise(input int offer_edge, input string what);
+    int wanted;
+    while (ring_cycle < offer_edge + 1) begin
+      @(negedge ring_clk);
+    end
+    wanted = core_at_ring[offer_edge % EDGE_HISTORY] + READY_AFTER_OFFER + 1;
+    while (core_cycle < wanted + 1) begin
+      @(negedge core_clk);
+    end
+    if (ready_rise < 0) begin
+      fail($sformatf("%s: req_ready still 0 at core cycle %0d; the offer raised at ring cycle %0d enables the core, and req_ready must be 1 from the sample at core cycle %0d",
+                     what, core_cycle, offer_edge, wanted));
+    end else if (ready_rise < wanted) begin
+      fail($sformatf("%s: req_ready 1 at core cycle %0d, before the offer raised at ring cycle %0d can have enabled the core (req_ready 1 from the sample at core cycle %0d)",
+                     what, ready_rise, offer_edge, wanted));
+    end else if (ready_rise > wanted) begin
+      fail($sformatf("%s: req_ready first 1 at core cycle %0d, late: the offer raised at ring cycle %0d makes it 1 from the sample at core cycle %0d",
+                     what, ready_rise, offer_edge, wanted));
+    end
+    ready_watch = 1'b0;
+  endtask
+
+  // The ask is still seen after its offer, so a second offer follows.
+  function automatic int ask_offer_edge();
+    int offer;
+    offer = ring_at_core[(core_rise_cycle + 3) % EDGE_HISTORY] + 1 + ASK_OFFER;
+    if (offer < last_offer_edge + OFFER_INTERVAL) begin
+      offer = last_offer_edge + OFFER_INTERVAL;
+    end
+    last_offer_edge = offer + OFFER_INTERVAL;
+    return offer;
+  endfunction
+
+  task automatic check_ask_rise(input string what);
+    while (core_cycle < core_rise_cycle + 4) begin
+      @(negedge core_clk);
+    end
+    check_ready_rise(ask_offer_edge(), what);
+    $display("%0s: req_ready rose %0d core edges after the core's release (C_R)", what, ready_rise - 1 - (core_rise_cycle + 2));
+  endtask
+
+  // Enabling sequence
+  task automatic enable_block(input logic [31:0] tolerance, input string what);
+    write_register(ADDRESS_TOLERANCE, tolerance, tolerance);
+    write_register(ADDRESS_CONTROL, CONTROL_ON, CONTROL_ON);
+    check_ready_rise(last_offer_edge, what);
   endtask
 
   // Writes the tolerance with the block idle and waits for the core to take it
@@ -1095,10 +1381,11 @@
     end
   endtask
 
+  // Power-up has written TOLERANCE and CONTROL
   task automatic check_ring_registers();
     expect_register(ADDRESS_ID, ID_VALUE);
-    expect_register(ADDRESS_CONTROL, CONTROL_RESET);
-    expect_register(ADDRESS_TOLERANCE, TOLERANCE_RESET);
+    expect_register(ADDRESS_CONTROL, CONTROL_ON);
+    expect_register(ADDRESS_TOLERANCE, TOLERANCE_MAIN);
     expect_register(ADDRESS_ITERATIONS, 32'd0);
     expect_register(ADDRESS_RETIRED, 32'd0);
     read_lanes();
@@ -1127,8 +1414,8 @@
     pass_packet(OP_RESPONSE, 5, ADDRESS_CONTROL, 32'h5555_6666);
     pass_packet(OP_OTHER, 0, ADDRESS_CONTROL, 32'h7777_8888);
     pass_packet(OP_OTHER, 2, 8'h42, 32'h9999_AAAA);
-    expect_register(ADDRESS_TOLERANCE, TOLERANCE_RESET);
-    expect_register(ADDRESS_CONTROL, CONTROL_RESET);
+    expect_register(ADDRESS_TOLERANCE, TOLERANCE_MAIN);
+    expect_register(ADDRESS_CONTROL, CONTROL_ON);
   endtask
 
   // Writes of TOLERANCE and CONTROL, an odd or even number, ending at the given tolerance
@@ -1316,15 +1603,16 @@
     queue_requests(1, 0, 0);
     queue_requests(30, 3, 1);
     hit_ready_percent = 80;
+    arm_ready_watch();
     core_release_request = 1'b1;
     wait_core(2);
-    wait_ready(3000, "after the core reset");
+    check_ask_rise("after the core reset alone");
     if (rays_dropped == 0) begin
       fail("no ray was in the block when the core reset came");
     end
 
     // Configuration read back, and the next rays at that tolerance
-    expect_register(ADDRESS_CONTROL, CONTROL_RESET);
+    expect_register(ADDRESS_CONTROL, CONTROL_ON);
     expect_register(ADDRESS_TOLERANCE, TOLERANCE_MAIN);
     expect_register(ADDRESS_ID, ID_VALUE);
     queue_requests(60, 6, 2);
@@ -1360,6 +1648,9 @@
     wait_ring(1);
     records_before = records_total;
     beats_before = requests_sent;
+    gap_watch = 1'b1;
+    gap_now = 0;
+    gap_longest = 0;
     ring_reset_request = 1'b1;
     wait_ring(8);
 
@@ -1372,13 +1663,52 @@
       fail("core traffic stopped during the ring reset");
     end
 
-    // A packet in the first ring cycle after the reset is served
+    // Reads through the reload window, from the node's first cycle out of
+    // reset (odd) or the next (even)
+    ring_gap_max = 0;
+    burst_count = 0;
+    if (odd) begin
+      burst_add(OP_READ, ADDRESS_ID, 32'd0);
+    end
+    burst_add(OP_READ, ADDRESS_CONTROL, 32'd0);
+    burst_add(OP_READ, ADDRESS_TOLERANCE, 32'd0);
+    burst_add(OP_READ, ADDRESS_CONTROL, 32'd0);
+    burst_add(OP_READ, ADDRESS_TOLERANCE, 32'd0);
     fork
-      expect_register(ADDRESS_ID, ID_VALUE);
+      ring_burst();
     join_none
     wait_ring(1);
     ring_release_request = 1'b1;
-    wait_ring(2);
+    wait_ring(1);
+    if (!odd) begin
+      ring_hold_until = ring_rise_cycle + 3;
+    end
+    while (!burst_done) begin
+      @(negedge ring_clk);
+    end
+    ring_gap_max = 2;
+    for (int index = 0; index < (odd ? 5 : 4); index++) begin
+      int cycle;
+      logic [31:0] wanted;
+      logic [7:0] address;
+      address = burst_header[index][23:16];
+      cycle = burst_presented[index] - (ring_rise_cycle + 2);
+      if (address == ADDRESS_ID) begin
+        wanted = ID_VALUE;
+      end else if (address == ADDRESS_CONTROL) begin
+        wanted = cycle < RELOAD_READ_CYCLE ? CONTROL_RESET : CONTROL_ON;
+      end else begin
+        wanted = cycle < RELOAD_READ_CYCLE ? TOLERANCE_RESET : TOLERANCE_OTHER;
+      end
+      if (cycle != 2 * index + (odd ? 0 : 1)) begin
+        fail($sformatf("bench: read %0d of the reload window presented in cycle %0d after the release", index, cycle));
+      end
+      if (burst_value[index] !== wanted) begin
+        fail($sformatf("register %h read with its header in cycle %0d after the ring reset's release returns %h, expected %h (%0s)",
+                       address, cycle, burst_value[index], wanted,
+                       cycle < RELOAD_READ_CYCLE ? "reset value before the reload" : "the core's value after the reload"));
+      end
+    end
 
     // The ring reloads the core's configuration within 20 ring cycles of the release
     while (ring_cycle < ring_rise_cycle + CONFIG_RING_CYCLES) begin
@@ -1386,13 +1716,21 @@
     end
     ring_read(ADDRESS_CONTROL, control);
     ring_read(ADDRESS_TOLERANCE, tolerance);
-    if (control != CONTROL_RESET || tolerance != TOLERANCE_OTHER) begin
+    if (control != CONTROL_ON || tolerance != TOLERANCE_OTHER) begin
       fail($sformatf("%0d ring cycles after the ring reset CONTROL reads %h and TOLERANCE %h, the core holds %h and %h",
-                     CONFIG_RING_CYCLES, control, tolerance, CONTROL_RESET, TOLERANCE_OTHER));
+                     CONFIG_RING_CYCLES, control, tolerance, CONTROL_ON, TOLERANCE_OTHER));
     end
     pass_packet(OP_READ, 2, ADDRESS_CONTROL, 32'h600D_CAFE);
     expect_register(ADDRESS_ID, ID_VALUE);
 
+    // No gap in req_ready
+    gap_watch = 1'b0;
+    $display("ring reset: longest req_ready gap with a request waiting %0d core cycles", gap_longest);
+    if (gap_longest > READY_GAP_LIMIT) begin
+      fail($sformatf("req_ready stayed 0 for %0d core cycles with a request waiting around the ring reset, more than the intake's %0d",
+                     gap_longest, READY_GAP_LIMIT));
+    end
+
     // Traffic goes on at the core's tolerance
     wait_core(800);
     expect_register(ADDRESS_TOLERANCE, TOLERANCE_OTHER);
@@ -1449,7 +1787,8 @@
     wait_core(200);
 
     // A core reset with enable at 0: the core must wait for the ring's
-    // configuration, so req_ready stays 0 although its own reset value is 1.
+    // configuration, so req_ready stays 0 (in release 1.1 the core's own
+    // reset value of enable is 0 as well).
     core_reset_request = 1'b1;
     wait_core(12);
     core_release_request = 1'b1;
@@ -1600,6 +1939,210 @@
     check_counters_idle();
   endtask
 
+  //--------------------------------------------------------------------------
+  // Resets against the configuration
+  //--------------------------------------------------------------------------
+
+  // Reset lengths (core: 200 ns)
+  localparam int RING_PULSE = 8;
+  localparam int CORE_PULSE = 210;
+
+  // core_rst_n against the ring's release
+  localparam int OVERLAP_BEFORE = 0;
+  localparam int OVERLAP_AFTER = 1;
+  localparam int OVERLAP_LAST_LOST = 2;
+  localparam int OVERLAP_FIRST_KEPT = 3;
+
+  // The ring reset is driven offset edges after the bench sees CONTROL's
+  // response header, so the pin is first sampled low at H + 2 + offset.
+  // CONTROL's offer waits for TOLERANCE's handshake, which opens the window.
+  task automatic write_then_ring_reset(input logic [31:0] tolerance, input int offset);
+    int tolerance_offer;
+    int control_offer;
+    int control_response;
+    int first_low;
+    bit lost_wanted;
+    logic [31:0] control;
+    logic [31:0] value;
+    ring_gap_max = 0;
+    fall_after_control_response = offset;
+    burst_count = 0;
+    burst_add(OP_WRITE, ADDRESS_TOLERANCE, tolerance);
+    burst_add(OP_WRITE, ADDRESS_CONTROL, CONTROL_ON);
+    ring_burst();
+    ring_gap_max = 2;
+    if (burst_value[0] !== tolerance || burst_value[1] !== CONTROL_ON) begin
+      fail($sformatf("writes of TOLERANCE and CONTROL answered %h and %h", burst_value[0], burst_value[1]));
+    end
+    if (burst_response[1] != burst_response[0] + 2) begin
+      fail("bench: TOLERANCE and CONTROL writes not back to back");
+    end
+    tolerance_offer = burst_response[0] + OFFER_AFTER_RESPONSE;
+    if (tolerance_offer < last_offer_edge + OFFER_INTERVAL) begin
+      tolerance_offer = last_offer_edge + OFFER_INTERVAL;
+    end
+    control_response = burst_response[1];
+    control_offer = control_response + OFFER_AFTER_RESPONSE;
+    if (control_offer < tolerance_offer + OFFER_INTERVAL) begin
+      control_offer = tolerance_offer + OFFER_INTERVAL;
+    end
+    while (!ring_pin_low) begin
+      @(negedge ring_clk);
+    end
+    first_low = ring_fall_cycle + 1;
+    if (first_low != control_response + 2 + offset) begin
+      fail($sformatf("bench: ring_rst_n first sampled low at %0d, not %0d", first_low, control_response + 2 + offset));
+    end
+    lost_wanted = first_low >= control_response && first_low <= control_offer - LOSS_LAST_BEFORE_OFFER;
+    wait_ring(RING_PULSE);
+    ring_release_request = 1'b1;
+    wait_ring(1);
+    while (ring_cycle < ring_rise_cycle + 2 + 2 * RELOAD_READ_CYCLE) begin
+      @(negedge ring_clk);
+    end
+    ring_read(ADDRESS_CONTROL, control);
+    expect_register(ADDRESS_TOLERANCE, tolerance);
+    if (control !== (lost_wanted ? CONTROL_RESET : CONTROL_ON)) begin
+      fail($sformatf("CONTROL reads %h after a ring reset first sampled low %0d edges after CONTROL's response left (its offer at %0d edges): the write must be %0s",
+                     control, first_low - control_response, control_offer - control_response, lost_wanted ? "lost" : "kept"));
+    end
+    if (lost_wanted) begin
+      if (ready_rise >= 0) begin
+        fail($sformatf("req_ready rose at core cycle %0d, though the CONTROL write was lost to the ring reset", ready_rise));
+      end
+    end else begin
+      check_ready_rise(control_offer, "CONTROL written just before a ring reset that keeps it");
+    end
+    $display("write then ring reset: ring_rst_n sampled low %0d edges after CONTROL's response, offer %0d after it: %0s",
+             first_low - control_response, control_offer - control_response, lost_wanted ? "lost" : "kept");
+  endtask
+
+  // The core's registers are cleared at the third core edge after
+  // core_rst_n falls. After ring edge R + 5 the ring's values are kept,
+  // before it both registers get their reset values.
+  task automatic overlap_case(input int mode, input int after_cycles, input logic [31:0] tolerance, input bit requests);
+    int edge5;
+    int cores_before;
+    int cleared;
+    int offer;
+    bit kept;
+    logic [31:0] control;
+    logic [31:0] value;
+    string what;
+    what = mode == OVERLAP_BEFORE ? "core reset asserted before the ring's release"
+           : mode == OVERLAP_AFTER ? $sformatf("core reset asserted %0d ring cycles after the ring's release", after_cycles)
+           : mode == OVERLAP_LAST_LOST ? "core reset cleared at the last core edge before ring edge R + 5"
+           : "core reset cleared at the first core edge after ring edge R + 5";
+    queue_requests(12, 3, 1);
+    wait_core(150);
+    ring_reset_request = 1'b1;
+    wait_ring(RING_PULSE);
+    if (mode == OVERLAP_BEFORE) begin
+      core_reset_request = 1'b1;
+      wait_ring(3);
+    end
+    ring_release_request = 1'b1;
+    wait_ring(1);
+    edge5 = ring_rise_cycle + 2 + OVERLAP_RING_EDGE;
+    if (mode == OVERLAP_AFTER) begin
+      while (ring_cycle < ring_rise_cycle + after_cycles) begin
+        @(negedge ring_clk);
+      end
+      core_reset_request = 1'b1;
+    end else if (mode != OVERLAP_BEFORE) begin
+      cores_before = core_cycle + int'($floor((ring_edge_time[ring_rise_cycle % EDGE_HISTORY]
+                                               + (edge5 - ring_rise_cycle) * RING_PERIOD_NS - core_edge_time) / core_period_ns));
+      core_fall_at = cores_before - (mode == OVERLAP_LAST_LOST ? 3 : 2);
+    end
+    while (!core_pin_low || ring_cycle <= edge5) begin
+      @(negedge core_clk);
+    end
+    cleared = core_fall_cycle + 3;
+    kept = cleared > core_at_ring[edge5 % EDGE_HISTORY];
+    if ((mode == OVERLAP_LAST_LOST && (kept || cleared != core_at_ring[edge5 % EDGE_HISTORY]))
+        || (mode == OVERLAP_FIRST_KEPT && (!kept || cleared != core_at_ring[edge5 % EDGE_HISTORY] + 1))) begin
+      fail($sformatf("bench: core reset cleared at core cycle %0d, ring edge R + 5 after core cycle %0d", cleared,
+                     core_at_ring[edge5 % EDGE_HISTORY]));
+    end
+    while (core_cycle < core_fall_cycle + CORE_PULSE) begin
+      @(negedge core_clk);
+    end
+    if (requests) begin
+      queue_requests(1, 0, 0);
+      queue_requests(6, 3, 1);
+    end else begin
+      queue_lone_beat();
+    end
+    arm_ready_watch();
+    core_release_request = 1'b1;
+    wait_core(2);
+    if (kept) begin
+      check_ask_rise(what);
+    end else begin
+      while (core_cycle < core_rise_cycle + 4) begin
+        @(negedge core_clk);
+      end
+      offer = ask_offer_edge();
+      while (ring_cycle < offer + 40) begin
+        @(negedge ring_clk);
+      end
+      if (ready_rise >= 0) begin
+        fail($sformatf("%0s: req_ready rose at core cycle %0d with no write; the core must use CONTROL's reset value",
+                       what, ready_rise));
+      end
+    end
+    ring_read(ADDRESS_CONTROL, control);
+    ring_read(ADDRESS_TOLERANCE, value);
+    if (control !== (kept ? CONTROL_ON : CONTROL_RESET) || value !== (kept ? tolerance : TOLERANCE_RESET)) begin
+      fail($sformatf("%0s: CONTROL reads %h and TOLERANCE %h; the core's reset was cleared %0d core edges %0s ring edge R + 5, so both must read %0s (%h, %h)",
+                     what, control, value, cleared > core_at_ring[edge5 % EDGE_HISTORY] ? cleared - core_at_ring[edge5 % EDGE_HISTORY] : core_at_ring[edge5 % EDGE_HISTORY] - cleared + 1,
+                     kept ? "after" : "before", kept ? "the ring's values" : "their reset values",
+                     kept ? CONTROL_ON : CONTROL_RESET, kept ? tolerance : TOLERANCE_RESET));
+    end
+    if ((control === CONTROL_ON) != (ready_rise >= 0)) begin
+      fail($sformatf("%0s: CONTROL reads %h but req_ready %0s", what, control, ready_rise >= 0 ? "rose" : "stayed 0"));
+    end
+    if (kept) begin
+      $display("%s: the ring's values kept", what);
+    end else begin
+      $display("%s: reset values", what);
+    end
+  endtask
+
+  task automatic test_reset_overlap();
+    iteration_limit = 4;
+    hit_ready_percent = 100;
+
+    // Ring reset after the enabling writes
+    write_then_ring_reset(TOLERANCE_MAIN, 0);
+    write_then_ring_reset(TOLERANCE_OTHER, 3);
+    write_then_ring_reset(TOLERANCE_MAIN, 4);
+    select_group(TOLERANCE_MAIN);
+
+    // Overlapping resets
+    overlap_case(OVERLAP_AFTER, 20, TOLERANCE_MAIN, 1'b1);
+    overlap_case(OVERLAP_AFTER, 8, TOLERANCE_MAIN, 1'b1);
+    overlap_case(OVERLAP_FIRST_KEPT, 0, TOLERANCE_MAIN, 1'b1);
+    overlap_case(OVERLAP_LAST_LOST, 0, TOLERANCE_MAIN, 1'b0);
+    while (ring_cycle < ring_at_core[core_rise_cycle % EDGE_HISTORY] + SETTLE_AFTER_RESET) begin
+      @(negedge ring_clk);
+    end
+    enable_block(TOLERANCE_MAIN, "TOLERANCE and CONTROL written again after the reset values");
+    overlap_case(OVERLAP_BEFORE, 0, TOLERANCE_MAIN, 1'b0);
+
+    // CONTROL alone, rays at the reset tolerance
+    while (ring_cycle < ring_at_core[core_rise_cycle % EDGE_HISTORY] + SETTLE_AFTER_RESET) begin
+      @(negedge ring_clk);
+    end
+    arm_ready_watch();
+    write_register(ADDRESS_CONTROL, CONTROL_ON, CONTROL_ON);
+    check_ready_rise(last_offer_edge, "CONTROL alone written after the reset values");
+    select_group(TOLERANCE_RESET);
+    queue_requests(16, 2, 1);
+    drain(8000);
+    check_counters_idle();
+  endtask
+
   initial begin
     $timeformat(-9, 3, " ns", 0);
     error_count = 0;
@@ -1648,6 +2191,20 @@
     last_hit_ready = 1'b0;
     last_hit_data = '0;
 
+    ready_watch = 1'b0;
+    ready_rise = -1;
+    gap_watch = 1'b0;
+    gap_now = 0;
+    gap_longest = 0;
+    last_offer_edge = -100;
+    core_fall_at = -1;
+    ring_fall_at = -1;
+    fall_after_control_response = -1;
+    both_release_request = 1'b0;
+    burst_count = 0;
+    burst_done = 1'b0;
+    core_edge_time = 0.0;
+
     sending_data = 1'b0;
     ring_gap_left = 0;
     ring_gap_max = 2;
@@ -1702,7 +2259,13 @@
     end
     iteration_limit = 16;
 
-    power_up();
+    // Order of the releases
+    case (test_name)
+      "random", "core_reset_odd", "ring_reset_even", "tolerance_in_flight": power_order = ORDER_TOGETHER;
+      "backpressure", "core_reset_even", "ring_reset_odd", "enable", "reset_overlap": power_order = ORDER_CORE_FIRST;
+      default: power_order = ORDER_RING_FIRST;
+    endcase
+    power_up(power_order, test_name == "reset_overlap" ? 60 : 20, test_name != "reset_overlap");
     read_lanes();
 
     case (test_name)
@@ -1717,6 +2280,7 @@
       "enable": test_enable();
       "workload": test_workload();
       "tolerance_in_flight": test_tolerance_in_flight();
+      "reset_overlap": test_reset_overlap();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
