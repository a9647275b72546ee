--- a/tb/top/hiu_top_tb.sv
+++ b/tb/top/hiu_top_tb.sv
@@ -23,7 +23,9 @@
   localparam logic [7:0] ADDRESS_ITERATIONS = 8'h03;
   localparam logic [7:0] ADDRESS_RETIRED = 8'h04;
   localparam logic [7:0] ADDRESS_LANES = 8'h05;
-  localparam logic [31:0] ID_VALUE = 32'h4849_5501;
+  // Release 2.2: ID revision 2 in bits 7:0, and CONTROL bit 1 is idle
+  localparam logic [31:0] ID_VALUE = 32'h4849_5502;
+  localparam int CONTROL_IDLE = 1;
   // Release 1.1: CONTROL resets to 0, and software enables the block by
   // writing TOLERANCE and then CONTROL = 1 (1.0 reset CONTROL to 1)
   localparam logic [31:0] CONTROL_RESET = 32'h0000_0000;
@@ -88,6 +90,26 @@
   // Edge history
   localparam int EDGE_HISTORY = 4096;
 
+  // CONTROL.idle. A read returns a sample loaded more than 2 Tr and less than
+  // 771 Tc + 12 Tr before its response header, and a CONTROL write is in use,
+  // req_ready included, 10 Tr + 5 Tc after its response header (both with a
+  // missed edge at every synchronizer in silicon).
+  localparam int IDLE_AGE_LEAST_RING = 2;
+  localparam int IDLE_AGE_GREATEST_CORE = 771;
+  localparam int IDLE_AGE_GREATEST_RING = 12;
+  localparam int CONTROL_USE_RING = 10;
+  localparam int CONTROL_USE_CORE = 5;
+
+  // A freed slot is seen by a sample from the third core edge after its
+  // record's handshake. After a ring reset the node captures a sample by
+  // ring edge R + 7, or, if the core was not yet running, at the third ring
+  // edge after core edge C_R + 25, where the core answers the node's ask.
+  localparam int FREED_SAMPLE_EDGES = 3;
+  localparam int FIRST_CAPTURE_EDGE = 7;
+  localparam int ASK_SAMPLE_EDGE = 25;
+  localparam int CAPTURE_RING_EDGES = 3;
+  localparam int CORE_RUNNING_CYCLES = 30;
+
   // TOLERANCE written while rays run: beat 0, beat 1, old and new tolerance,
   // then the records for 0 to 16 iterations at the old tolerance
   localparam int MAX_SWITCH_CASES = 64;
@@ -169,6 +191,7 @@
   int ring_at_core [0:EDGE_HISTORY-1];
   realtime ring_edge_time [0:EDGE_HISTORY-1];
   realtime core_edge_time;
+  realtime core_edge_times [0:EDGE_HISTORY-1];
 
   // First sample of req_ready at 1 since the watch was armed, or -1
   bit ready_watch;
@@ -315,6 +338,10 @@
   int ring_packets;
   int counter_reads;
   int status_seen [4];
+  int control_responses;
+  int idle_ones;
+  int idle_required;
+  int idle_missed;
 
   task automatic fail(input string message);
     if (!finished) begin
@@ -333,6 +360,7 @@
       $display("requests %0d, records %0d (hit %0d, missed %0d, capped %0d), rays dropped by reset %0d, lone beats dropped %0d",
                requests_sent, records_total, status_seen[1], status_seen[2], status_seen[3], rays_dropped, beats_dropped);
       $display("ring packets %0d, counter reads %0d, core cycles %0d", ring_packets, counter_reads, core_cycle);
+      $display("CONTROL responses %0d, idle 1 in %0d, idle 1 required in %0d", control_responses, idle_ones, idle_required);
       $display("errors %0d", error_count);
       if (error_count == 0) begin
         $display("BENCH PASS");
@@ -398,6 +426,23 @@
   int core_rise_cycle;
   bit expect_not_ready;
 
+  // Idle as a sample at each core edge would see it, from the ports. It is
+  // possible when req_ready is 0 and no ray or first beat is in the block,
+  // and certain when req_ready is still 0 at the next edge, because with a
+  // slot and the intake free that means the core's enable copy was 0. Only
+  // edges from C_R + 25 on, where the core can first load a sample after its
+  // reset, are taken as certain.
+  bit idle_possible [0:EDGE_HISTORY-1];
+  bit idle_certain [0:EDGE_HISTORY-1];
+  int last_record_cycle;
+  int last_first_beat_cycle;
+
+  // Core resets after the first release, and whether the core was held in
+  // reset across the node's last release, with its first release after it
+  int core_resets;
+  bit node_release_core_held;
+  int core_rise_after_node;
+
   // Previous cycle, for the link rules
   logic last_hit_valid;
   logic last_hit_ready;
@@ -462,6 +507,7 @@
     beats_accepted++;
     planned_first = beat.switched ? switch_beat(int'(beat.case_index), 0) : case_beat(int'(beat.case_index), 0);
     if (!beat.last) begin
+      last_first_beat_cycle = core_cycle;
       intake_has_first = 1'b1;
       intake_first = beat.data;
       return;
