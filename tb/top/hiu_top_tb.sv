// Self-checking testbench of the block
module hiu_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real RING_PERIOD_NS = 5.0;
  localparam real RING_PHASE_NS = 1.3;

  // Request cases, five tokens a line: beat 0, beat 1, tolerance, hit record, iterations
  localparam int MAX_CASES = 1024;
  localparam int CASE_TOKENS = 5;
  localparam logic [255:0] UNREAD = {8{32'hDEAD_BEEF}};

  // Ring packets and registers
  localparam logic [1:0] OP_OTHER = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_RESPONSE = 2'd3;
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_TOLERANCE = 8'h02;
  localparam logic [7:0] ADDRESS_ITERATIONS = 8'h03;
  localparam logic [7:0] ADDRESS_RETIRED = 8'h04;
  localparam logic [7:0] ADDRESS_LANES = 8'h05;
  localparam logic [31:0] ID_VALUE = 32'h4849_5501;
  // Release 1.1: CONTROL resets to 0, and software enables the block by
  // writing TOLERANCE and then CONTROL = 1 (1.0 reset CONTROL to 1)
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0000;
  localparam logic [31:0] CONTROL_ON = 32'h0000_0001;
  localparam logic [31:0] TOLERANCE_RESET = 32'h3880_0000;

  // Tolerances of the two largest groups of cases (1e-6 and 1e-4)
  localparam logic [31:0] TOLERANCE_MAIN = 32'h3586_37BD;
  localparam logic [31:0] TOLERANCE_OTHER = 32'h38D1_B717;

  // The cases aimed at FMA0's alignment shifter have model ray IDs 0x9xxxx.
  // They are kept out of the random picks and sent only as one burst.
  localparam logic [15:0] SHIFTER_RAYS = 16'h0009;

  // Rays the block holds, and how long req_ready must stay 0 once it is full
  localparam int BLOCK_RAYS = 512;
  localparam int FULL_CYCLES = 600;

  // Counter samples
  localparam int SAMPLE_CYCLES = 768;
  localparam int LANE_INTERVAL = 48;

  // A counter read returns a sample that the core loaded more than 2 Tr and
  // at most 771 Tc + 12 Tr before the read's response header left the node.
  // A sample loaded at core edge L holds the records taken up to edge L - 2,
  // and the node captures it at the third ring edge after L.
  localparam int COUNTER_AGE_LEAST_RING = 2;
  localparam int COUNTER_AGE_GREATEST_CORE = 771;
  localparam int COUNTER_AGE_GREATEST_RING = 12;
  localparam int SAMPLE_LAG = 2;
  localparam int SAMPLE_CAPTURE_EDGES = 3;
  localparam int HISTORY = 4096;

  // Counter copies after resets. The core answers the node's ask at C_R + 25
  // at the earliest. After a ring reset alone, with the reset seen at 4 ring
  // edges or more and the core out of reset for 30 cycles or more, the node
  // captures a sample loaded during the reset at R + 1 and the reloading one
  // at R + 7. The node captures the core's answer to its ask after both
  // resets at the third ring edge after it (the fourth with a missed edge),
  // and not before R + 1, or R + 7 at the latest.
  localparam int ASK_ANSWER_EDGE = 25;
  localparam int ALONE_RESET_EDGES = 4;
  localparam int ALONE_CORE_CYCLES = 30;
  localparam int DURING_CAPTURE_EDGE = 1;
  localparam int RELOAD_CAPTURE_EDGE = 7;

  // A written configuration is in use in the core, and after a ring reset the
  // core's configuration is back in the ring's registers, within 20 ring
  // cycles. req_ready shows enable one core cycle later, from its register.
  localparam int CONFIG_RING_CYCLES = 20;

  // A tolerance written with the block idle is given 50 ring cycles before
  // the next requests. With 20 the later traffic of every run shifts, and two
  // lane faults that the random and workload runs meet only by chance were
  // no longer met.
  localparam int SETTLE_RING_CYCLES = 50;

  // Crossing times in edges. H is the ring edge at which a write's response
  // header leaves, E the edge of the offer that carries it, and R the first
  // ring edge of the node's first cycle out of reset.
  localparam int OFFER_AFTER_RESPONSE = 2;
  localparam int OFFER_INTERVAL = 7;
  localparam int READY_AFTER_OFFER = 4;
  localparam int ASK_OFFER = 3;
  localparam int RELOAD_READ_CYCLE = 5;
  localparam int OVERLAP_RING_EDGE = 5;
  localparam int LOSS_LAST_BEFORE_OFFER = 2;

  // The first write waits until the core's asks and the node's reload are
  // over, so that its offer edge follows from the writes alone.
  localparam int SETTLE_AFTER_RESET = 24;

  // The intake's own gaps in the ring reset runs are 2 cycles. A node that
  // offered its reset values would stop the traffic for good.
  localparam int READY_GAP_LIMIT = 16;

  // Orders of the two releases at power-up
  localparam int ORDER_RING_FIRST = 0;
  localparam int ORDER_TOGETHER = 1;
  localparam int ORDER_CORE_FIRST = 2;

  // Edge history
  localparam int EDGE_HISTORY = 4096;

  // TOLERANCE written while rays run: beat 0, beat 1, old and new tolerance,
  // then the records for 0 to 16 iterations at the old tolerance
  localparam int MAX_SWITCH_CASES = 64;
  localparam int SWITCH_POINTS = 17;
  localparam int SWITCH_TOKENS = 4 + SWITCH_POINTS;

  // Clocks and ports
  real core_period_ns;
  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic req_valid;
  logic req_last;
  logic [255:0] req_data;
  logic req_ready;
  logic hit_valid;
  logic [127:0] hit_data;
  logic hit_ready;
  logic ring_in_valid;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  hiu_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .req_valid      (req_valid),
    .req_last       (req_last),
    .req_data       (req_data),
    .req_ready      (req_ready),
    .hit_valid      (hit_valid),
    .hit_data       (hit_data),
    .hit_ready      (hit_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.952;
    end
    #1;
    /* verilator lint_off ZERODLY */
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
    /* verilator lint_on ZERODLY */
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Run state
  string test_name;
  string case_path;
  string switch_path;
  int unsigned seed;
  logic [63:0] random_state;
  int error_count;
  bit finished;
  int core_cycle;
  int ring_cycle;

  // Edge counts of the other clock, and ring edge times
  int core_at_ring [0:EDGE_HISTORY-1];
  int ring_at_core [0:EDGE_HISTORY-1];
  realtime ring_edge_time [0:EDGE_HISTORY-1];
  realtime core_edge_time;

  // First sample of req_ready at 1 since the watch was armed, or -1
  bit ready_watch;
  int ready_rise;

  // Longest req_ready gap with a request waiting
  bit gap_watch;
  int gap_now;
  int gap_longest;

  // Node's last configuration offer
  int last_offer_edge;

  // Resets at chosen edges
  int core_fall_at;
  int ring_fall_at;
  int fall_after_control_response;
  bit both_release_request;
  int power_order;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit is_x(input logic value);
    return (value !== 1'b0) && (value !== 1'b1);
  endfunction

  // Cases
  logic [255:0] case_tokens [0:CASE_TOKENS * MAX_CASES - 1];
  int case_count;
  int group [$];
  int shifter_cases [$];

  function automatic logic [255:0] case_beat(input int index, input int beat);
    return case_tokens[CASE_TOKENS * index + beat];
  endfunction

  function automatic logic [31:0] case_tolerance(input int index);
    return case_tokens[CASE_TOKENS * index + 2][31:0];
  endfunction

  function automatic logic [127:0] case_record(input int index);
    return case_tokens[CASE_TOKENS * index + 3][127:0];
  endfunction

  function automatic bit shifter_case(input int index);
    return case_beat(index, 1)[223:208] == SHIFTER_RAYS;
  endfunction

  task automatic load_cases();
    logic [127:0] record;
    for (int index = 0; index < $size(case_tokens); index++) begin
      case_tokens[index] = UNREAD;
    end
    $readmemh(case_path, case_tokens);
    case_count = 0;
    while (case_count < MAX_CASES && case_tokens[CASE_TOKENS * case_count + 4] !== UNREAD) begin
      case_count++;
    end
    if (case_count == 0) begin
      fail($sformatf("no request cases read from %s", case_path));
      finish_run();
    end
    for (int index = 0; index < case_count; index++) begin
      record = case_record(index);
      if (record[31:0] != case_beat(index, 1)[223:192] || record[100:96] != case_tokens[CASE_TOKENS * index + 4][4:0]) begin
        fail($sformatf("case %0d: record %h does not agree with its request", index, record));
      end
      if (shifter_case(index)) begin
        shifter_cases.push_back(index);
      end
    end
  endtask

  // Cases of one tolerance
  task automatic select_group(input logic [31:0] tolerance);
    group.delete();
    for (int index = 0; index < case_count; index++) begin
      if (case_tolerance(index) == tolerance && !shifter_case(index)) begin
        group.push_back(index);
      end
    end
    if (group.size() == 0) begin
      fail($sformatf("no request case has tolerance %h", tolerance));
      finish_run();
    end
  endtask

  // Cases of the tolerance written in flight
  logic [255:0] switch_tokens [0:SWITCH_TOKENS * MAX_SWITCH_CASES - 1];
  int switch_count;

  function automatic logic [255:0] switch_beat(input int index, input int beat);
    return switch_tokens[SWITCH_TOKENS * index + beat];
  endfunction

  function automatic logic [31:0] switch_tolerance(input int index, input bit after);
    return switch_tokens[SWITCH_TOKENS * index + 2 + int'(after)][31:0];
  endfunction

  function automatic logic [127:0] switch_record(input int index, input int switch_point);
    return switch_tokens[SWITCH_TOKENS * index + 4 + switch_point][127:0];
  endfunction

  task automatic load_switch_cases(input string path);
    for (int index = 0; index < $size(switch_tokens); index++) begin
      switch_tokens[index] = UNREAD;
    end
    $readmemh(path, switch_tokens);
    switch_count = 0;
    while (switch_count < MAX_SWITCH_CASES && switch_tokens[SWITCH_TOKENS * (switch_count + 1) - 1] !== UNREAD) begin
      switch_count++;
    end
    if (switch_count == 0) begin
      fail($sformatf("no switch cases read from %s", path));
      finish_run();
    end
    for (int index = 0; index < switch_count; index++) begin
      if (switch_tolerance(index, 1'b0) != switch_tolerance(0, 1'b0) || switch_tolerance(index, 1'b1) != switch_tolerance(0, 1'b1)) begin
        fail($sformatf("switch case %0d: tolerances differ from those of case 0", index));
      end
      for (int point = 0; point < SWITCH_POINTS; point++) begin
        if (switch_record(index, point)[31:0] != switch_beat(index, 1)[223:192]) begin
          fail($sformatf("switch case %0d: record %0d does not agree with its request", index, point));
        end
      end
    end
  endtask

  // Reporting
  int requests_sent;
  int beats_accepted;
  int records_total;
  int rays_dropped;
  int beats_dropped;
  int ring_packets;
  int counter_reads;
  int status_seen [4];

  task automatic fail(input string message);
    if (!finished) begin
      error_count++;
      $display("ERROR at %0t, core cycle %0d, ring cycle %0d: %s", $realtime, core_cycle, ring_cycle, message);
      if (error_count >= 10) begin
        finish_run();
      end
    end
  endtask

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      $display("hiu_top_tb test=%s seed=%0d cases=%0d", test_name, seed, case_count);
      $display("requests %0d, records %0d (hit %0d, missed %0d, capped %0d), rays dropped by reset %0d, lone beats dropped %0d",
               requests_sent, records_total, status_seen[1], status_seen[2], status_seen[3], rays_dropped, beats_dropped);
      $display("ring packets %0d, counter reads %0d, core cycles %0d", ring_packets, counter_reads, core_cycle);
      $display("errors %0d", error_count);
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    end
  endtask

  // Watchdog. The longest run takes about 10,000 cycles.
  localparam int WATCHDOG_CYCLES = 30000;

  //--------------------------------------------------------------------------
  // Core side: request source, hit sink and the checks of both links
  //--------------------------------------------------------------------------

  typedef struct packed {
    logic [255:0] data;
    logic         last;
    logic         completes;
    logic         switched;
    logic [31:0]  ray;
    logic [15:0]  case_index;
    logic [15:0]  gap;
  } beat_t;

  beat_t beat_queue [$];
  beat_t offered;
  bit offering;
  int gap_left;
  bit request_hold;

  // Rays in the block, by ray ID. A ray that was in flight when TOLERANCE
  // changed has its switch case instead of one record.
  logic [127:0] expected_record [int unsigned];
  int switch_case [int unsigned];
  int switch_iterations [int unsigned];
  int expected_copies [int unsigned];
  bit used_ray [int unsigned];
  int outstanding;
  int outstanding_iterations;

  // Intake as the specification describes it
  bit intake_has_first;
  logic [255:0] intake_first;

  // Since the last core reset
  int records_taken;
  int iterations_taken;
  int records_history [0:HISTORY-1];
  int iterations_history [0:HISTORY-1];

  // Most iterations that the lanes can have returned since the core's
  // reset, never decreasing, and the time of each core edge
  int iterations_ceiling;
  int ceiling_history [0:HISTORY-1];
  realtime core_edge_history [0:EDGE_HISTORY-1];

  // hit_ready: percentage of cycles in which it is 1
  int hit_ready_percent;

  // Core reset, driven at rising edges by the core process
  bit core_reset_request;
  bit core_release_request;
  bit core_pin_low;
  bit core_started;
  int core_fall_cycle;
  int core_rise_cycle;
  bit expect_not_ready;

  // Previous cycle, for the link rules
  logic last_hit_valid;
  logic last_hit_ready;
  logic [127:0] last_hit_data;

  function automatic bit core_reset_acted();
    if (core_pin_low) begin
      return core_cycle >= core_fall_cycle + 4;
    end
    return core_started && core_cycle <= core_rise_cycle + 3;
  endfunction

  function automatic bit core_near_reset();
    return core_pin_low || core_cycle <= core_rise_cycle + 4;
  endfunction

  task automatic register_ray(input logic [31:0] ray, input int case_index);
    logic [127:0] record;
    record = case_record(case_index);
    record[31:0] = ray;
    if (expected_copies.exists(ray)) begin
      expected_copies[ray]++;
    end else begin
      expected_record[ray] = record;
      expected_copies[ray] = 1;
    end
    outstanding++;
    outstanding_iterations += int'(record[100:96]);
  endtask

  // Before the new TOLERANCE is in use a ray may switch at any iteration. A
  // request taken after that runs at the new value only.
  bit tolerance_switched;
  int switch_outcomes [3];

  task automatic register_switch_ray(input logic [31:0] ray, input int index);
    logic [127:0] record;
    int most;
    most = 0;
    for (int point = 0; point < SWITCH_POINTS; point++) begin
      record = switch_record(index, point);
      if (int'(record[100:96]) > most) begin
        most = int'(record[100:96]);
      end
    end
    if (tolerance_switched) begin
      most = int'(switch_record(index, 0)[100:96]);
    end else begin
      switch_case[ray] = index;
    end
    record = switch_record(index, 0);
    record[31:0] = ray;
    expected_record[ray] = record;
    expected_copies[ray] = 1;
    switch_iterations[ray] = most;
    outstanding++;
    outstanding_iterations += most;
  endtask

  task automatic beat_taken(input beat_t beat);
    logic [255:0] planned_first;
    beats_accepted++;
    planned_first = beat.switched ? switch_beat(int'(beat.case_index), 0) : case_beat(int'(beat.case_index), 0);
    if (!beat.last) begin
      intake_has_first = 1'b1;
      intake_first = beat.data;
      return;
    end
    if (intake_has_first) begin
      if (!beat.completes || intake_first != planned_first) begin
        fail("bench: a request completed that the bench did not plan");
      end else if (beat.switched) begin
        register_switch_ray(beat.ray, int'(beat.case_index));
      end else begin
        register_ray(beat.ray, int'(beat.case_index));
      end
    end else begin
      if (beat.completes) begin
        fail("bench: a planned request lost its first beat");
      end
      beats_dropped++;
    end
    intake_has_first = 1'b0;
  endtask

  task automatic record_taken(input logic [127:0] record);
    logic [31:0] ray;
    logic [127:0] wanted;
    ray = record[31:0];
    records_taken++;
    records_total++;
    iterations_taken += int'(record[100:96]);
    status_seen[record[102:101]]++;
    if (record[127:103] != 0 || record[102:101] == 2'd0 || record[100:96] == 5'd0 || record[100:96] > 5'd16) begin
      fail($sformatf("malformed hit record %h", record));
    end
    if (!expected_copies.exists(ray)) begin
      fail($sformatf("hit record %h for ray %h, which is not in the block", record, ray));
      return;
    end
    wanted = expected_record[ray];
    if (switch_case.exists(ray)) begin
      int matched;
      logic [127:0] allowed;
      matched = -1;
      for (int point = 0; point < SWITCH_POINTS; point++) begin
        allowed = switch_record(switch_case[ray], point);
        allowed[31:0] = ray;
        if (matched < 0 && record === allowed) begin
          matched = point;
        end
      end
      if (matched < 0) begin
        fail($sformatf("ray %h: record %h, which no switch point of TOLERANCE gives", ray, record));
      end else begin
        allowed = switch_record(switch_case[ray], SWITCH_POINTS - 1);
        allowed[31:0] = ray;
        switch_outcomes[matched == 0 ? 2 : (record === allowed ? 0 : 1)]++;
      end
      switch_case.delete(ray);
      wanted = record;
    end else if (record !== wanted) begin
      fail($sformatf("ray %h: record %h, expected %h (t %h/%h, u %h/%h, count %0d/%0d, status %0d/%0d)",
                     ray, record, wanted, record[63:32], wanted[63:32], record[95:64], wanted[95:64],
                     record[100:96], wanted[100:96], record[102:101], wanted[102:101]));
    end
    outstanding--;
    if (switch_iterations.exists(ray)) begin
      outstanding_iterations -= switch_iterations[ray];
      switch_iterations.delete(ray);
    end else begin
      outstanding_iterations -= int'(wanted[100:96]);
    end
    expected_copies[ray]--;
    if (expected_copies[ray] == 0) begin
      expected_copies.delete(ray);
      expected_record.delete(ray);
    end
  endtask

  always @(posedge core_clk) begin
    core_cycle++;
    ring_at_core[core_cycle % EDGE_HISTORY] = ring_cycle;
    core_edge_time = $realtime;
    if (core_cycle > WATCHDOG_CYCLES) begin
      fail("watchdog: the run did not finish");
      finish_run();
    end
    if (!finished) begin

      // req_ready rise and gaps
      if (ready_watch && ready_rise < 0 && req_ready === 1'b1) begin
        ready_rise = core_cycle;
      end
      if (gap_watch) begin
        gap_now = (req_ready !== 1'b1 && requests_waiting() > 0) ? gap_now + 1 : 0;
        if (gap_now > gap_longest) begin
          gap_longest = gap_now;
        end
      end

      // Sampled values of the cycle that ends here
      if (core_reset_acted()) begin
        if (req_ready !== 1'b0 || hit_valid !== 1'b0) begin
          fail($sformatf("req_ready %b and hit_valid %b while the core is in reset", req_ready, hit_valid));
        end
      end else if (core_started) begin
        if (!core_near_reset() && (is_x(req_ready) || is_x(hit_valid))) begin
          fail($sformatf("unknown control output: req_ready %b hit_valid %b", req_ready, hit_valid));
        end

        // A record offered and not taken stays
        if (!core_near_reset() && last_hit_valid === 1'b1 && last_hit_ready === 1'b0) begin
          if (hit_valid !== 1'b1 || hit_data !== last_hit_data) begin
            fail($sformatf("hit record %h changed or withdrawn before it was taken", last_hit_data));
          end
        end

        // Once a first beat is in, req_ready stays up for the second
        if (!core_near_reset() && intake_has_first && req_ready !== 1'b1) begin
          fail("req_ready fell between the two beats of a request");
        end
        if (expect_not_ready && !intake_has_first && req_ready === 1'b1) begin
          fail("req_ready is 1 while CONTROL.enable is 0");
        end

        if (req_valid === 1'b1 && req_ready === 1'b1) begin
          beat_taken(offered);
          offering = 1'b0;
        end
        if (hit_valid === 1'b1 && hit_ready === 1'b1) begin
          record_taken(hit_data);
        end
      end
      last_hit_valid = hit_valid;
      last_hit_ready = hit_ready;
      last_hit_data = hit_data;

      // The reset has acted: every ray is dropped
      if (core_pin_low && core_cycle == core_fall_cycle + 4) begin
        rays_dropped += outstanding;
        expected_record.delete();
        expected_copies.delete();
        switch_case.delete();
        switch_iterations.delete();
        outstanding = 0;
        outstanding_iterations = 0;
        intake_has_first = 1'b0;
      end

      // Resets asked for by the test
      if (core_fall_at >= 0 && core_cycle == core_fall_at) begin
        core_fall_at = -1;
        core_reset_request = 1'b1;
      end
      if (core_reset_request) begin
        core_reset_request = 1'b0;
        core_rst_n <= 1'b0;
        core_pin_low = 1'b1;
        core_fall_cycle = core_cycle;
        offering = 1'b0;
        gap_left = -1;
        beat_queue.delete();
        request_hold = 1'b1;
      end else if (core_release_request) begin
        core_release_request = 1'b0;
        core_rst_n <= 1'b1;
        core_pin_low = 1'b0;
        core_started = 1'b1;
        core_rise_cycle = core_cycle;
        request_hold = 1'b0;
        records_taken = 0;
        iterations_taken = 0;
        restart_counter_tracking();
      end
      records_history[core_cycle % HISTORY] = records_taken;
      iterations_history[core_cycle % HISTORY] = iterations_taken;
      if (iterations_taken + outstanding_iterations > iterations_ceiling) begin
        iterations_ceiling = iterations_taken + outstanding_iterations;
      end
      ceiling_history[core_cycle % HISTORY] = iterations_ceiling;
      core_edge_history[core_cycle % EDGE_HISTORY] = core_edge_time;

      // Next beat
      if (!offering && !request_hold && beat_queue.size() > 0) begin
        if (gap_left < 0) begin
          gap_left = int'(beat_queue[0].gap);
        end
        if (gap_left == 0) begin
          offered = beat_queue.pop_front();
          offering = 1'b1;
          gap_left = -1;
          if (offered.completes) begin
            requests_sent++;
          end
        end else begin
          gap_left--;
        end
      end
      req_valid <= offering;
      req_last <= offering ? offered.last : random32() % 2 == 0;
      req_data <= offering ? offered.data : {8{random32()}};
      hit_ready <= random_range(1, 100) <= hit_ready_percent;
    end
  end

  // Requests from the active group, each with a new ray ID
  function automatic logic [31:0] new_ray();
    logic [31:0] ray;
    do begin
      ray = random32();
    end while (used_ray.exists(ray));
    used_ray[ray] = 1'b1;
    return ray;
  endfunction

  task automatic queue_case(input int case_index, input logic [31:0] ray, input int gap, input int beat_gap);
    logic [255:0] second;
    second = case_beat(case_index, 1);
    second[223:192] = ray;
    beat_queue.push_back('{data: case_beat(case_index, 0), last: 1'b0, completes: 1'b0, switched: 1'b0, ray: ray,
                           case_index: 16'(case_index), gap: 16'(gap)});
    beat_queue.push_back('{data: second, last: 1'b1, completes: 1'b1, switched: 1'b0, ray: ray,
                           case_index: 16'(case_index), gap: 16'(beat_gap)});
  endtask

  task automatic queue_switch_case(input int index, input int gap);
    logic [255:0] second;
    logic [31:0] ray;
    ray = new_ray();
    second = switch_beat(index, 1);
    second[223:192] = ray;
    beat_queue.push_back('{data: switch_beat(index, 0), last: 1'b0, completes: 1'b0, switched: 1'b1, ray: ray,
                           case_index: 16'(index), gap: 16'(gap)});
    beat_queue.push_back('{data: second, last: 1'b1, completes: 1'b1, switched: 1'b1, ray: ray,
                           case_index: 16'(index), gap: 16'(random_range(0, 1))});
  endtask

  // Random cases of the active group with at most iteration_limit iterations,
  // which keeps the drain at the end of a run short
  int iteration_limit;

  task automatic queue_requests(input int count, input int gap_max, input int beat_gap_max);
    int choices [$];
    foreach (group[index]) begin
      if (int'(case_record(group[index])[100:96]) <= iteration_limit) begin
        choices.push_back(group[index]);
      end
    end
    for (int request = 0; request < count; request++) begin
      queue_case(choices[random_range(0, choices.size() - 1)], new_ray(),
                 random_range(0, gap_max), random_range(0, beat_gap_max));
    end
  endtask

  function automatic int requests_waiting();
    return beat_queue.size() / 2 + (offering ? 1 : 0);
  endfunction

  //--------------------------------------------------------------------------
  // Ring side: packet source and sink
  //--------------------------------------------------------------------------

  typedef struct packed {
    logic [31:0] header;
    logic [31:0] data;
    logic [31:0] expect_header;
    logic [31:0] expect_data;
    logic        check_data;
    logic        optional;
    logic        in_reset;
    int          number;
  } packet_t;

  packet_t send_queue [$];
  packet_t expect_queue [$];
  packet_t sending;
  bit sending_data;
  int ring_gap_left;
  int ring_gap_max;
  int packet_number;
  int sent_at [int];
  logic [31:0] result_of [int];
  int header_cycle_of [int];
  bit lost [int];
  int ring_latency;

  bit ring_reset_request;
  bit ring_release_request;
  bit ring_pin_low;
  bit ring_started;
  int ring_fall_cycle;
  int ring_rise_cycle;
  int ring_hold_until;
  int ring_rise_core_cycle;

  bit sink_has_header;
  logic [31:0] sink_header;
  int sink_header_cycle;

  function automatic bit ring_reset_acted();
    if (ring_pin_low) begin
      return ring_cycle >= ring_fall_cycle + 4;
    end
    return ring_started && ring_cycle <= ring_rise_cycle + 3;
  endfunction

  function automatic logic [31:0] header_of(input logic [1:0] op, input int hop, input logic [7:0] address);
    return {op, 6'(hop), address, 16'd0};
  endfunction

  task automatic packet_out(input logic [31:0] header, input logic [31:0] data, input int header_cycle);
    packet_t head;

    // Packets caught by a ring reset may or may not come out
    while (expect_queue.size() > 0 && expect_queue[0].optional && expect_queue[0].expect_header !== header) begin
      lost[expect_queue[0].number] = 1'b1;
      result_of[expect_queue[0].number] = 32'd0;
      void'(expect_queue.pop_front());
    end
    if (expect_queue.size() == 0) begin
      fail($sformatf("ring packet %h %h that the bench did not send", header, data));
      return;
    end
    head = expect_queue.pop_front();
    ring_packets++;
    if (header !== head.expect_header) begin
      fail($sformatf("ring packet %0d: header %h, expected %h", head.number, header, head.expect_header));
    end
    if (head.check_data && data !== head.expect_data) begin
      fail($sformatf("ring packet %0d: data %h, expected %h", head.number, data, head.expect_data));
    end
    if (sent_at.exists(head.number)) begin
      if (ring_latency < 0) begin
        ring_latency = header_cycle - sent_at[head.number];
      end else if (header_cycle - sent_at[head.number] != ring_latency) begin
        fail($sformatf("ring packet %0d took %0d ring cycles, earlier packets %0d", head.number,
                       header_cycle - sent_at[head.number], ring_latency));
      end
      sent_at.delete(head.number);
    end
    result_of[head.number] = data;
    header_cycle_of[head.number] = header_cycle;
  endtask

  always @(posedge ring_clk) begin
    ring_cycle++;
    core_at_ring[ring_cycle % EDGE_HISTORY] = core_cycle;
    ring_edge_time[ring_cycle % EDGE_HISTORY] = $realtime;
    if (!finished) begin

      // Sink
      if (ring_reset_acted()) begin
        if (ring_out_valid !== 1'b0) begin
          fail($sformatf("ring_out_valid %b while the ring node is in reset", ring_out_valid));
        end
        sink_has_header = 1'b0;
      end else if (ring_started) begin
        if (is_x(ring_out_valid)) begin
          fail("ring_out_valid is unknown");
        end else if (!sink_has_header) begin
          if (ring_out_valid === 1'b1) begin
            sink_has_header = 1'b1;
            sink_header = ring_out_data;
            sink_header_cycle = ring_cycle;
            if (fall_after_control_response >= 0 && ring_out_data === header_of(OP_RESPONSE, 0, ADDRESS_CONTROL)) begin
              ring_fall_at = ring_cycle + fall_after_control_response;
              fall_after_control_response = -1;
            end
          end
        end else begin
          sink_has_header = 1'b0;
          if (ring_out_valid === 1'b1) begin
            packet_out(sink_header, ring_out_data, sink_header_cycle);
          end else if (!ring_pin_low) begin
            fail($sformatf("ring header %h without its data beat in the next cycle", sink_header));
          end
        end
      end

      // The reset has acted: packets inside the node are gone
      if (ring_pin_low && ring_cycle == ring_fall_cycle + 4) begin
        foreach (expect_queue[index]) begin
          lost[expect_queue[index].number] = 1'b1;
          result_of[expect_queue[index].number] = 32'd0;
        end
        expect_queue.delete();

        last_offer_edge = -100;
      end

      // Resets asked for by the test
      if (ring_fall_at >= 0 && ring_cycle == ring_fall_at) begin
        ring_fall_at = -1;
        ring_reset_request = 1'b1;
      end
      if (ring_reset_request) begin
        ring_reset_request = 1'b0;
        ring_rst_n <= 1'b0;
        ring_pin_low = 1'b1;
        ring_fall_cycle = ring_cycle;
        foreach (send_queue[index]) begin
          lost[send_queue[index].number] = 1'b1;
          result_of[send_queue[index].number] = 32'd0;
        end
        send_queue.delete();
        foreach (expect_queue[index]) begin
          expect_queue[index].optional = 1'b1;
        end
      end else if (ring_release_request) begin
        ring_release_request = 1'b0;
        ring_rst_n <= 1'b1;
        ring_pin_low = 1'b0;
        ring_started = 1'b1;
        ring_rise_cycle = ring_cycle;
        ring_rise_core_cycle = core_cycle;

        // The node sees the release two edges after the pin, so a header
        // driven at the second edge is in its first cycle out of reset.
        ring_hold_until = ring_cycle + 2;
      end else if (both_release_request) begin

        // Both pins at once, the core's as if driven at its last edge
        both_release_request = 1'b0;
        ring_rst_n <= 1'b1;
        ring_pin_low = 1'b0;
        ring_started = 1'b1;
        ring_rise_cycle = ring_cycle;
        ring_rise_core_cycle = core_cycle;
        ring_hold_until = ring_cycle + 2;
        core_rst_n <= 1'b1;
        core_pin_low = 1'b0;
        core_started = 1'b1;
        core_rise_cycle = core_cycle;
        request_hold = 1'b0;
        records_taken = 0;
        iterations_taken = 0;
        restart_counter_tracking();
      end

      // Source
      if (sending_data) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= sending.data;
        sending_data = 1'b0;
      end else if (ring_gap_left > 0) begin
        ring_gap_left--;
        ring_in_valid <= 1'b0;
        ring_in_data <= random32();
      end else if (send_queue.size() > 0 && (send_queue[0].in_reset
                   || (!ring_pin_low && ring_started && ring_cycle >= ring_hold_until))) begin
        sending = send_queue.pop_front();
        ring_in_valid <= 1'b1;
        ring_in_data <= sending.header;
        sending_data = 1'b1;
        if (!sending.in_reset) begin
          sent_at[sending.number] = ring_cycle + 1;
        end
        ring_gap_left = random_range(0, ring_gap_max);
      end else begin
        ring_in_valid <= 1'b0;
        ring_in_data <= random32();
      end
    end
  end

  // One packet through the ring, waiting for what comes out
  task automatic ring_transfer(input logic [31:0] header, input logic [31:0] data,
                               input logic [31:0] expect_header, input logic [31:0] expect_data,
                               input bit check_data, output logic [31:0] result, output bit was_lost,
                               output int header_cycle);
    int number;
    int deadline;
    number = packet_number;
    packet_number++;
    send_queue.push_back('{header: header, data: data, expect_header: expect_header, expect_data: expect_data,
                           check_data: check_data, optional: 1'b0, in_reset: 1'b0, number: number});
    expect_queue.push_back('{header: header, data: data, expect_header: expect_header, expect_data: expect_data,
                             check_data: check_data, optional: 1'b0, in_reset: 1'b0, number: number});
    deadline = ring_cycle + 400;
    while (!result_of.exists(number) && ring_cycle < deadline) begin
      @(negedge ring_clk);
    end
    if (!result_of.exists(number)) begin
      fail($sformatf("ring packet %0d (%h %h) never came out", number, header, data));
      result = 32'd0;
      was_lost = 1'b1;
      header_cycle = ring_cycle;
      return;
    end
    result = result_of[number];
    was_lost = lost.exists(number);
    header_cycle = header_cycle_of.exists(number) ? header_cycle_of[number] : ring_cycle;
    result_of.delete(number);
    lost.delete(number);
    header_cycle_of.delete(number);
  endtask

  // Counter copies

  // Each core release with the fall before it, power-up's fall at edge 0,
  // and the ring's pin edges, by the edge count of the pin's own clock
  int core_falls [$];
  int core_rises [$];
  int ring_falls [$];
  int ring_rises [$];

  always @(negedge ring_rst_n) begin
    if (ring_cycle > 0) begin
      ring_falls.push_back(ring_cycle);
    end
  end

  always @(posedge ring_rst_n) begin
    ring_rises.push_back(ring_cycle);
  end

  // Values of the last reads, which must not decrease after the drop at
  // ring edge tracking_from, the last point from which a reset allows a
  // copy to read less
  int last_iterations_read;
  int last_retired_read;
  int tracking_from;

  task automatic restart_counter_tracking();
    core_falls.push_back(core_fall_cycle);
    core_rises.push_back(core_rise_cycle);
    iterations_ceiling = 0;
  endtask

  function automatic realtime counter_age_greatest();
    return COUNTER_AGE_GREATEST_CORE * core_period_ns + COUNTER_AGE_GREATEST_RING * RING_PERIOD_NS;
  endfunction

  function automatic int counter_age_cycles();
    return int'($ceil(counter_age_greatest() / core_period_ns));
  endfunction

  // Last core edge before a moment, or at it when at_moment is set
  function automatic int core_edge_before(input realtime moment, input bit at_moment);
    int cycle;
    cycle = core_cycle;
    while (cycle > 0 && cycle > core_cycle - EDGE_HISTORY + 1
           && (core_edge_history[cycle % EDGE_HISTORY] > moment
               || (!at_moment && core_edge_history[cycle % EDGE_HISTORY] == moment))) begin
      cycle--;
    end
    return cycle;
  endfunction

  // Core edges up to a ring edge. Edges older than the history count as
  // long past, and edges still to come as later than every core edge seen.
  function automatic int cores_at_ring(input int ring_edge);
    if (ring_edge <= 0 || ring_edge <= ring_cycle - EDGE_HISTORY) begin
      return -1;
    end
    if (ring_edge > ring_cycle) begin
      return core_cycle + 1 + 8 * (ring_edge - ring_cycle);
    end
    return core_at_ring[ring_edge % EDGE_HISTORY];
  endfunction

  // Ring edge at which the node captures a sample loaded at core edge load,
  // on the same terms
  function automatic int capture_edge(input int load);
    if (load <= core_cycle - EDGE_HISTORY) begin
      return -1;
    end
    if (load > core_cycle) begin
      return ring_cycle + SAMPLE_CAPTURE_EDGES + 1;
    end
    return ring_at_core[load % EDGE_HISTORY] + SAMPLE_CAPTURE_EDGES;
  endfunction

  function automatic int larger(input int first, input int second);
    return first > second ? first : second;
  endfunction

  // Count in a sample loaded at core edge load of the core's run that began
  // with release index run: RETIRED, ITERATIONS at the least or at the most
  localparam int COUNT_RETIRED = 0;
  localparam int COUNT_ITERATIONS_LEAST = 1;
  localparam int COUNT_ITERATIONS_MOST = 2;

  task automatic sample_count(input int kind, input int run, input int load, output int count);
    int cycle;
    cycle = kind == COUNT_ITERATIONS_MOST ? load : load - SAMPLE_LAG;
    count = 0;
    if (cycle <= core_rises[run]) begin
      return;
    end
    if (cycle <= core_cycle - HISTORY) begin
      fail($sformatf("bench: counter history no longer holds core edge %0d", cycle));
      return;
    end
    case (kind)
      COUNT_RETIRED: count = records_history[cycle % HISTORY];
      COUNT_ITERATIONS_LEAST: count = iterations_history[cycle % HISTORY];
      default: count = ceiling_history[cycle % HISTORY];
    endcase
  endtask

  // What a read may return: 0 if zero_allowed, or a sample loaded at a core
  // edge from range_first to range_last in the core's run range_run
  localparam int RANGES = 3;
  bit zero_allowed;
  int range_count;
  int range_run [RANGES];
  int range_first [RANGES];
  int range_last [RANGES];

  task automatic allow_range(input int run, input int first, input int last);
    if (first <= last) begin
      range_run[range_count] = run;
      range_first[range_count] = first;
      range_last[range_count] = last;
      range_count++;
    end
  endtask

  // The age rule: a sample loaded more than the least and at most the
  // greatest age before the header
  task automatic allow_aged(input int run, input realtime header_time);
    int first;
    int last;
    first = core_edge_before(header_time - counter_age_greatest(), 1'b0) + 1;
    last = core_edge_before(header_time - COUNTER_AGE_LEAST_RING * RING_PERIOD_NS, 1'b0);
    allow_range(run, first, larger(last, first));
  endtask

  // Sources of a read whose response header leaves at ring edge
  // response_edge, and the last ring edge up to it from which a copy may
  // read less than before
  task automatic counter_sources(input int response_edge, output int drop_edge, output string situation);
    realtime header_time;
    int ring_index;
    int ring_fall;
    int ring_rise;
    int node_release;
    int first_low;
    int run;
    int runs;
    int cleared;
    int start;
    int earlier;
    int earlier_start;
    int reload;
    int ask;
    int answer;
    int arrival_first;
    int arrival_last;
    bit usual;
    header_time = ring_edge_time[response_edge % EDGE_HISTORY];
    zero_allowed = 1'b0;
    range_count = 0;
    drop_edge = -1;

    // The ring reset before the header, and the last core reset that has
    // acted by then (a fall with no release yet is the last run)
    ring_index = ring_falls.size() - 1;
    while (ring_index > 0 && ring_falls[ring_index] >= response_edge) begin
      ring_index--;
    end
    if (ring_index >= ring_rises.size() || ring_rises[ring_index] >= response_edge) begin
      fail($sformatf("bench: a counter read answered at ring edge %0d with the ring in reset", response_edge));
      return;
    end
    ring_fall = ring_falls[ring_index];
    ring_rise = ring_rises[ring_index];
    node_release = ring_rise + 2;
    first_low = ring_fall + 1;
    drop_edge = ring_fall;
    runs = core_rises.size() + (core_pin_low ? 1 : 0);
    run = runs - 1;
    while (run > 0 && (run < core_rises.size() ? core_falls[run] : core_fall_cycle) + 3
                      > cores_at_ring(response_edge)) begin
      run--;
    end
    cleared = (run < core_rises.size() ? core_falls[run] : core_fall_cycle) + 3;
    start = run < core_rises.size() ? core_rises[run] + 2 : -1;

    // Both resets long past. The copies may have dropped at the core's
    // release, whose ring edge is estimated from the periods.
    if (start >= 0 && start + 2 * SAMPLE_CYCLES < cores_at_ring(response_edge)
        && ring_rise + 2 * CONFIG_RING_CYCLES < response_edge) begin
      situation = "the age rule";
      allow_aged(run, header_time);
      drop_edge = larger(drop_edge, ring_cycle - int'((core_cycle - start) * core_period_ns / RING_PERIOD_NS));
      return;
    end

    if (cleared <= cores_at_ring(ring_fall)) begin

      // Core reset before the ring reset
      if (start >= 0 && start <= cores_at_ring(first_low)) begin
        usual = ring_rise - ring_fall >= ALONE_RESET_EDGES
                && cores_at_ring(first_low) - start >= ALONE_CORE_CYCLES;
        reload = usual ? node_release + RELOAD_CAPTURE_EDGE : ring_rise + CONFIG_RING_CYCLES;
        if (response_edge >= reload) begin
          situation = "the age rule";
          allow_aged(run, header_time);
        end else if (usual) begin
          situation = $sformatf("after a ring reset alone, before the reload at ring edge %0d", reload);
          allow_range(run, cores_at_ring(ring_fall) + 1, cores_at_ring(node_release));
        end else begin
          situation = $sformatf("after a ring reset alone, seen at fewer than %0d edges or with the core out of reset for fewer than %0d cycles, before ring edge %0d",
                                ALONE_RESET_EDGES, ALONE_CORE_CYCLES, reload);
          zero_allowed = 1'b1;
          allow_range(run, cores_at_ring(ring_fall) + 1,
                      core_edge_before(header_time - COUNTER_AGE_LEAST_RING * RING_PERIOD_NS, 1'b0));
        end
        return;
      end

      // Both resets, the core still in reset at the ring's
      situation = "after both resets";
      zero_allowed = 1'b1;
      if (start >= 0) begin
        answer = capture_edge(start + ASK_ANSWER_EDGE);
        arrival_first = larger(answer, node_release + DURING_CAPTURE_EDGE);
        arrival_last = larger(answer + 1, node_release + RELOAD_CAPTURE_EDGE);
        if (response_edge >= arrival_last) begin
          situation = "the age rule";
          zero_allowed = 1'b0;
          allow_aged(run, header_time);
        end else if (response_edge >= arrival_first) begin
          allow_aged(run, header_time);
        end
      end
      return;
    end

    // Core reset after the ring reset began: the copy at its clearing edge,
    // with a capture in flight, is held until the first sample after it
    ask = 1;
    if (run == 0 || cleared <= cores_at_ring(node_release - 3)) begin
      situation = "after both resets";
      zero_allowed = 1'b1;
    end else begin
      earlier = run - 1;
      earlier_start = core_rises[earlier] + 2;
      if (core_falls[earlier] + 3 > cores_at_ring(ring_fall)) begin

        // The earlier core reset followed the ring reset too. The age rule
        // holds once its first sample has arrived at the latest.
        usual = 1'b1;
        reload = larger(capture_edge(earlier_start + SAMPLE_CYCLES),
                        larger(capture_edge(earlier_start + ASK_ANSWER_EDGE) + 1, node_release + RELOAD_CAPTURE_EDGE));
        if (cleared <= cores_at_ring(reload)) begin
          fail($sformatf("bench: core reset %0d came before the first sample after core reset %0d had arrived, which the counter checks do not model",
                         run, earlier));
          return;
        end
      end else if (earlier_start <= cores_at_ring(first_low)) begin
        usual = ring_rise - ring_fall >= ALONE_RESET_EDGES
                && cores_at_ring(first_low) - earlier_start >= ALONE_CORE_CYCLES;
        reload = usual ? node_release + RELOAD_CAPTURE_EDGE : ring_rise + CONFIG_RING_CYCLES;
      end else begin
        usual = 1'b0;
        reload = larger(capture_edge(earlier_start + ASK_ANSWER_EDGE) + 1, node_release + RELOAD_CAPTURE_EDGE);
      end
      if (cleared > cores_at_ring(reload)) begin
        situation = "holding the sample from before the core reset";
        ask = 0;
        allow_range(earlier, core_edge_before(core_edge_history[cleared % EDGE_HISTORY] - counter_age_greatest(), 1'b0) + 1,
                    cleared - 1);
      end else begin
        situation = "holding the copy from before the core reset, which came before the ring reset's reload";
        zero_allowed = !usual || cleared <= cores_at_ring(node_release + DURING_CAPTURE_EDGE);
        allow_range(earlier, cores_at_ring(ring_fall) + 1, cleared - 1);
        if (usual) begin
          ask = cleared <= cores_at_ring(node_release + OVERLAP_RING_EDGE);
        end else begin
          ask = 2;
        end
      end
    end

    // The first sample after the core reset: the answer to the node's ask,
    // or else the one loaded at C_R + 768
    if (start < 0) begin
      return;
    end
    answer = capture_edge(start + ASK_ANSWER_EDGE);
    arrival_first = ask == 0 ? capture_edge(start + SAMPLE_CYCLES) : larger(answer, node_release + DURING_CAPTURE_EDGE);
    arrival_last = ask == 1 ? larger(answer + 1, node_release + RELOAD_CAPTURE_EDGE) : capture_edge(start + SAMPLE_CYCLES);
    if (response_edge >= arrival_last) begin
      situation = "the age rule";
      zero_allowed = 1'b0;
      range_count = 0;
      allow_aged(run, header_time);
      drop_edge = larger(drop_edge, arrival_last);
    end else if (response_edge >= arrival_first) begin
      situation = $sformatf("%0s, or the first sample after it", situation);
      allow_aged(run, header_time);
      drop_edge = larger(drop_edge, response_edge);
    end
  endtask

  // A read of ITERATIONS or RETIRED against the samples it may return
  task automatic judge_counter(input logic [7:0] address, input logic [31:0] value, input int response_edge);
    bit retired;
    bit matched;
    bit current;
    int drop_edge;
    int least;
    int most;
    string name;
    string situation;
    string allowed;
    retired = address == ADDRESS_RETIRED;
    name = retired ? "RETIRED" : "ITERATIONS";
    counter_reads++;
    counter_sources(response_edge, drop_edge, situation);

    // Never decreasing between resets
    if (drop_edge > tracking_from) begin
      tracking_from = drop_edge;
      last_iterations_read = 0;
      last_retired_read = 0;
    end
    if (int'(value) < (retired ? last_retired_read : last_iterations_read)) begin
      fail($sformatf("%0s went down from %0d to %0d", name, retired ? last_retired_read : last_iterations_read, value));
    end
    if (retired) begin
      last_retired_read = int'(value);
    end else begin
      last_iterations_read = int'(value);
    end

    matched = zero_allowed && value == 0;
    allowed = zero_allowed ? "0" : "";
    for (int index = 0; index < range_count; index++) begin
      sample_count(retired ? COUNT_RETIRED : COUNT_ITERATIONS_LEAST, range_run[index], range_first[index], least);
      sample_count(retired ? COUNT_RETIRED : COUNT_ITERATIONS_MOST, range_run[index], range_last[index], most);
      matched |= int'(value) >= least && int'(value) <= most;
      allowed = {allowed, $sformatf("%0s%0d to %0d (loaded at core edges %0d to %0d)", allowed == "" ? "" : ", or ",
                                    least, most, range_first[index], range_last[index])};
    end
    if (!matched) begin
      fail($sformatf("%0s reads %0d with its response header at ring edge %0d (%0.3f ns), %0s: %0s allowed",
                     name, value, response_edge, ring_edge_time[response_edge % EDGE_HISTORY], situation,
                     allowed == "" ? "nothing" : allowed));
    end

    // Never ahead of the core's own count
    current = !core_pin_low && range_count > 0;
    for (int index = 0; index < range_count; index++) begin
      current &= range_run[index] == core_rises.size() - 1;
    end
    if (current) begin
      if (retired && int'(value) > records_taken) begin
        fail($sformatf("RETIRED reads %0d, ahead of the %0d records taken", value, records_taken));
      end
      if (!retired && int'(value) > iterations_taken + outstanding_iterations) begin
        fail($sformatf("ITERATIONS reads %0d, more than the %0d that the rays so far can have run", value,
                       iterations_taken + outstanding_iterations));
      end
    end
  endtask

  // Counter reads are judged in one process of their own. Verilator builds
  // a task into every place that calls it, and reads are made from many
  // nested tasks, so judging them in place took its conversion of the bench
  // from about 70 s to over 10 minutes.
  typedef struct {
    logic [7:0] address;
    logic [31:0] value;
    int response_edge;
  } counter_read_t;

  counter_read_t counter_checks [$];
  event counter_check_request;
  event counter_check_done;

  always begin
    @(counter_check_request);
    while (counter_checks.size() > 0) begin
      counter_read_t read;
      read = counter_checks.pop_front();
      judge_counter(read.address, read.value, read.response_edge);
    end
    -> counter_check_done;
  end

  task automatic check_counter(input logic [7:0] address, input logic [31:0] value, input int response_edge);
    counter_checks.push_back('{address: address, value: value, response_edge: response_edge});
    -> counter_check_request;
    @(counter_check_done);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    bit was_lost;
    int header_cycle;
    ring_transfer(header_of(OP_READ, 0, address), random32(), header_of(OP_RESPONSE, 0, address), 32'd0, 1'b0,
                  value, was_lost, header_cycle);
    if (was_lost) begin
      fail($sformatf("read of register %h lost", address));
    end
    if (address == ADDRESS_ITERATIONS || address == ADDRESS_RETIRED) begin
      check_counter(address, value, header_cycle - 1);
    end
  endtask

  // Ring cycle at whose edge the last write's response header was seen on
  // ring_out, one cycle after the node sent it
  int write_response_cycle;

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data, output logic [31:0] value);
    bit was_lost;
    ring_transfer(header_of(OP_WRITE, 0, address), data, header_of(OP_RESPONSE, 0, address), 32'd0, 1'b0,
                  value, was_lost, write_response_cycle);
    if (was_lost) begin
      fail($sformatf("write of register %h lost", address));
    end else if (address == ADDRESS_CONTROL || address == ADDRESS_TOLERANCE) begin
      void'(write_offer_edge(write_response_cycle - 1));
    end
  endtask

  // Offer edge of a write, from its response header edge
  function automatic int write_offer_edge(input int response_edge);
    int offer;
    offer = response_edge + OFFER_AFTER_RESPONSE;
    if (offer < last_offer_edge + OFFER_INTERVAL) begin
      offer = last_offer_edge + OFFER_INTERVAL;
    end
    last_offer_edge = offer;
    return offer;
  endfunction

  // Packets back to back. For each, the value returned, the edge that
  // starts the cycle in which its header is at ring_in, and the edge at
  // which its response header leaves.
  localparam int BURST_MAX = 8;
  logic [31:0] burst_header [BURST_MAX];
  logic [31:0] burst_data [BURST_MAX];
  logic [31:0] burst_value [BURST_MAX];
  int burst_presented [BURST_MAX];
  int burst_response [BURST_MAX];
  int burst_count;
  bit burst_done;

  task automatic burst_add(input logic [1:0] op, input logic [7:0] address, input logic [31:0] data);
    burst_header[burst_count] = header_of(op, 0, address);
    burst_data[burst_count] = data;
    burst_count++;
  endtask

  task automatic ring_burst();
    int numbers [BURST_MAX];
    int deadline;
    bit all;
    burst_done = 1'b0;
    for (int index = 0; index < burst_count; index++) begin
      numbers[index] = packet_number;
      packet_number++;
      send_queue.push_back('{header: burst_header[index], data: burst_data[index],
                             expect_header: {OP_RESPONSE, burst_header[index][29:0]}, expect_data: 32'd0,
                             check_data: 1'b0, optional: 1'b0, in_reset: 1'b0, number: numbers[index]});
      expect_queue.push_back('{header: burst_header[index], data: burst_data[index],
                               expect_header: {OP_RESPONSE, burst_header[index][29:0]}, expect_data: 32'd0,
                               check_data: 1'b0, optional: 1'b0, in_reset: 1'b0, number: numbers[index]});
    end
    deadline = ring_cycle + 400;
    do begin
      @(negedge ring_clk);
      all = 1'b1;
      for (int index = 0; index < burst_count; index++) begin
        all &= result_of.exists(numbers[index]);
      end
    end while (!all && ring_cycle < deadline);
    for (int index = 0; index < burst_count; index++) begin
      if (!result_of.exists(numbers[index]) || lost.exists(numbers[index])) begin
        fail($sformatf("ring packet %0d (%h) of a burst never came out", numbers[index], burst_header[index]));
        burst_value[index] = 32'd0;
        burst_presented[index] = -1;
        burst_response[index] = -1;
      end else begin
        burst_value[index] = result_of[numbers[index]];
        burst_presented[index] = header_cycle_of[numbers[index]] - 3;
        burst_response[index] = header_cycle_of[numbers[index]] - 1;
      end
      result_of.delete(numbers[index]);
      lost.delete(numbers[index]);
      header_cycle_of.delete(numbers[index]);
    end
    burst_count = 0;
    burst_done = 1'b1;
  endtask

  // Releases the ring with the burst queued, so that its reads run through
  // the reload window from the node's first cycle out of reset (odd) or the
  // next (even)
  task automatic burst_through_release(input bit odd);
    fork
      ring_burst();
    join_none
    wait_ring(1);
    ring_release_request = 1'b1;
    wait_ring(1);
    if (!odd) begin
      ring_hold_until = ring_rise_cycle + 3;
    end
    while (!burst_done) begin
      @(negedge ring_clk);
    end
    ring_gap_max = 2;
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] wanted);
    logic [31:0] value;
    ring_read(address, value);
    if (value !== wanted) begin
      fail($sformatf("register %h reads %h, expected %h", address, value, wanted));
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input logic [31:0] wanted);
    logic [31:0] value;
    ring_write(address, data, value);
    if (value !== wanted) begin
      fail($sformatf("write of %h to register %h answered %h, expected %h", data, address, value, wanted));
    end
  endtask

  // A packet for another node
  task automatic pass_packet(input logic [1:0] op, input int hop, input logic [7:0] address, input logic [31:0] data);
    logic [31:0] value;
    bit was_lost;
    int hop_out;
    int header_cycle;
    hop_out = (hop > 0 && (op == OP_WRITE || op == OP_READ)) ? hop - 1 : hop;
    ring_transfer(header_of(op, hop, address), data, header_of(op, hop_out, address), data, 1'b1, value, was_lost,
                  header_cycle);
    if (was_lost) begin
      fail("a packet for another node was lost");
    end
  endtask

  //--------------------------------------------------------------------------
  // Test steps
  //--------------------------------------------------------------------------

  task automatic wait_core(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_ring(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic wait_ready(input int limit, input string reason);
    int waited;
    waited = 0;
    while (req_ready !== 1'b1 && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (req_ready !== 1'b1) begin
      fail($sformatf("req_ready still 0 %0d cycles %s", limit, reason));
      finish_run();
    end
  endtask

  // Until the last write must be in use in the core: 20 ring cycles after its
  // response left the node, then two core edges for the core's register and
  // req_ready's
  task automatic wait_config();
    while (ring_cycle < write_response_cycle - 1 + CONFIG_RING_CYCLES) begin
      @(negedge ring_clk);
    end
    wait_core(2);
  endtask

  task automatic reset_core(input int length, input int requests_after);
    core_reset_request = 1'b1;
    wait_core(length);
    if (requests_after > 0) begin
      queue_requests(requests_after, 4, 1);
    end
    core_release_request = 1'b1;
    wait_core(1);
  endtask

  // The design's own assertions are held off until both resets have acted.
  // From a random start (gate simulation) the lanes' registers hold any
  // value until the top's lane reset registers have taken the reset. Both
  // synchronizers hold their reset from the third edge of their clock, the
  // ring's coming last. The simulator ignores the scope of $asserton, so both
  // domains go on together then.
  //
  // The resets are released ring first, together, or core first by two to
  // three ring cycles, with a beat offered from the first cycle. With the
  // core first, a TOLERANCE write alone comes before the enabling writes,
  // because that order once let the core's snapshot enable the block.
  task automatic power_up(input int order, input int alone_cycles, input bit enable);
    int later_release;
    $assertoff;
    while (ring_cycle < 3) begin
      @(posedge ring_clk);
    end
    $asserton;
    queue_lone_beat();
    wait_ring(4);
    arm_ready_watch();
    case (order)
      ORDER_TOGETHER: begin
        both_release_request = 1'b1;
        wait_ring(2);
      end
      ORDER_CORE_FIRST: begin
        core_release_request = 1'b1;
        wait_core(1);
        while (ring_cycle < ring_at_core[core_rise_cycle % EDGE_HISTORY] + 2) begin
          @(negedge ring_clk);
        end
        ring_release_request = 1'b1;
        wait_ring(2);
      end
      default: begin
        ring_release_request = 1'b1;
        wait_ring(4);
        core_release_request = 1'b1;
        wait_core(2);
      end
    endcase
    later_release = ring_rise_cycle;
    if (ring_at_core[core_rise_cycle % EDGE_HISTORY] > later_release) begin
      later_release = ring_at_core[core_rise_cycle % EDGE_HISTORY];
    end
    expect_register(ADDRESS_CONTROL, CONTROL_RESET);
    expect_register(ADDRESS_TOLERANCE, TOLERANCE_RESET);
    while (ring_cycle < later_release + SETTLE_AFTER_RESET) begin
      @(negedge ring_clk);
    end
    last_offer_edge = -100;
    if (order == ORDER_CORE_FIRST) begin
      write_register(ADDRESS_TOLERANCE, TOLERANCE_OTHER, TOLERANCE_OTHER);
      wait_ring(alone_cycles);
      expect_register(ADDRESS_CONTROL, CONTROL_RESET);
      expect_register(ADDRESS_TOLERANCE, TOLERANCE_OTHER);
      if (ready_rise >= 0) begin
        fail($sformatf("req_ready rose at core cycle %0d, and CONTROL was never written since the resets (only TOLERANCE, at ring cycle %0d)",
                       ready_rise, write_response_cycle - 1));
      end
    end
    if (enable) begin
      enable_block(TOLERANCE_MAIN, "after power-up");
    end
  endtask

  // Lone second beat
  task automatic queue_lone_beat();
    logic [255:0] second;
    second = case_beat(0, 1);
    second[223:192] = new_ray();
    beat_queue.push_back('{data: second, last: 1'b1, completes: 1'b0, switched: 1'b0, ray: second[223:192],
                           case_index: 16'd0, gap: 16'd0});
  endtask

  task automatic arm_ready_watch();
    ready_watch = 1'b1;
    ready_rise = -1;
  endtask

  // req_ready rises at the fourth core edge after the enabling offer, and
  // the bench samples it at the fifth.
  task automatic check_ready_rise(input int offer_edge, input string what);
    int wanted;
    while (ring_cycle < offer_edge + 1) begin
      @(negedge ring_clk);
    end
    wanted = core_at_ring[offer_edge % EDGE_HISTORY] + READY_AFTER_OFFER + 1;
    while (core_cycle < wanted + 1) begin
      @(negedge core_clk);
    end
    if (ready_rise < 0) begin
      fail($sformatf("%s: req_ready still 0 at core cycle %0d; the offer raised at ring cycle %0d enables the core, and req_ready must be 1 from the sample at core cycle %0d",
                     what, core_cycle, offer_edge, wanted));
    end else if (ready_rise < wanted) begin
      fail($sformatf("%s: req_ready 1 at core cycle %0d, before the offer raised at ring cycle %0d can have enabled the core (req_ready 1 from the sample at core cycle %0d)",
                     what, ready_rise, offer_edge, wanted));
    end else if (ready_rise > wanted) begin
      fail($sformatf("%s: req_ready first 1 at core cycle %0d, late: the offer raised at ring cycle %0d makes it 1 from the sample at core cycle %0d",
                     what, ready_rise, offer_edge, wanted));
    end
    ready_watch = 1'b0;
  endtask

  // The ask is still seen after its offer, so a second offer follows.
  function automatic int ask_offer_edge();
    int offer;
    offer = ring_at_core[(core_rise_cycle + 3) % EDGE_HISTORY] + 1 + ASK_OFFER;
    if (offer < last_offer_edge + OFFER_INTERVAL) begin
      offer = last_offer_edge + OFFER_INTERVAL;
    end
    last_offer_edge = offer + OFFER_INTERVAL;
    return offer;
  endfunction

  task automatic check_ask_rise(input string what);
    while (core_cycle < core_rise_cycle + 4) begin
      @(negedge core_clk);
    end
    check_ready_rise(ask_offer_edge(), what);
    $display("%0s: req_ready rose %0d core edges after the core's release (C_R)", what, ready_rise - 1 - (core_rise_cycle + 2));
  endtask

  // Enabling sequence
  task automatic enable_block(input logic [31:0] tolerance, input string what);
    write_register(ADDRESS_TOLERANCE, tolerance, tolerance);
    write_register(ADDRESS_CONTROL, CONTROL_ON, CONTROL_ON);
    check_ready_rise(last_offer_edge, what);
  endtask

  // Writes the tolerance with the block idle and waits for the core to take it
  task automatic set_tolerance(input logic [31:0] tolerance);
    if (outstanding != 0 || requests_waiting() != 0) begin
      fail("bench: tolerance changed with rays in the block");
    end
    write_register(ADDRESS_TOLERANCE, tolerance, tolerance);
    wait_ring(SETTLE_RING_CYCLES);
    select_group(tolerance);
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((outstanding > 0 || requests_waiting() > 0) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (outstanding > 0 || requests_waiting() > 0) begin
      fail($sformatf("%0d rays and %0d requests still in the block after %0d cycles", outstanding,
                     requests_waiting(), limit));
      finish_run();
    end
  endtask

  // With the block idle, the counters settle to the bench's own counts
  task automatic check_counters_idle();
    logic [31:0] retired;
    logic [31:0] iterations;
    int deadline;
    deadline = core_cycle + 2 * counter_age_cycles();
    do begin
      ring_read(ADDRESS_RETIRED, retired);
      ring_read(ADDRESS_ITERATIONS, iterations);
    end while ((int'(retired) != records_taken || int'(iterations) != iterations_taken) && core_cycle < deadline);
    if (int'(retired) != records_taken) begin
      fail($sformatf("RETIRED reads %0d at idle, %0d records taken", retired, records_taken));
    end
    if (int'(iterations) != iterations_taken) begin
      fail($sformatf("ITERATIONS reads %0d at idle, the records' counts add to %0d", iterations, iterations_taken));
    end
  endtask

  // Keeps a number of rays in the block
  bit feeding;
  int feed_limit;
  int feed_gap_max;

  task automatic feeder();
    while (feeding && !finished) begin
      if (outstanding + requests_waiting() < feed_limit) begin
        queue_requests(1, feed_gap_max, feed_gap_max > 0 ? 1 : 0);
      end
      @(negedge core_clk);
    end
  endtask

  task automatic start_feeding(input int limit, input int gap_max);
    feed_limit = limit;
    feed_gap_max = gap_max;
    feeding = 1'b1;
    fork
      feeder();
    join_none
  endtask

  // Register values and packets for other nodes
  int lanes;

  task automatic read_lanes();
    logic [31:0] value;
    ring_read(ADDRESS_LANES, value);
    lanes = int'(value);
    if (lanes < 6 || lanes > 12 || lanes % 2 != 0) begin
      fail($sformatf("LANES reads %0d", lanes));
    end
  endtask

  // Power-up has written TOLERANCE and CONTROL
  task automatic check_ring_registers();
    expect_register(ADDRESS_ID, ID_VALUE);
    expect_register(ADDRESS_CONTROL, CONTROL_ON);
    expect_register(ADDRESS_TOLERANCE, TOLERANCE_MAIN);
    expect_register(ADDRESS_ITERATIONS, 32'd0);
    expect_register(ADDRESS_RETIRED, 32'd0);
    read_lanes();
    expect_register(8'h06, 32'd0);
    expect_register(8'hFF, 32'd0);

    // Read-only and unused addresses ignore writes
    write_register(ADDRESS_ID, 32'h1234_5678, ID_VALUE);
    expect_register(ADDRESS_ID, ID_VALUE);
    write_register(ADDRESS_LANES, 32'd2, 32'(lanes));
    expect_register(ADDRESS_LANES, 32'(lanes));
    write_register(ADDRESS_ITERATIONS, 32'hFFFF_0000, 32'd0);
    write_register(8'h20, 32'hA5A5_A5A5, 32'd0);
    expect_register(8'h20, 32'd0);

    // Only bit 0 of CONTROL is kept
    write_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'd1);
    expect_register(ADDRESS_CONTROL, 32'd1);

    // Packets for other nodes pass, and change nothing here
    pass_packet(OP_WRITE, 1, ADDRESS_TOLERANCE, 32'h0000_0000);
    pass_packet(OP_WRITE, 3, ADDRESS_CONTROL, 32'h0000_0000);
    pass_packet(OP_READ, 1, ADDRESS_ID, 32'h0BAD_F00D);
    pass_packet(OP_READ, 63, ADDRESS_TOLERANCE, 32'h1111_2222);
    pass_packet(OP_RESPONSE, 0, ADDRESS_TOLERANCE, 32'h3333_4444);
    pass_packet(OP_RESPONSE, 5, ADDRESS_CONTROL, 32'h5555_6666);
    pass_packet(OP_OTHER, 0, ADDRESS_CONTROL, 32'h7777_8888);
    pass_packet(OP_OTHER, 2, 8'h42, 32'h9999_AAAA);
    expect_register(ADDRESS_TOLERANCE, TOLERANCE_MAIN);
    expect_register(ADDRESS_CONTROL, CONTROL_ON);
  endtask

  // Writes of TOLERANCE and CONTROL, an odd or even number, ending at the given tolerance
  task automatic write_configuration(input bit odd, input logic [31:0] first, input logic [31:0] last);
    write_register(ADDRESS_TOLERANCE, first, first);
    if (odd) begin
      write_register(ADDRESS_CONTROL, 32'h0000_0003, 32'd1);
    end
    write_register(ADDRESS_TOLERANCE, last, last);
    wait_ring(SETTLE_RING_CYCLES);
    select_group(last);
  endtask

  //--------------------------------------------------------------------------
  // Tests
  //--------------------------------------------------------------------------

  task automatic test_directed();
    logic [31:0] tolerances [$];
    logic [31:0] ray;
    logic [255:0] second;
    int first_case;

    check_ring_registers();

    // A few cases at the main tolerance and at each odd one in the file (zero,
    // infinity, negative, and two on either side of a ray's last |du|), which
    // only this run uses. One request alone first, then the others back to back.
    tolerances.push_back(TOLERANCE_MAIN);
    for (int index = 0; index < case_count; index++) begin
      bit seen;
      int size;
      seen = 1'b0;
      foreach (tolerances[known]) begin
        seen |= tolerances[known] == case_tolerance(index);
      end
      size = 0;
      for (int other = 0; other < case_count; other++) begin
        size += int'(case_tolerance(other) == case_tolerance(index));
      end
      if (!seen && size < 10) begin
        tolerances.push_back(case_tolerance(index));
      end
    end
    hit_ready_percent = 100;
    foreach (tolerances[index]) begin
      set_tolerance(tolerances[index]);
      if (index == 0) begin
        queue_case(group[0], new_ray(), 0, 0);
        drain(4000);
      end
      for (int request = index == 0 ? 1 : 0; request < 8 && request < group.size(); request++) begin
        queue_case(group[request], new_ray(), 0, 0);
      end
      drain(4000);
    end
    expect_register(ADDRESS_TOLERANCE, tolerances[tolerances.size() - 1]);
    set_tolerance(TOLERANCE_MAIN);

    // A lone second beat is taken and dropped
    first_case = group[0];
    second = case_beat(first_case, 1);
    second[223:192] = new_ray();
    beat_queue.push_back('{data: second, last: 1'b1, completes: 1'b0, switched: 1'b0, ray: second[223:192],
                           case_index: 16'(first_case), gap: 16'd0});
    queue_case(group[1], new_ray(), 0, 0);

    // A first beat where a second is expected replaces the first
    beat_queue.push_back('{data: case_beat(group[2], 0), last: 1'b0, completes: 1'b0, switched: 1'b0, ray: 32'd0,
                           case_index: 16'(group[2]), gap: 16'd3});
    queue_case(group[3], new_ray(), 2, 2);

    // Two requests with one ray ID are two rays
    ray = new_ray();
    queue_case(group[4], ray, 0, 0);
    queue_case(group[4], ray, 5, 0);
    drain(3000);

    // hit_ready toggling, with gaps inside requests
    hit_ready_percent = 50;
    queue_requests(24, 3, 3);
    drain(4000);

    // The shifter cases back to back into the idle block. They arrive faster
    // than the windows open, and a bank grants one ray in every window, so
    // every lane context takes one of them.
    if (shifter_cases.size() < 2 * lanes) begin
      fail($sformatf("%0d shifter cases in the file, fewer than the %0d contexts", shifter_cases.size(), 2 * lanes));
    end
    hit_ready_percent = 100;
    foreach (shifter_cases[index]) begin
      if (case_tolerance(shifter_cases[index]) != TOLERANCE_MAIN) begin
        fail($sformatf("shifter case %0d is not at the main tolerance", shifter_cases[index]));
      end
      queue_case(shifter_cases[index], new_ray(), 0, 0);
    end
    drain(4000);
    check_counters_idle();
  endtask

  task automatic test_random();
    iteration_limit = 10;
    set_tolerance(TOLERANCE_MAIN);
    ring_gap_max = 4;
    for (int phase = 0; phase < 5; phase++) begin
      hit_ready_percent = random_range(20, 100);
      queue_requests(50, random_range(0, 12), random_range(0, 3));
      wait_core(random_range(200, 600));
      expect_register(ADDRESS_TOLERANCE, TOLERANCE_MAIN);
    end
    hit_ready_percent = 70;
    drain(8000);
    check_counters_idle();
  endtask

  task automatic test_backpressure();
    int hold;
    int waited;
    set_tolerance(TOLERANCE_MAIN);

    // Bursts with hit_ready low until every slot is taken
    // Most rays take one or two iterations, so that the slots fill quickly.
    hit_ready_percent = 0;
    for (int burst = 0; burst < 6; burst++) begin
      iteration_limit = burst == 5 ? 6 : 2;
      queue_requests(100, 0, 0);
      wait_core(random_range(100, 300));
    end

    // The block is empty at the start and no record is taken, so every ray
    // accepted is still in it. It must take exactly 512 and then keep
    // req_ready at 0 while requests wait.
    hold = 0;
    waited = 0;
    while (hold < FULL_CYCLES && waited < 8000) begin
      wait_core(1);
      waited++;
      hold = (requests_waiting() > 0 && req_ready === 1'b0) ? hold + 1 : 0;
    end
    if (outstanding != BLOCK_RAYS) begin
      fail($sformatf("the block took %0d requests with hit_ready low, it holds %0d", outstanding, BLOCK_RAYS));
    end
    if (hold < FULL_CYCLES) begin
      fail($sformatf("req_ready did not stay at 0 for %0d cycles with the block full", FULL_CYCLES));
    end

    // Long stretches of hit_ready low and high
    for (int stretch = 0; stretch < 6; stretch++) begin
      hit_ready_percent = 100;
      wait_core(random_range(20, 200));
      hit_ready_percent = stretch % 3 == 0 ? 0 : random_range(0, 30);
      wait_core(random_range(200, 800));
    end
    hit_ready_percent = 100;
    drain(12000);
    if (outstanding != 0) begin
      fail("rays left in the block");
    end
    check_counters_idle();
  endtask

  task automatic test_core_reset(input bit odd);
    int requests_before;
    logic [31:0] value;

    iteration_limit = 8;
    write_configuration(odd, TOLERANCE_OTHER, TOLERANCE_MAIN);

    // Traffic, then hit_ready low so that the hit path is full
    hit_ready_percent = 70;
    queue_requests(120, 4, 1);
    wait_core(700);
    hit_ready_percent = 0;
    wait_core(200);

    // Core reset alone, with ring reads while it is low
    requests_before = requests_sent;
    core_reset_request = 1'b1;
    wait_core(8);
    fork
      begin
        expect_register(ADDRESS_TOLERANCE, TOLERANCE_MAIN);
        ring_read(ADDRESS_RETIRED, value);
        ring_read(ADDRESS_ITERATIONS, value);
      end
    join_none
    wait_core(40);

    // A request is offered in the first cycle after the reset
    queue_requests(1, 0, 0);
    queue_requests(30, 3, 1);
    hit_ready_percent = 80;
    arm_ready_watch();
    core_release_request = 1'b1;
    wait_core(2);
    check_ask_rise("after the core reset alone");
    if (rays_dropped == 0) begin
      fail("no ray was in the block when the core reset came");
    end

    // Configuration read back, and the next rays at that tolerance
    expect_register(ADDRESS_CONTROL, CONTROL_ON);
    expect_register(ADDRESS_TOLERANCE, TOLERANCE_MAIN);
    expect_register(ADDRESS_ID, ID_VALUE);
    queue_requests(60, 6, 2);

    // The counters keep the sample from before the reset until the one
    // loaded at C_R + 768 arrives
    while (core_cycle < core_rise_cycle + 2 + SAMPLE_CYCLES - 20) begin
      @(negedge core_clk);
    end
    while (ring_cycle < capture_edge(core_rise_cycle + 2 + SAMPLE_CYCLES) + 4) begin
      ring_read(ADDRESS_RETIRED, value);
    end
    ring_read(ADDRESS_ITERATIONS, value);
    drain(8000);
    if (requests_sent - requests_before < 91) begin
      fail("requests after the reset were not all sent");
    end
    check_counters_idle();
  endtask

  task automatic test_ring_reset(input bit odd);
    logic [31:0] control;
    logic [31:0] tolerance;
    int beats_before;
    int records_before;

    write_configuration(odd, TOLERANCE_MAIN, TOLERANCE_OTHER);
    iteration_limit = 8;
    hit_ready_percent = 90;
    start_feeding(48, 4);
    wait_core(800);

    // A read in flight when the reset comes, then the reset alone
    fork
      begin
        logic [31:0] unused_value;
        bit unused_lost;
        int unused_cycle;
        ring_transfer(header_of(OP_READ, 0, ADDRESS_ID), 32'd0, header_of(OP_RESPONSE, 0, ADDRESS_ID), ID_VALUE,
                      1'b1, unused_value, unused_lost, unused_cycle);
      end
    join_none
    wait_ring(1);
    records_before = records_total;
    beats_before = requests_sent;
    gap_watch = 1'b1;
    gap_now = 0;
    gap_longest = 0;
    ring_reset_request = 1'b1;
    wait_ring(8);

    // A write while the node is in reset must be dropped, and nothing comes out
    send_queue.push_back('{header: header_of(OP_WRITE, 0, ADDRESS_TOLERANCE), data: 32'h3F80_0000,
                           expect_header: 32'd0, expect_data: 32'd0, check_data: 1'b0, optional: 1'b1,
                           in_reset: 1'b1, number: -1});
    wait_ring(12);
    if (records_total == records_before || requests_sent == beats_before) begin
      fail("core traffic stopped during the ring reset");
    end

    // Reads through the reload window, from the node's first cycle out of
    // reset (odd) or the next (even)
    ring_gap_max = 0;
    burst_count = 0;
    if (odd) begin
      burst_add(OP_READ, ADDRESS_ID, 32'd0);
    end
    burst_add(OP_READ, ADDRESS_CONTROL, 32'd0);
    burst_add(OP_READ, ADDRESS_TOLERANCE, 32'd0);
    burst_add(OP_READ, ADDRESS_CONTROL, 32'd0);
    burst_add(OP_READ, ADDRESS_TOLERANCE, 32'd0);
    burst_through_release(odd);
    for (int index = 0; index < (odd ? 5 : 4); index++) begin
      int cycle;
      logic [31:0] wanted;
      logic [7:0] address;
      address = burst_header[index][23:16];
      cycle = burst_presented[index] - (ring_rise_cycle + 2);
      if (address == ADDRESS_ID) begin
        wanted = ID_VALUE;
      end else if (address == ADDRESS_CONTROL) begin
        wanted = cycle < RELOAD_READ_CYCLE ? CONTROL_RESET : CONTROL_ON;
      end else begin
        wanted = cycle < RELOAD_READ_CYCLE ? TOLERANCE_RESET : TOLERANCE_OTHER;
      end
      if (cycle != 2 * index + (odd ? 0 : 1)) begin
        fail($sformatf("bench: read %0d of the reload window presented in cycle %0d after the release", index, cycle));
      end
      if (burst_value[index] !== wanted) begin
        fail($sformatf("register %h read with its header in cycle %0d after the ring reset's release returns %h, expected %h (%0s)",
                       address, cycle, burst_value[index], wanted,
                       cycle < RELOAD_READ_CYCLE ? "reset value before the reload" : "the core's value after the reload"));
      end
    end

    // The ring reloads the core's configuration within 20 ring cycles of the release
    while (ring_cycle < ring_rise_cycle + CONFIG_RING_CYCLES) begin
      @(negedge ring_clk);
    end
    ring_read(ADDRESS_CONTROL, control);
    ring_read(ADDRESS_TOLERANCE, tolerance);
    if (control != CONTROL_ON || tolerance != TOLERANCE_OTHER) begin
      fail($sformatf("%0d ring cycles after the ring reset CONTROL reads %h and TOLERANCE %h, the core holds %h and %h",
                     CONFIG_RING_CYCLES, control, tolerance, CONTROL_ON, TOLERANCE_OTHER));
    end
    pass_packet(OP_READ, 2, ADDRESS_CONTROL, 32'h600D_CAFE);
    expect_register(ADDRESS_ID, ID_VALUE);

    // No gap in req_ready
    gap_watch = 1'b0;
    $display("ring reset: longest req_ready gap with a request waiting %0d core cycles", gap_longest);
    if (gap_longest > READY_GAP_LIMIT) begin
      fail($sformatf("req_ready stayed 0 for %0d core cycles with a request waiting around the ring reset, more than the intake's %0d",
                     gap_longest, READY_GAP_LIMIT));
    end

    // A second ring reset, with the counters read through its reload window.
    // Until the reload they return the sample loaded during the reset.
    ring_reset_request = 1'b1;
    wait_ring(RING_PULSE);
    ring_gap_max = 0;
    burst_count = 0;
    burst_add(OP_READ, ADDRESS_RETIRED, 32'd0);
    burst_add(OP_READ, ADDRESS_ITERATIONS, 32'd0);
    burst_add(OP_READ, ADDRESS_RETIRED, 32'd0);
    burst_add(OP_READ, ADDRESS_ITERATIONS, 32'd0);
    burst_through_release(odd);
    for (int index = 0; index < 4; index++) begin
      check_counter(burst_header[index][23:16], burst_value[index], burst_response[index]);
    end

    // Traffic goes on at the core's tolerance
    wait_core(800);
    expect_register(ADDRESS_TOLERANCE, TOLERANCE_OTHER);
    feeding = 1'b0;
    drain(8000);
    check_counters_idle();
  endtask

  task automatic test_counters();
    int reads;
    logic [31:0] iterations;
    logic [31:0] retired;
    logic [31:0] first_iterations;
    logic [31:0] first_retired;

    set_tolerance(TOLERANCE_MAIN);
    iteration_limit = 8;
    hit_ready_percent = 100;
    start_feeding(64, 0);
    wait_core(2 * SAMPLE_CYCLES);
    ring_read(ADDRESS_ITERATIONS, first_iterations);
    ring_read(ADDRESS_RETIRED, first_retired);
    reads = 0;
    while (core_cycle < core_rise_cycle + 5 * SAMPLE_CYCLES) begin
      ring_read(ADDRESS_ITERATIONS, iterations);
      ring_read(ADDRESS_RETIRED, retired);
      reads++;
    end
    if (iterations == first_iterations || retired == first_retired) begin
      fail("the counters did not move under load");
    end
    feeding = 1'b0;
    drain(8000);
    check_counters_idle();
  endtask

  task automatic test_enable();
    int sent_before;
    int beats_before;

    set_tolerance(TOLERANCE_OTHER);
    iteration_limit = 8;
    hit_ready_percent = 80;
    start_feeding(40, 2);
    wait_core(600);

    // enable = 0: no new requests, the accepted rays all finish. req_ready
    // may still rise while the write crosses, and from then on must stay 0.
    write_register(ADDRESS_CONTROL, 32'd0, 32'd0);
    wait_config();
    expect_not_ready = 1'b1;
    sent_before = requests_sent;
    drain_rays(8000);
    wait_core(200);

    // A core reset with enable at 0: the core must wait for the ring's
    // configuration, so req_ready stays 0 (in release 1.1 the core's own
    // reset value of enable is 0 as well).
    core_reset_request = 1'b1;
    wait_core(12);
    core_release_request = 1'b1;
    wait_core(400);
    expect_register(ADDRESS_CONTROL, 32'd0);
    if (requests_waiting() == 0) begin
      fail("bench: no request waiting while disabled");
    end

    // enable = 1 again, with the block empty and requests waiting
    expect_not_ready = 1'b0;
    beats_before = beats_accepted;
    write_register(ADDRESS_CONTROL, 32'd1, 32'd1);
    wait_config();
    if (req_ready !== 1'b1 && beats_accepted == beats_before) begin
      fail($sformatf("req_ready still 0 %0d ring cycles after CONTROL.enable was set again", CONFIG_RING_CYCLES));
    end
    wait_core(500);
    feeding = 1'b0;
    drain(8000);
    if (requests_sent == sent_before) begin
      fail("no request was taken after enable was set again");
    end
    check_counters_idle();
  endtask

  // Waits for the rays in the block only, with requests still offered
  task automatic drain_rays(input int limit);
    int waited;
    waited = 0;
    while (outstanding > 0 && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (outstanding > 0) begin
      fail($sformatf("%0d accepted rays did not finish with enable at 0", outstanding));
      finish_run();
    end
  endtask

  // TOLERANCE written while rays run. Rays in flight may switch at any
  // iteration, requests taken after the crossing must run at the new value,
  // and some ray must show both values, or the run has checked nothing.
  task automatic test_tolerance_in_flight();
    logic [31:0] old_tolerance;
    logic [31:0] new_tolerance;

    old_tolerance = switch_tolerance(0, 1'b0);
    new_tolerance = switch_tolerance(0, 1'b1);
    set_tolerance(old_tolerance);
    hit_ready_percent = 80;
    for (int index = 0; index < switch_count; index++) begin
      queue_switch_case(index, random_range(0, 6));
    end

    // Written once the first rays have run a few iterations
    wait_core(500);
    if (outstanding == 0) begin
      fail("bench: no ray in flight when TOLERANCE was written");
    end
    write_register(ADDRESS_TOLERANCE, new_tolerance, new_tolerance);
    wait_config();
    tolerance_switched = 1'b1;
    for (int index = 0; index < switch_count; index++) begin
      queue_switch_case(index, random_range(0, 6));
    end
    drain(8000);
    expect_register(ADDRESS_TOLERANCE, new_tolerance);
    $display("switch outcomes: old tolerance throughout %0d, both %0d, new throughout %0d",
             switch_outcomes[0], switch_outcomes[1], switch_outcomes[2]);
    if (switch_outcomes[1] == 0) begin
      fail("no ray in flight saw both tolerances");
    end
    check_counters_idle();
  endtask

  task automatic test_workload();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] first_value;
    int first_cycle;
    int change_cycle;
    int last_change_cycle;
    int per_sample;
    int windows;
    int difference;
    int window_cycles;
    int expected_iterations;
    real first_ns;

    set_tolerance(TOLERANCE_MAIN);
    iteration_limit = 8;
    hit_ready_percent = 100;
    ring_gap_max = 0;
    start_feeding(64, 0);

    // The block is busy long before the sample at 2 x 768 cycles. From then on
    // the arrival of new samples is timed by reading ITERATIONS back to back.
    while (core_cycle < core_rise_cycle + 2 * SAMPLE_CYCLES + 8) begin
      wait_core(1);
    end
    ring_read(ADDRESS_ITERATIONS, previous);
    first_cycle = -1;
    windows = 0;
    per_sample = SAMPLE_CYCLES * lanes / LANE_INTERVAL;
    while (windows < 3 && !finished) begin
      ring_read(ADDRESS_ITERATIONS, value);
      if (value != previous) begin
        last_change_cycle = change_cycle;
        change_cycle = core_cycle;

        // Consecutive samples of a busy block differ by exactly one sample's worth
        if (first_cycle >= 0 && (change_cycle - last_change_cycle + SAMPLE_CYCLES / 2) / SAMPLE_CYCLES == 1
            && int'(value - previous) != per_sample) begin
          fail($sformatf("ITERATIONS rose by %0d in one sample, a busy block adds %0d", value - previous, per_sample));
        end
        if (first_cycle < 0) begin
          first_cycle = change_cycle;
          first_value = value;
          first_ns = $realtime;
        end else begin
          windows = (change_cycle - first_cycle + SAMPLE_CYCLES / 2) / SAMPLE_CYCLES;
        end
        previous = value;
      end
      if (core_cycle > core_rise_cycle + 20 * SAMPLE_CYCLES) begin
        fail("ITERATIONS did not change for the measurement");
        windows = 3;
      end
    end
    difference = int'(value - first_value);
    window_cycles = windows * SAMPLE_CYCLES;
    expected_iterations = window_cycles * lanes / LANE_INTERVAL;
    if (change_cycle - first_cycle - window_cycles > SAMPLE_CYCLES / 4 || window_cycles - (change_cycle - first_cycle) > SAMPLE_CYCLES / 4) begin
      fail($sformatf("samples arrived %0d cycles apart, not a multiple of %0d", change_cycle - first_cycle, SAMPLE_CYCLES));
    end
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE iterations %0d", difference);
    $display("FIGURE window_cycles %0d", window_cycles);
    $display("FIGURE window_start_ns %0.1f", first_ns);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    if (difference != expected_iterations) begin
      fail($sformatf("%0d iterations in %0d cycles on %0d lanes, a busy block gives %0d", difference, window_cycles,
                     lanes, expected_iterations));
    end
    feeding = 1'b0;
    drain(8000);
    check_counters_idle();
  endtask

  //--------------------------------------------------------------------------
  // Resets against the configuration
  //--------------------------------------------------------------------------

  // Reset lengths (core: 200 ns)
  localparam int RING_PULSE = 8;
  localparam int CORE_PULSE = 210;

  // core_rst_n against the ring's release
  localparam int OVERLAP_BEFORE = 0;
  localparam int OVERLAP_AFTER = 1;
  localparam int OVERLAP_LAST_LOST = 2;
  localparam int OVERLAP_FIRST_KEPT = 3;

  // The ring reset is driven offset edges after the bench sees CONTROL's
  // response header, so the pin is first sampled low at H + 2 + offset.
  // CONTROL's offer waits for TOLERANCE's handshake, which opens the window.
  task automatic write_then_ring_reset(input logic [31:0] tolerance, input int offset);
    int tolerance_offer;
    int control_offer;
    int control_response;
    int first_low;
    bit lost_wanted;
    logic [31:0] control;
    logic [31:0] value;
    ring_gap_max = 0;
    fall_after_control_response = offset;
    burst_count = 0;
    burst_add(OP_WRITE, ADDRESS_TOLERANCE, tolerance);
    burst_add(OP_WRITE, ADDRESS_CONTROL, CONTROL_ON);
    ring_burst();
    ring_gap_max = 2;
    if (burst_value[0] !== tolerance || burst_value[1] !== CONTROL_ON) begin
      fail($sformatf("writes of TOLERANCE and CONTROL answered %h and %h", burst_value[0], burst_value[1]));
    end
    if (burst_response[1] != burst_response[0] + 2) begin
      fail("bench: TOLERANCE and CONTROL writes not back to back");
    end
    tolerance_offer = burst_response[0] + OFFER_AFTER_RESPONSE;
    if (tolerance_offer < last_offer_edge + OFFER_INTERVAL) begin
      tolerance_offer = last_offer_edge + OFFER_INTERVAL;
    end
    control_response = burst_response[1];
    control_offer = control_response + OFFER_AFTER_RESPONSE;
    if (control_offer < tolerance_offer + OFFER_INTERVAL) begin
      control_offer = tolerance_offer + OFFER_INTERVAL;
    end
    while (!ring_pin_low) begin
      @(negedge ring_clk);
    end
    first_low = ring_fall_cycle + 1;
    if (first_low != control_response + 2 + offset) begin
      fail($sformatf("bench: ring_rst_n first sampled low at %0d, not %0d", first_low, control_response + 2 + offset));
    end
    lost_wanted = first_low >= control_response && first_low <= control_offer - LOSS_LAST_BEFORE_OFFER;
    wait_ring(RING_PULSE);
    ring_release_request = 1'b1;
    wait_ring(1);
    while (ring_cycle < ring_rise_cycle + 2 + 2 * RELOAD_READ_CYCLE) begin
      @(negedge ring_clk);
    end
    ring_read(ADDRESS_CONTROL, control);
    expect_register(ADDRESS_TOLERANCE, tolerance);
    if (control !== (lost_wanted ? CONTROL_RESET : CONTROL_ON)) begin
      fail($sformatf("CONTROL reads %h after a ring reset first sampled low %0d edges after CONTROL's response left (its offer at %0d edges): the write must be %0s",
                     control, first_low - control_response, control_offer - control_response, lost_wanted ? "lost" : "kept"));
    end
    if (lost_wanted) begin
      if (ready_rise >= 0) begin
        fail($sformatf("req_ready rose at core cycle %0d, though the CONTROL write was lost to the ring reset", ready_rise));
      end
    end else begin
      check_ready_rise(control_offer, "CONTROL written just before a ring reset that keeps it");
    end
    $display("write then ring reset: ring_rst_n sampled low %0d edges after CONTROL's response, offer %0d after it: %0s",
             first_low - control_response, control_offer - control_response, lost_wanted ? "lost" : "kept");
  endtask

  // The core's registers are cleared at the third core edge after
  // core_rst_n falls. After ring edge R + 5 the ring's values are kept,
  // before it both registers get their reset values.
  task automatic overlap_case(input int mode, input int after_cycles, input logic [31:0] tolerance, input bit requests);
    int edge5;
    int cores_before;
    int cleared;
    int offer;
    bit kept;
    logic [31:0] control;
    logic [31:0] value;
    string what;
    what = mode == OVERLAP_BEFORE ? "core reset asserted before the ring's release"
           : mode == OVERLAP_AFTER ? $sformatf("core reset asserted %0d ring cycles after the ring's release", after_cycles)
           : mode == OVERLAP_LAST_LOST ? "core reset cleared at the last core edge before ring edge R + 5"
           : "core reset cleared at the first core edge after ring edge R + 5";
    queue_requests(12, 3, 1);
    wait_core(150);
    ring_reset_request = 1'b1;
    wait_ring(RING_PULSE);
    if (mode == OVERLAP_BEFORE) begin
      core_reset_request = 1'b1;
      wait_ring(3);
    end
    ring_release_request = 1'b1;
    wait_ring(1);
    edge5 = ring_rise_cycle + 2 + OVERLAP_RING_EDGE;
    if (mode == OVERLAP_AFTER) begin
      while (ring_cycle < ring_rise_cycle + after_cycles) begin
        @(negedge ring_clk);
      end
      core_reset_request = 1'b1;
    end else if (mode != OVERLAP_BEFORE) begin
      cores_before = core_cycle + int'($floor((ring_edge_time[ring_rise_cycle % EDGE_HISTORY]
                                               + (edge5 - ring_rise_cycle) * RING_PERIOD_NS - core_edge_time) / core_period_ns));
      core_fall_at = cores_before - (mode == OVERLAP_LAST_LOST ? 3 : 2);
    end
    while (!core_pin_low || ring_cycle <= edge5) begin
      @(negedge core_clk);
    end
    cleared = core_fall_cycle + 3;
    kept = cleared > core_at_ring[edge5 % EDGE_HISTORY];
    if ((mode == OVERLAP_LAST_LOST && (kept || cleared != core_at_ring[edge5 % EDGE_HISTORY]))
        || (mode == OVERLAP_FIRST_KEPT && (!kept || cleared != core_at_ring[edge5 % EDGE_HISTORY] + 1))) begin
      fail($sformatf("bench: core reset cleared at core cycle %0d, ring edge R + 5 after core cycle %0d", cleared,
                     core_at_ring[edge5 % EDGE_HISTORY]));
    end
    while (core_cycle < core_fall_cycle + CORE_PULSE) begin
      @(negedge core_clk);
    end
    if (requests) begin
      queue_requests(1, 0, 0);
      queue_requests(6, 3, 1);
    end else begin
      queue_lone_beat();
    end
    arm_ready_watch();
    core_release_request = 1'b1;
    wait_core(2);
    if (kept) begin
      check_ask_rise(what);
    end else begin
      while (core_cycle < core_rise_cycle + 4) begin
        @(negedge core_clk);
      end
      offer = ask_offer_edge();
      while (ring_cycle < offer + 40) begin
        @(negedge ring_clk);
      end
      if (ready_rise >= 0) begin
        fail($sformatf("%0s: req_ready rose at core cycle %0d with no write; the core must use CONTROL's reset value",
                       what, ready_rise));
      end
    end
    ring_read(ADDRESS_CONTROL, control);
    ring_read(ADDRESS_TOLERANCE, value);
    if (control !== (kept ? CONTROL_ON : CONTROL_RESET) || value !== (kept ? tolerance : TOLERANCE_RESET)) begin
      fail($sformatf("%0s: CONTROL reads %h and TOLERANCE %h; the core's reset was cleared %0d core edges %0s ring edge R + 5, so both must read %0s (%h, %h)",
                     what, control, value, cleared > core_at_ring[edge5 % EDGE_HISTORY] ? cleared - core_at_ring[edge5 % EDGE_HISTORY] : core_at_ring[edge5 % EDGE_HISTORY] - cleared + 1,
                     kept ? "after" : "before", kept ? "the ring's values" : "their reset values",
                     kept ? CONTROL_ON : CONTROL_RESET, kept ? tolerance : TOLERANCE_RESET));
    end
    if ((control === CONTROL_ON) != (ready_rise >= 0)) begin
      fail($sformatf("%0s: CONTROL reads %h but req_ready %0s", what, control, ready_rise >= 0 ? "rose" : "stayed 0"));
    end
    if (kept) begin
      $display("%s: the ring's values kept", what);
    end else begin
      $display("%s: reset values", what);
    end
  endtask

  task automatic test_reset_overlap();
    logic [31:0] value;
    iteration_limit = 4;
    hit_ready_percent = 100;

    // Ring reset after the enabling writes
    write_then_ring_reset(TOLERANCE_MAIN, 0);
    write_then_ring_reset(TOLERANCE_OTHER, 3);
    write_then_ring_reset(TOLERANCE_MAIN, 4);
    select_group(TOLERANCE_MAIN);

    // Overlapping resets
    overlap_case(OVERLAP_AFTER, 20, TOLERANCE_MAIN, 1'b1);
    overlap_case(OVERLAP_AFTER, 8, TOLERANCE_MAIN, 1'b1);
    overlap_case(OVERLAP_FIRST_KEPT, 0, TOLERANCE_MAIN, 1'b1);
    overlap_case(OVERLAP_LAST_LOST, 0, TOLERANCE_MAIN, 1'b0);
    while (ring_cycle < ring_at_core[core_rise_cycle % EDGE_HISTORY] + SETTLE_AFTER_RESET) begin
      @(negedge ring_clk);
    end
    enable_block(TOLERANCE_MAIN, "TOLERANCE and CONTROL written again after the reset values");
    overlap_case(OVERLAP_BEFORE, 0, TOLERANCE_MAIN, 1'b0);

    // CONTROL alone, rays at the reset tolerance
    while (ring_cycle < ring_at_core[core_rise_cycle % EDGE_HISTORY] + SETTLE_AFTER_RESET) begin
      @(negedge ring_clk);
    end
    arm_ready_watch();
    write_register(ADDRESS_CONTROL, CONTROL_ON, CONTROL_ON);
    check_ready_rise(last_offer_edge, "CONTROL alone written after the reset values");
    select_group(TOLERANCE_RESET);
    queue_requests(16, 2, 1);
    drain(8000);

    // Counters that hold records, through a core reset and then a ring reset
    // released while the core is still held. The ring reset clears them.
    check_counters_idle();
    core_reset_request = 1'b1;
    wait_core(8);
    ring_read(ADDRESS_RETIRED, value);
    ring_reset_request = 1'b1;
    wait_ring(RING_PULSE);
    ring_release_request = 1'b1;
    wait_ring(1);
    ring_read(ADDRESS_RETIRED, value);
    ring_read(ADDRESS_ITERATIONS, value);
    core_release_request = 1'b1;
    wait_core(1);
    check_counters_idle();
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    error_count = 0;
    finished = 1'b0;
    core_cycle = 0;
    ring_cycle = 0;
    requests_sent = 0;
    beats_accepted = 0;
    tolerance_switched = 1'b0;
    for (int outcome = 0; outcome < 3; outcome++) begin
      switch_outcomes[outcome] = 0;
    end
    switch_count = 0;
    write_response_cycle = 0;
    records_total = 0;
    rays_dropped = 0;
    beats_dropped = 0;
    ring_packets = 0;
    counter_reads = 0;
    for (int status = 0; status < 4; status++) begin
      status_seen[status] = 0;
    end
    for (int index = 0; index < HISTORY; index++) begin
      records_history[index] = 0;
      iterations_history[index] = 0;
      ceiling_history[index] = 0;
    end
    iterations_ceiling = 0;
    ring_falls.push_back(0);

    offering = 1'b0;
    gap_left = -1;
    request_hold = 1'b1;
    outstanding = 0;
    outstanding_iterations = 0;
    intake_has_first = 1'b0;
    intake_first = '0;
    records_taken = 0;
    iterations_taken = 0;
    hit_ready_percent = 100;
    core_reset_request = 1'b0;
    core_release_request = 1'b0;
    core_pin_low = 1'b1;
    core_started = 1'b0;
    core_fall_cycle = 0;
    core_rise_cycle = 0;
    expect_not_ready = 1'b0;
    last_hit_valid = 1'b0;
    last_hit_ready = 1'b0;
    last_hit_data = '0;

    ready_watch = 1'b0;
    ready_rise = -1;
    gap_watch = 1'b0;
    gap_now = 0;
    gap_longest = 0;
    last_offer_edge = -100;
    core_fall_at = -1;
    ring_fall_at = -1;
    fall_after_control_response = -1;
    both_release_request = 1'b0;
    burst_count = 0;
    burst_done = 1'b0;
    core_edge_time = 0.0;

    sending_data = 1'b0;
    ring_gap_left = 0;
    ring_gap_max = 2;
    packet_number = 0;
    ring_latency = -1;
    ring_reset_request = 1'b0;
    ring_release_request = 1'b0;
    ring_pin_low = 1'b1;
    ring_started = 1'b0;
    ring_fall_cycle = 0;
    ring_rise_cycle = 0;
    ring_hold_until = 0;
    ring_rise_core_cycle = 0;
    sink_has_header = 1'b0;
    sink_header = '0;
    sink_header_cycle = 0;
    last_iterations_read = 0;
    last_retired_read = 0;
    tracking_from = 0;
    feeding = 1'b0;
    feed_limit = 0;
    feed_gap_max = 0;
    lanes = 0;

    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    req_valid = 1'b0;
    req_last = 1'b0;
    req_data = '0;
    hit_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "directed";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cases=%s", case_path)) begin
      case_path = "tests/cases/request_cases.hex";
    end
    random_state = {32'h9E37_79B9, seed} ^ 64'h2545_F491_4F6C_DD1D;
    load_cases();
    if (test_name == "tolerance_in_flight") begin
      if (!$value$plusargs("switch_cases=%s", switch_path)) begin
        switch_path = "tests/cases/tolerance_switch_cases.hex";
      end
      load_switch_cases(switch_path);
    end
    iteration_limit = 16;

    // Order of the releases
    case (test_name)
      "random", "core_reset_odd", "ring_reset_even", "tolerance_in_flight": power_order = ORDER_TOGETHER;
      "backpressure", "core_reset_even", "ring_reset_odd", "enable", "reset_overlap": power_order = ORDER_CORE_FIRST;
      default: power_order = ORDER_RING_FIRST;
    endcase
    power_up(power_order, test_name == "reset_overlap" ? 60 : 20, test_name != "reset_overlap");
    read_lanes();

    case (test_name)
      "directed": test_directed();
      "random": test_random();
      "backpressure": test_backpressure();
      "core_reset_odd": test_core_reset(1'b1);
      "core_reset_even": test_core_reset(1'b0);
      "ring_reset_odd": test_ring_reset(1'b1);
      "ring_reset_even": test_ring_reset(1'b0);
      "counters": test_counters();
      "enable": test_enable();
      "workload": test_workload();
      "tolerance_in_flight": test_tolerance_in_flight();
      "reset_overlap": test_reset_overlap();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