@@ -487,6 +533,7 @@
     logic [31:0] ray;
     logic [127:0] wanted;
     ray = record[31:0];
+    last_record_cycle = core_cycle;
     records_taken++;
     records_total++;
     iterations_taken += int'(record[100:96]);
@@ -542,6 +589,7 @@
     core_cycle++;
     ring_at_core[core_cycle % EDGE_HISTORY] = ring_cycle;
     core_edge_time = $realtime;
+    core_edge_times[core_cycle % EDGE_HISTORY] = $realtime;
     if (core_cycle > WATCHDOG_CYCLES) begin
       fail("watchdog: the run did not finish");
       finish_run();
@@ -596,6 +644,13 @@
       last_hit_ready = hit_ready;
       last_hit_data = hit_data;
 
+      // Idle record of this edge, and the previous edge made certain
+      idle_possible[core_cycle % EDGE_HISTORY] = core_started && !core_reset_acted() && req_ready === 1'b0
+          && !intake_has_first && outstanding == 0 && core_cycle >= last_record_cycle + FREED_SAMPLE_EDGES;
+      idle_certain[core_cycle % EDGE_HISTORY] = 1'b0;
+      idle_certain[(core_cycle - 1) % EDGE_HISTORY] = idle_possible[(core_cycle - 1) % EDGE_HISTORY]
+          && req_ready === 1'b0 && !core_pin_low && core_cycle - 1 >= core_rise_cycle + 2 + ASK_SAMPLE_EDGE;
+
       // The reset has acted: every ray is dropped
       if (core_pin_low && core_cycle == core_fall_cycle + 4) begin
         rays_dropped += outstanding;
@@ -618,6 +673,9 @@
         core_rst_n <= 1'b0;
         core_pin_low = 1'b1;
         core_fall_cycle = core_cycle;
+        if (core_started) begin
+          core_resets++;
+        end
         offering = 1'b0;
         gap_left = -1;
         beat_queue.delete();
@@ -628,6 +686,9 @@
         core_pin_low = 1'b0;
         core_started = 1'b1;
         core_rise_cycle = core_cycle;
+        if (node_release_core_held && core_rise_after_node < 0) begin
+          core_rise_after_node = core_cycle;
+        end
         request_hold = 1'b0;
         records_taken = 0;
         iterations_taken = 0;
@@ -753,6 +814,12 @@
   logic [31:0] sink_header;
   int sink_header_cycle;
 
+  // CONTROL.idle: the bit of each response by packet, the time to use of the
+  // last CONTROL write, and the core cycle at the ring's last fall
+  bit idle_of [int];
+  realtime control_use_time;
+  int ring_fall_core_cycle;
+
   function automatic bit ring_reset_acted();
     if (ring_pin_low) begin
       return ring_cycle >= ring_fall_cycle + 4;
@@ -764,6 +831,191 @@
     return {op, 6'(hop), address, 16'd0};
   endfunction
 
+  //--------------------------------------------------------------------------
+  // CONTROL.idle against the bench's idle record
+  //--------------------------------------------------------------------------
+
+  localparam realtime NEVER = 1.0e12;
+
+  // The simulator rounds each half period to its precision, so the period
+  // in use is measured, not taken from +period_ns
+  function automatic realtime core_period();
+    if (core_cycle <= 100) begin
+      return core_period_ns;
+    end
+    return (core_edge_time - core_edge_times[(core_cycle - 100) % EDGE_HISTORY]) / 100.0;
+  endfunction
+
+  function automatic realtime core_time(input int cycle);
+    if (cycle >= 1 && cycle <= core_cycle && cycle > core_cycle - EDGE_HISTORY) begin
+      return core_edge_times[cycle % EDGE_HISTORY];
+    end
+    return core_edge_time + (cycle - core_cycle) * core_period();
+  endfunction
+
+  function automatic realtime ring_time(input int cycle);
+    if (cycle >= 1 && cycle <= ring_cycle && cycle > ring_cycle - EDGE_HISTORY) begin
+      return ring_edge_time[cycle % EDGE_HISTORY];
+    end
+    return ring_edge_time[ring_cycle % EDGE_HISTORY] + (cycle - ring_cycle) * RING_PERIOD_NS;
+  endfunction
+
+  function automatic realtime idle_age_least();
+    return IDLE_AGE_LEAST_RING * RING_PERIOD_NS;
+  endfunction
+
+  function automatic realtime idle_age_greatest();
+    return IDLE_AGE_GREATEST_CORE * core_period() + IDLE_AGE_GREATEST_RING * RING_PERIOD_NS;
+  endfunction
+
+  function automatic realtime control_use();
+    return CONTROL_USE_RING * RING_PERIOD_NS + CONTROL_USE_CORE * core_period();
+  endfunction
+
+  // A sample loaded at some core edge from start to finish may have seen
+  // the block idle
+  function automatic bit idle_possible_within(input realtime start, input realtime finish);
+    for (int cycle = core_cycle; cycle >= 1 && cycle > core_cycle - EDGE_HISTORY; cycle--) begin
+      if (core_edge_times[cycle % EDGE_HISTORY] < start) begin
+        return 1'b0;
+      end
+      if (core_edge_times[cycle % EDGE_HISTORY] <= finish && idle_possible[cycle % EDGE_HISTORY]) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // Every core edge from start to finish saw the block idle
+  function automatic bit idle_certain_within(input realtime start, input realtime finish);
+    bit any;
+    any = 1'b0;
+    if (finish >= core_edge_time) begin
+      return 1'b0;
+    end
+    for (int cycle = core_cycle - 1; cycle >= 1 && cycle > core_cycle - EDGE_HISTORY; cycle--) begin
+      if (core_edge_times[cycle % EDGE_HISTORY] < start) begin
+        return any;
+      end
+      if (core_edge_times[cycle % EDGE_HISTORY] <= finish) begin
+        if (!idle_certain[cycle % EDGE_HISTORY]) begin
+          return 1'b0;
+        end
+        any = 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // First edge of the run of certain idle edges that ends at the last known one
+  function automatic int idle_since();
+    int cycle;
+    if (!idle_certain[(core_cycle - 1) % EDGE_HISTORY]) begin
+      return -1;
+    end
+    cycle = core_cycle - 1;
+    while (cycle > 1 && cycle > core_cycle - EDGE_HISTORY + 1 && idle_certain[(cycle - 1) % EDGE_HISTORY]) begin
+      cycle--;
+    end
+    return cycle;
+  endfunction
+
+  // The core in reset across the node's release cannot answer the node's ask
+  // before C_R + 25, so nothing is captured before the third ring edge after
+  // that. Its reset must have acted a ring cycle before the pin rose, so that
+  // no earlier request is left for the node.
+  task automatic note_node_release(input bit with_core);
+    node_release_core_held = with_core
+        || (core_pin_low && (core_cycle - core_fall_cycle - 3) * core_period() >= RING_PERIOD_NS)
+        || !core_started;
+    core_rise_after_node = -1;
+  endtask
+
+  function automatic realtime first_capture_earliest();
+    if (!node_release_core_held) begin
+      return ring_time(ring_rise_cycle + 3);
+    end
+    if (core_rise_after_node < 0) begin
+      return NEVER;
+    end
+    return core_time(core_rise_after_node + 2 + ASK_SAMPLE_EDGE) + (CAPTURE_RING_EDGES - 1) * RING_PERIOD_NS;
+  endfunction
+
+  // R + 7 with the core running, else the capture of the core's answer to
+  // the ask after its own reset if that is later
+  function automatic realtime first_capture_latest();
+    realtime latest;
+    realtime answer;
+    if (!ring_started || ring_pin_low || !core_started || core_pin_low) begin
+      return NEVER;
+    end
+    latest = ring_time(ring_rise_cycle + 2 + FIRST_CAPTURE_EDGE);
+    if (core_rise_cycle + 2 + CORE_RUNNING_CYCLES > ring_fall_core_cycle) begin
+      answer = core_time(core_rise_cycle + 2 + ASK_SAMPLE_EDGE) + CAPTURE_RING_EDGES * RING_PERIOD_NS;
+      if (answer > latest) begin
+        latest = answer;
+      end
+    end
+    return latest;
+  endfunction
+
+  // Idle 1 only if a sample loaded in the window [H - greatest age, H - least
+  // age] can have seen the block idle, or, until the first sample after a
+  // core reset has arrived, the sample held from before the reset. Idle 1
+  // required once every edge of the window was idle and H is later than the
+  // node's first capture and the last CONTROL write's time to use, each plus
+  // the greatest age. Idle 0 before the node can have captured anything.
+  task automatic check_control_idle(input logic [31:0] value, input int response_edge, input bit write, input int number);
+    realtime header_time;
+    realtime start;
+    realtime finish;
+    bit possible;
+    bit required;
+    bit held;
+    string what;
+    header_time = ring_time(response_edge);
+    start = header_time - idle_age_greatest();
+    finish = header_time - idle_age_least();
+    what = $sformatf("%0s of CONTROL with its response header at ring edge %0d (%0.3f ns)", write ? "write" : "read",
+                     response_edge, header_time);
+    control_responses++;
+    idle_of[number] = value[CONTROL_IDLE];
+    if (value[31:2] !== 30'd0) begin
+      fail($sformatf("%0s: %h, bits 31:2 must be 0", what, value));
+    end
+    possible = idle_possible_within(start - core_period(), finish + core_period());
+    held = core_resets > 0 && (core_pin_low || header_time < core_time(core_rise_cycle + 2 + SAMPLE_CYCLES)
+                                                             + (CAPTURE_RING_EDGES + 1) * RING_PERIOD_NS);
+    if (held) begin
+      possible |= idle_possible_within(core_time(core_fall_cycle) - idle_age_greatest() - SAMPLE_CYCLES * core_period(),
+                                       core_time(core_fall_cycle + 3));
+    end
+    required = idle_certain_within(start, finish) && header_time > first_capture_latest() + idle_age_greatest()
+               && header_time > control_use_time + idle_age_greatest();
+    if (required) begin
+      idle_required++;
+    end
+    if (value[CONTROL_IDLE] === 1'b1) begin
+      idle_ones++;
+      if (header_time < first_capture_earliest()) begin
+        fail($sformatf("%0s returns idle 1, but the node has captured no sample since its reset (%0s)", what,
+                       first_capture_earliest() == NEVER ? "the core has been in reset since before the node's release"
+                       : $sformatf("the core's first answer to its ask arrives at %0.3f ns at the earliest", first_capture_earliest())));
+      end else if (!possible) begin
+        fail($sformatf("%0s returns idle 1, but the block was not idle at any core edge from %0.3f to %0.3f ns%0s",
+                       what, start, finish, held ? ", nor in the sample held from before the core reset" : ""));
+      end
+    end else if (value[CONTROL_IDLE] === 1'b0) begin
+      if (required) begin
+        idle_missed++;
+        fail($sformatf("%0s returns idle 0, but the block was idle at every core edge from %0.3f to %0.3f ns (idle since core edge %0d), after the node's first capture (%0.3f ns) and the last CONTROL write's time to use (%0.3f ns), each plus the greatest age",
+                       what, start, finish, idle_since(), first_capture_latest(), control_use_time));
+      end
+    end else begin
+      fail($sformatf("%0s returns idle %b", what, value[CONTROL_IDLE]));
+    end
+  endtask
+
   task automatic packet_out(input logic [31:0] header, input logic [31:0] data, input int header_cycle);
     packet_t head;
 
@@ -785,6 +1037,21 @@
     if (head.check_data && data !== head.expect_data) begin
       fail($sformatf("ring packet %0d: data %h, expected %h", head.number, data, head.expect_data));
     end
+
+    // Every response of this node's ID and CONTROL. Callers compare the rest
+    // of CONTROL, so its idle bit is cleared once it has been checked.
+    if ((head.header[31:30] == OP_READ || head.header[31:30] == OP_WRITE) && head.header[29:24] == 6'd0) begin
+      if (head.header[23:16] == ADDRESS_ID && data !== ID_VALUE) begin
+        fail($sformatf("ID reads %h, expected %h (revision %0d)", data, ID_VALUE, ID_VALUE[7:0]));
+      end
+      if (head.header[23:16] == ADDRESS_CONTROL) begin
+        check_control_idle(data, header_cycle - 1, head.header[31:30] == OP_WRITE, head.number);
+        if (head.header[31:30] == OP_WRITE) begin
+          control_use_time = ring_time(header_cycle - 1) + control_use();
+        end
+        data[CONTROL_IDLE] = 1'b0;
+      end
+    end
     if (sent_at.exists(head.number)) begin
       if (ring_latency < 0) begin
         ring_latency = header_cycle - sent_at[head.number];
@@ -854,6 +1121,7 @@
         ring_rst_n <= 1'b0;
         ring_pin_low = 1'b1;
         ring_fall_cycle = ring_cycle;
+        ring_fall_core_cycle = core_cycle;
         foreach (send_queue[index]) begin
           lost[send_queue[index].number] = 1'b1;
           result_of[send_queue[index].number] = 32'd0;
@@ -869,6 +1137,7 @@
         ring_started = 1'b1;
         ring_rise_cycle = ring_cycle;
         ring_rise_core_cycle = core_cycle;
+        note_node_release(1'b0);
 
         // The node sees the release two edges after the pin, so a header
         // driven at the second edge is in its first cycle out of reset.
@@ -883,10 +1152,12 @@
         ring_rise_cycle = ring_cycle;
         ring_rise_core_cycle = core_cycle;
         ring_hold_until = ring_cycle + 2;
+        note_node_release(1'b1);
         core_rst_n <= 1'b1;
         core_pin_low = 1'b0;
         core_started = 1'b1;
         core_rise_cycle = core_cycle;
+        core_rise_after_node = core_cycle;
         request_hold = 1'b0;
         records_taken = 0;
         iterations_taken = 0;
@@ -1047,6 +1318,7 @@
   logic [31:0] burst_value [BURST_MAX];
   int burst_presented [BURST_MAX];
   int burst_response [BURST_MAX];
+  int burst_number [BURST_MAX];
   int burst_count;
   bit burst_done;
 
@@ -1063,6 +1335,7 @@
     burst_done = 1'b0;
     for (int index = 0; index < burst_count; index++) begin
       numbers[index] = packet_number;
+      burst_number[index] = packet_number;
       packet_number++;
       send_queue.push_back('{header: burst_header[index], data: burst_data[index],
                              expect_header: {OP_RESPONSE, burst_header[index][29:0]}, expect_data: 32'd0,
@@ -1401,7 +1674,7 @@
     write_register(8'h20, 32'hA5A5_A5A5, 32'd0);
     expect_register(8'h20, 32'd0);
 
-    // Only bit 0 of CONTROL is kept
+    // Only bit 0 of CONTROL is written
     write_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'd1);
     expect_register(ADDRESS_CONTROL, 32'd1);
 
@@ -2143,6 +2416,448 @@
     check_counters_idle();
   endtask
 
+  //--------------------------------------------------------------------------
+  // CONTROL.idle
+  //--------------------------------------------------------------------------
+
+  // Reads go on this long after the time at which idle must read 1
+  localparam int IDLE_POLL_MARGIN_CYCLES = 400;
+
+  // The write that disables the block is timed to a sample edge this far from
+  // the core edges around its offer
+  localparam realtime ALIGN_MARGIN_NS = 0.1;
+
+  task automatic read_control(output logic enable, output logic idle, output int response_edge);
+    int number;
+    int header_cycle;
+    logic [31:0] value;
+    bit was_lost;
+    number = packet_number;
+    ring_transfer(header_of(OP_READ, 0, ADDRESS_CONTROL), random32(), header_of(OP_RESPONSE, 0, ADDRESS_CONTROL), 32'd0,
+                  1'b0, value, was_lost, header_cycle);
+    if (was_lost) begin
+      fail("read of CONTROL lost");
+    end
+    enable = value[0];
+    idle = idle_of.exists(number) ? idle_of[number] : 1'b0;
+    idle_of.delete(number);
+    response_edge = header_cycle - 1;
+  endtask
+
+  task automatic write_control(input logic enable, output logic idle);
+    int number;
+    number = packet_number;
+    write_register(ADDRESS_CONTROL, {31'd0, enable}, {31'd0, enable});
+    idle = idle_of.exists(number) ? idle_of[number] : 1'b0;
+    idle_of.delete(number);
+  endtask
+
+  // Reads CONTROL until idle reads 1 and a read has come late enough that
+  // idle is required. Each response is checked as it arrives, and the first
+  // that misses a required idle ends the wait.
+  task automatic wait_idle(input string what, input logic enable_wanted);
+    logic enable;
+    logic idle;
+    int response_edge;
+    int required_before;
+    int missed_before;
+    realtime first_one;
+    realtime deadline;
+    required_before = idle_required;
+    missed_before = idle_missed;
+    first_one = -1.0;
+    deadline = $realtime + control_use() + idle_age_greatest() + IDLE_POLL_MARGIN_CYCLES * core_period();
+    do begin
+      read_control(enable, idle, response_edge);
+      if (enable !== enable_wanted) begin
+        fail($sformatf("%0s: CONTROL.enable reads %b, expected %b", what, enable, enable_wanted));
+      end
+      if (idle === 1'b1 && first_one < 0.0) begin
+        first_one = ring_time(response_edge);
+      end
+    end while ((first_one < 0.0 || idle_required == required_before) && idle_missed == missed_before
+               && $realtime < deadline && !finished);
+    if (idle_missed != missed_before) begin
+      return;
+    end
+    if (first_one < 0.0) begin
+      fail($sformatf("%0s: CONTROL.idle still 0 at %0.3f ns, the block idle since core edge %0d", what, $realtime,
+                     idle_since()));
+    end else if (idle_required == required_before) begin
+      fail($sformatf("bench: %0s: no read came late enough to require idle", what));
+    end
+    $display("%0s: idle first read 1 with the response header at %0.3f ns, the block idle since core edge %0d (%0.3f ns)",
+             what, first_one, idle_since(), core_time(idle_since()));
+  endtask
+
+  // First sample edge C_R + 768 k at or after the given core edge
+  function automatic int sample_edge_from(input int cycle);
+    int first_sample;
+    first_sample = core_rise_cycle + 2;
+    return first_sample + SAMPLE_CYCLES * ((cycle - first_sample + SAMPLE_CYCLES - 1) / SAMPLE_CYCLES);
+  endfunction
+
+  // The core's enable copy falls at the third core edge after the offer E.
+  // A sample edge L with E between core edges L - 4 and L - 3 has the copy
+  // falling at L - 1, so a beat offered at L is still taken.
+  task automatic find_aligned_sample(input int lead, output int sample_cycle, output int offer_edge);
+    realtime low;
+    realtime high;
+    sample_cycle = sample_edge_from(core_cycle + lead);
+    for (int tries = 0; tries < 32; tries++) begin
+      low = core_time(sample_cycle - 4) + ALIGN_MARGIN_NS;
+      high = core_time(sample_cycle - 3) - ALIGN_MARGIN_NS;
+      offer_edge = ring_cycle + int'($ceil((low - ring_time(ring_cycle)) / RING_PERIOD_NS));
+      if (ring_time(offer_edge) <= high) begin
+        return;
+      end
+      sample_cycle += SAMPLE_CYCLES;
+    end
+    fail("bench: no sample edge in 32 sample periods has a ring edge a core cycle before it");
+    finish_run();
+  endtask
+
+  // Drain, enable again with traffic, and drain again
+  task automatic idle_drain_sequence();
+    logic enable;
+    logic idle;
+    int response_edge;
+    int sample_cycle;
+    int offer_edge;
+    int enabled_cycle;
+    bit write_done;
+
+    select_group(TOLERANCE_MAIN);
+    iteration_limit = 4;
+    hit_ready_percent = 80;
+    start_feeding(32, 2);
+    repeat (12) begin
+      wait_core(80);
+      read_control(enable, idle, response_edge);
+    end
+    feeding = 1'b0;
+    drain(4000);
+
+    // CONTROL = 0 reaches the core one edge before a sample, and a first beat
+    // is offered at that edge. Its ray is held in the block past the next
+    // sample too, which sees a ray with enable 0 and req_ready 0.
+    ring_gap_max = 0;
+    hit_ready_percent = 0;
+    find_aligned_sample(300, sample_cycle, offer_edge);
+    while (ring_cycle < offer_edge - 5) begin
+      @(negedge ring_clk);
+    end
+    if (last_offer_edge + OFFER_INTERVAL > offer_edge) begin
+      fail("bench: an earlier offer holds back the offer of the aligned write");
+    end
+    write_done = 1'b0;
+    fork
+      begin
+        logic unused_idle;
+        write_control(1'b0, unused_idle);
+        write_done = 1'b1;
+      end
+    join_none
+    while (core_cycle < sample_cycle - 2) begin
+      @(negedge core_clk);
+    end
+    queue_case(group[random_range(0, group.size() - 1)], new_ray(), 0, 0);
+    while (!write_done || core_cycle < sample_cycle + 3) begin
+      @(negedge core_clk);
+    end
+    if (write_response_cycle - 1 != offer_edge - 2 || last_offer_edge != offer_edge
+        || core_at_ring[offer_edge % EDGE_HISTORY] + 3 != sample_cycle - 1) begin
+      fail($sformatf("bench: CONTROL's response header at ring edge %0d and offer at %0d, planned %0d and %0d for the sample at core edge %0d",
+                     write_response_cycle - 1, last_offer_edge, offer_edge - 2, offer_edge, sample_cycle));
+    end
+    if (last_first_beat_cycle != sample_cycle) begin
+      fail($sformatf("the first beat offered in the cycle after the core's enable copy fell was taken at core edge %0d, not at the next edge %0d, where req_ready is still 1 from its register",
+                     last_first_beat_cycle, sample_cycle));
+    end
+    expect_not_ready = 1'b1;
+    $display("late request: enable copy 0 from core edge %0d, first beat taken at the sample edge %0d", sample_cycle - 1,
+             last_first_beat_cycle);
+    while (core_cycle < sample_cycle + SAMPLE_CYCLES + 120) begin
+      read_control(enable, idle, response_edge);
+    end
+    if (outstanding != 1) begin
+      fail("bench: the late request's ray left before the next sample");
+    end
+    hit_ready_percent = 100;
+    drain(4000);
+    wait_idle("first drain", 1'b0);
+
+    // Enabled again, with the drained block's idle copy in the write's response
+    hit_ready_percent = 80;
+    expect_not_ready = 1'b0;
+    write_control(1'b1, idle);
+    if (idle !== 1'b1) begin
+      fail("the response of the CONTROL write that enables the drained block carries idle 0");
+    end
+    enabled_cycle = core_cycle;
+    start_feeding(32, 2);
+    while (core_cycle < enabled_cycle + int'(idle_age_greatest() / core_period()) + 300) begin
+      wait_core(100);
+      read_control(enable, idle, response_edge);
+    end
+
+    // Second drain, with a request whose second beat comes long after enable
+    // has fallen
+    feeding = 1'b0;
+    while (requests_waiting() > 0) begin
+      wait_core(1);
+    end
+    queue_case(group[random_range(0, group.size() - 1)], new_ray(), 0, 600);
+    while (!intake_has_first) begin
+      wait_core(1);
+    end
+    write_control(1'b0, idle);
+    wait_config();
+    expect_not_ready = 1'b1;
+    while (intake_has_first) begin
+      read_control(enable, idle, response_edge);
+    end
+    drain(4000);
+    wait_idle("second drain", 1'b0);
+    write_control(1'b0, idle);
+    if (idle !== 1'b1) begin
+      fail("the response of a CONTROL write to the drained block carries idle 0");
+    end
+    check_counters_idle();
+  endtask
+
+  // A core reset alone in mid-traffic keeps the node's last sample until the
+  // first sample after the reset arrives
+  task automatic idle_core_reset_sequence();
+    logic enable;
+    logic idle;
+    int response_edge;
+    int sample_cycle;
+    int next_sample;
+    int held_reads;
+    int new_reads;
+    bit held_missed;
+    int first_response;
+    realtime header_time;
+
+    select_group(TOLERANCE_MAIN);
+    iteration_limit = 4;
+    hit_ready_percent = 80;
+    start_feeding(32, 2);
+    wait_core(600);
+    feeding = 1'b0;
+    while (requests_waiting() > 0) begin
+      wait_core(1);
+    end
+    write_control(1'b0, idle);
+    drain(4000);
+    wait_idle("drain before the core reset", 1'b0);
+
+    // A sample of the idle block, captured before the block is enabled again
+    sample_cycle = sample_edge_from(core_cycle + 10);
+    while ($realtime < core_time(sample_cycle) + (CAPTURE_RING_EDGES + 1) * RING_PERIOD_NS) begin
+      wait_core(1);
+    end
+    if (!idle_certain[sample_cycle % EDGE_HISTORY]) begin
+      fail($sformatf("bench: the block was not idle at the sample of core edge %0d", sample_cycle));
+    end
+    write_control(1'b1, idle);
+    if (idle !== 1'b1) begin
+      fail("the response of the CONTROL write that enables the drained block carries idle 0");
+    end
+
+    // Traffic, and the core reset well before the next sample
+    queue_requests(80, 3, 1);
+    while (core_cycle < sample_cycle + 450) begin
+      wait_core(1);
+    end
+    if (outstanding == 0) begin
+      fail("bench: no ray in the block at the core reset");
+    end
+    core_reset_request = 1'b1;
+    wait_core(40);
+    if (core_fall_cycle + 3 >= sample_cycle + SAMPLE_CYCLES) begin
+      fail("bench: the core reset came after the next sample");
+    end
+    queue_requests(1, 0, 0);
+    queue_requests(40, 3, 1);
+    core_release_request = 1'b1;
+    wait_core(1);
+    while (core_cycle < core_rise_cycle + 2) begin
+      @(negedge core_clk);
+    end
+
+    // Reads from the first ring cycle after the reset ends. Until the first
+    // sample after the reset arrives they return the idle sample from before
+    // it, and then that sample, taken with rays in the block.
+    next_sample = core_rise_cycle + 2 + SAMPLE_CYCLES;
+    held_reads = 0;
+    new_reads = 0;
+    held_missed = 1'b0;
+    first_response = -1;
+    ring_gap_max = 0;
+    do begin
+      read_control(enable, idle, response_edge);
+      header_time = ring_time(response_edge);
+      if (first_response < 0) begin
+        first_response = response_edge;
+      end
+      if (enable !== 1'b1) begin
+        fail($sformatf("CONTROL.enable reads %b after the core reset alone", enable));
+      end
+      if (header_time < core_time(next_sample) + IDLE_AGE_LEAST_RING * RING_PERIOD_NS) begin
+        held_reads++;
+        if (idle !== 1'b1 && !held_missed) begin
+          held_missed = 1'b1;
+          fail($sformatf("read of CONTROL with its response header at ring edge %0d returns idle 0, but the node must keep the idle sample of core edge %0d from before the core reset until the first sample after it (core edge %0d) arrives",
+                         response_edge, sample_cycle, next_sample));
+        end
+      end else if (header_time > core_time(next_sample) + (CAPTURE_RING_EDGES + 1) * RING_PERIOD_NS) begin
+        new_reads++;
+        if (!idle_possible[next_sample % EDGE_HISTORY] && idle !== 1'b0) begin
+          fail($sformatf("read of CONTROL with its response header at ring edge %0d returns idle 1, but the first sample after the core reset (core edge %0d) was taken with rays in the block",
+                         response_edge, next_sample));
+        end
+      end
+    end while (header_time < core_time(next_sample) + 8 * RING_PERIOD_NS && !finished);
+    ring_gap_max = 2;
+    $display("core reset alone: first read presented at ring edge %0d, %0.3f ns after C_R; %0d reads of the held sample, %0d of the first sample after the reset",
+             first_response - 2, ring_time(first_response - 2) - core_time(core_rise_cycle + 2), held_reads, new_reads);
+
+    // Second drain
+    while (requests_waiting() > 0) begin
+      wait_core(1);
+    end
+    write_control(1'b0, idle);
+    drain(4000);
+    wait_idle("drain after the core reset", 1'b0);
+    check_counters_idle();
+  endtask
+
+  // Reads from the first cycle after a ring reset, with the number of the
+  // cycle in which each header was presented checked
+  task automatic reads_after_ring_release(input logic [7:0] first, input logic [7:0] second, input logic [7:0] third);
+    ring_gap_max = 0;
+    burst_count = 0;
+    burst_add(OP_READ, first, 32'd0);
+    burst_add(OP_READ, second, 32'd0);
+    burst_add(OP_READ, third, 32'd0);
+    burst_add(OP_READ, ADDRESS_CONTROL, 32'd0);
+    fork
+      ring_burst();
+    join_none
+    wait_ring(1);
+    ring_release_request = 1'b1;
+    wait_ring(1);
+    while (!burst_done) begin
+      @(negedge ring_clk);
+    end
+    ring_gap_max = 2;
+    for (int index = 0; index < 4; index++) begin
+      if (burst_presented[index] - (ring_rise_cycle + 2) != 2 * index) begin
+        fail($sformatf("bench: read %0d after the ring reset presented in cycle %0d", index,
+                       burst_presented[index] - (ring_rise_cycle + 2)));
+      end
+    end
+  endtask
+
+  // Ring resets alone in mid-traffic and with the block idle, and a ring
+  // reset released while the core is still in reset
+  task automatic idle_ring_reset_sequence();
+    logic enable;
+    logic idle;
+    int response_edge;
+    logic [31:0] wanted;
+
+    select_group(TOLERANCE_MAIN);
+    iteration_limit = 4;
+    hit_ready_percent = 90;
+    start_feeding(48, 2);
+    wait_core(900);
+
+    // Mid-traffic: CONTROL holds its reset value until the reload, and idle
+    // is 0 in every read
+    ring_reset_request = 1'b1;
+    wait_ring(RING_PULSE);
+    reads_after_ring_release(ADDRESS_CONTROL, ADDRESS_ID, ADDRESS_CONTROL);
+    for (int index = 0; index < 4; index++) begin
+      if (burst_header[index][23:16] == ADDRESS_CONTROL) begin
+        wanted = 2 * index < RELOAD_READ_CYCLE ? CONTROL_RESET : CONTROL_ON;
+        if (burst_value[index] !== wanted || idle_of[burst_number[index]] !== 1'b0) begin
+          fail($sformatf("CONTROL read with its header in cycle %0d after a ring reset in mid-traffic returns enable %b and idle %b, expected %b and 0",
+                         2 * index, burst_value[index][0], idle_of[burst_number[index]], wanted[0]));
+        end
+      end
+    end
+    feeding = 1'b0;
+    while (requests_waiting() > 0) begin
+      wait_core(1);
+    end
+    write_control(1'b0, idle);
+    drain(4000);
+    wait_idle("drain after the ring reset", 1'b0);
+
+    // With the block idle the copy is back at the node's first capture after
+    // the reset, of the sample that the core took when the node asked
+    ring_reset_request = 1'b1;
+    wait_ring(RING_PULSE);
+    reads_after_ring_release(ADDRESS_CONTROL, ADDRESS_CONTROL, ADDRESS_CONTROL);
+    for (int index = 0; index < 4; index++) begin
+      if (burst_value[index] !== CONTROL_RESET || idle_of[burst_number[index]] !== 1'b1) begin
+        fail($sformatf("CONTROL read with its header in cycle %0d after a ring reset of the idle block returns enable %b and idle %b, expected 0 and 1 (the node captures the core's answer to its ask at R + 1)",
+                       2 * index, burst_value[index][0], idle_of[burst_number[index]]));
+      end
+    end
+    wait_idle("ring reset with the block idle", 1'b0);
+
+    // The core is reset, and the ring is reset and released while the core
+    // is still in reset. Nothing is captured until the core answers the
+    // node's ask, so idle reads 0 until then.
+    core_reset_request = 1'b1;
+    wait_ring(6);
+    ring_reset_request = 1'b1;
+    wait_ring(RING_PULSE);
+    reads_after_ring_release(ADDRESS_CONTROL, ADDRESS_TOLERANCE, ADDRESS_CONTROL);
+    for (int index = 0; index < 4; index++) begin
+      wanted = burst_header[index][23:16] == ADDRESS_TOLERANCE ? TOLERANCE_RESET : CONTROL_RESET;
+      if (burst_value[index] !== wanted || (burst_header[index][23:16] == ADDRESS_CONTROL && idle_of[burst_number[index]] !== 1'b0)) begin
+        fail($sformatf("register %h read in cycle %0d after a ring reset released with the core in reset returns %h, expected %h with idle 0",
+                       burst_header[index][23:16], 2 * index, burst_value[index], wanted));
+      end
+    end
+    wait_ring(10);
+    read_control(enable, idle, response_edge);
+    if (idle !== 1'b0) begin
+      fail("CONTROL.idle reads 1 with the core still in reset after the ring reset");
+    end
+    core_release_request = 1'b1;
+    wait_core(1);
+    wait_idle("both resets", 1'b0);
+    expect_register(ADDRESS_TOLERANCE, TOLERANCE_RESET);
+    check_counters_idle();
+  endtask
+
+  // The sequences start from a drained, enabled block at the main tolerance.
+  // Each must meet at least one response that requires idle.
+  task automatic idle_sequence(input string name);
+    int required_before;
+    int start_cycle;
+    required_before = idle_required;
+    start_cycle = core_cycle;
+    ring_gap_max = 2;
+    case (name)
+      "idle_drain": idle_drain_sequence();
+      "idle_core_reset": idle_core_reset_sequence();
+      "idle_ring_reset": idle_ring_reset_sequence();
+      default: fail($sformatf("bench: unknown idle sequence %0s", name));
+    endcase
+    if (idle_required == required_before) begin
+      fail($sformatf("bench: no CONTROL response of the %0s sequence was required to show idle", name));
+    end
+    $display("%0s sequence: core edges %0d to %0d, %0d responses required idle", name, start_cycle, core_cycle,
+             idle_required - required_before);
+  endtask
+
   initial begin
     $timeformat(-9, 3, " ns", 0);
     error_count = 0;
@@ -2221,6 +2936,17 @@
     sink_has_header = 1'b0;
     sink_header = '0;
     sink_header_cycle = 0;
+    control_responses = 0;
+    idle_ones = 0;
+    idle_required = 0;
+    idle_missed = 0;
+    control_use_time = 0.0;
+    ring_fall_core_cycle = 0;
+    node_release_core_held = 1'b0;
+    core_rise_after_node = -1;
+    core_resets = 0;
+    last_record_cycle = -100;
+    last_first_beat_cycle = -100;
     last_iterations_read = 0;
     last_retired_read = 0;
     tracking_from = 0;
@@ -2283,6 +3009,14 @@
       "reset_overlap": test_reset_overlap();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+
+    // Idle sequences, each after a run that powers up ring first
+    case (test_name)
+      "directed": idle_sequence("idle_ring_reset");
+      "counters": idle_sequence("idle_core_reset");
+      "workload": idle_sequence("idle_drain");
+      default: ;
+    endcase
     finish_run();
   end
 
