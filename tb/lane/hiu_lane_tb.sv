// Self-checking testbench of the lane tile
module hiu_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_VECTORS = 4096;
  localparam int OPEN_CYCLES = 7;
  localparam int STEPS = 96;
  localparam int CONTEXT_OFFSET = 48;

  // A window opens at step 74 and the iteration that it loads starts at step 0.
  localparam int OPEN_TO_START = 22;

  // Returns are expected after the iteration's step 0 and within the 128-cycle
  // round trip that the top allows an iteration.
  localparam int RETURN_LIMIT = 128;

  // Clock and ports
  real core_period_ns;
  logic core_clk;
  logic core_rst_n;
  logic disp_valid;
  logic [127:0] disp_data;
  logic [1:0] disp_open;
  logic ret_valid;
  logic [127:0] ret_data;
  logic [31:0] cfg_tolerance;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  hiu_lane dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .disp_valid    (disp_valid),
    .disp_data     (disp_data),
    .disp_open     (disp_open),
    .ret_valid     (ret_valid),
    .ret_data      (ret_data),
    .cfg_tolerance (cfg_tolerance),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clock from +period_ns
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

  // Run state
  string test_name;
  string vector_path;
  int unsigned seed;
  logic [63:0] random_state;
  int error_count;
  bit finished;
  int cycle;

  // Random numbers, the same in every simulator
  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  // Vectors, seven tokens a line: beats 0 to 3, the state word going in
  // (beat 4), the tolerance and the state word returned. The bench runs them
  // grouped by tolerance, in file order within a group.
  localparam int VECTOR_TOKENS = 7;
  localparam logic [127:0] UNREAD = {4{32'hDEAD_BEEF}};

  logic [127:0] vector_tokens [0:VECTOR_TOKENS * MAX_VECTORS - 1];
  int vector_count;
  int order [0:MAX_VECTORS - 1];

  function automatic logic [31:0] vector_tolerance(input int position);
    return vector_tokens[VECTOR_TOKENS * order[position] + 5][31:0];
  endfunction

  function automatic logic [127:0] vector_beat(input int position, input int beat);
    return vector_tokens[VECTOR_TOKENS * order[position] + beat];
  endfunction

  function automatic logic [127:0] vector_return(input int position);
    return vector_tokens[VECTOR_TOKENS * order[position] + 6];
  endfunction

  task automatic load_vectors();
    int placed;
    logic [31:0] tolerance;
    bit [MAX_VECTORS-1:0] done;

    for (int index = 0; index < $size(vector_tokens); index++) begin
      vector_tokens[index] = UNREAD;
    end
    $readmemh(vector_path, vector_tokens);
    vector_count = 0;
    while (vector_count < MAX_VECTORS && vector_tokens[VECTOR_TOKENS * vector_count + 6] !== UNREAD) begin
      vector_count++;
    end
    if (vector_count == 0) begin
      fail($sformatf("no vectors read from %s", vector_path));
      finish_run();
    end

    // Stable grouping by tolerance
    done = '0;
    placed = 0;
    for (int first = 0; first < vector_count; first++) begin
      if (!done[first]) begin
        tolerance = vector_tokens[VECTOR_TOKENS * first + 5][31:0];
        for (int index = first; index < vector_count; index++) begin
          if (!done[index] && vector_tokens[VECTOR_TOKENS * index + 5][31:0] == tolerance) begin
            order[placed] = index;
            placed++;
            done[index] = 1'b1;
          end
        end
      end
    end
  endtask

  // Reporting
  int dispatches;
  int empty_windows;
  int extra_beats;
  int stray_beats;
  int returns_checked;
  int resets;
  int status_seen [4];

  task automatic fail(input string message);
    if (!finished) begin
      error_count++;
      $display("ERROR at %0t, cycle %0d: %s", $realtime, cycle, message);
      if (error_count >= 10) begin
        finish_run();
      end
    end
  endtask

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      $display("hiu_lane_tb test=%s seed=%0d vectors=%0d", test_name, seed, vector_count);
      $display("dispatches %0d, empty windows %0d, returns checked %0d, extra beats %0d, stray beats %0d, resets %0d",
               dispatches, empty_windows, returns_checked, extra_beats, stray_beats, resets);
      $display("returns by status: running %0d, hit %0d, missed %0d, capped %0d",
               status_seen[0], status_seen[1], status_seen[2], status_seen[3]);
      $display("errors %0d", error_count);
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    end
  endtask

  // Watchdog, from the vector count. A vector takes 48 to 52 cycles in
  // back_to_back and seeds, the runs that take every vector.
  int watchdog_cycles;

  // Test controls, changed by the test thread at falling edges
  int dispatch_percent;       // chance that a window gets a dispatch
  int extra_beat_max;         // junk beats after the five
  int stray_percent;          // chance of a stray burst between windows
  bit dispatching;
  int next_vector;
  int last_vector;
  bit reset_request;
  bit release_request;

  // Expected returns, oldest first
  typedef struct packed {
    logic [127:0] data;
    int earliest;
    int latest;
    int vector;
  } expected_t;

  expected_t expected [$];

  // Beats to drive, one a cycle, each with the cycle it belongs to
  typedef struct packed {
    logic [127:0] data;
    int at;
  } beat_t;

  beat_t beat_queue [$];

  // Window tracking
  logic [1:0] open_seen;
  int open_rise [2];
  int open_length [2];
  bit open_known [2];
  bit in_reset;
  int reset_edge;
  int release_edge;
  bit first_window_due;
  bit first_window_loaded;
  int first_group_end;

  // Junk beats
  function automatic logic [127:0] junk_beat();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // Schedule a dispatch into the window that opened at this edge
  task automatic plan_window();
    int delay;
    int extra;
    int start;

    if (!dispatching || next_vector > last_vector || random_range(1, 100) > dispatch_percent) begin
      empty_windows++;
      return;
    end
    if (vector_tolerance(next_vector) != cfg_tolerance) begin
      empty_windows++;
      return;
    end

    // The top sees the window two cycles late and picks a cycle while it is
    // open, so beat 0 is at the pin at step 76 to 82. A beat is driven at an
    // edge and is at the pin in the cycle after it, and the cycle after this
    // edge is step 75.
    delay = random_range(0, OPEN_CYCLES - 1);
    start = cycle + 1 + delay;
    if (first_window_due) begin
      first_window_loaded = 1'b1;
    end
    for (int beat = 0; beat < 5; beat++) begin
      beat_queue.push_back('{data: vector_beat(next_vector, beat), at: start + beat});
    end
    extra = (extra_beat_max > 0) ? random_range(0, extra_beat_max) : 0;
    for (int beat = 0; beat < extra; beat++) begin
      beat_queue.push_back('{data: junk_beat(), at: start + 5 + beat});
      extra_beats++;
    end
    expected.push_back('{data: vector_return(next_vector),
                         earliest: cycle + OPEN_TO_START,
                         latest: cycle + OPEN_TO_START + RETURN_LIMIT,
                         vector: order[next_vector]});
    next_vector++;
    dispatches++;
  endtask

  // Stray beats between the windows
  task automatic plan_stray();
    int start;
    int length;
    if (random_range(1, 100) > stray_percent) begin
      return;
    end

    // The cycle after this edge is step 82 of the context. Its beats end by
    // step 93 and the other context's window opens at step 26, so steps 0 to
    // 20 are outside both windows.
    start = cycle + 14 + random_range(0, 12);
    length = random_range(1, 8);
    for (int beat = 0; beat < length; beat++) begin
      beat_queue.push_back('{data: junk_beat(), at: start + beat});
      stray_beats++;
    end
  endtask

  function automatic bit is_x(input logic value);
    return (value !== 1'b0) && (value !== 1'b1);
  endfunction

  // Everything clocked: reset, windows, beats, returns
  always @(posedge core_clk) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      fail("watchdog: the run did not finish");
      finish_run();
    end
    if (!finished) begin

      // Resets requested by the test
      if (reset_request) begin
        reset_request = 1'b0;
        core_rst_n <= 1'b0;
        in_reset = 1'b1;
        reset_edge = cycle;
        beat_queue.delete();
        resets++;
      end else if (release_request) begin
        release_request = 1'b0;
        core_rst_n <= 1'b1;
        in_reset = 1'b0;
        release_edge = cycle;
        open_known[0] = 1'b0;
        open_known[1] = 1'b0;
        first_window_due = 1'b1;
      end

      // Returns, judged once the reset has acted
      if (in_reset && cycle > reset_edge + 1) begin
        if (ret_valid !== 1'b0) begin
          fail("ret_valid is not 0 while the lane is in reset");
        end
        if (disp_open !== 2'b00) begin
          fail($sformatf("disp_open is %b while the lane is in reset", disp_open));
        end
      end else if (cycle >= 2 && (!in_reset || cycle == reset_edge + 1)) begin
        if (is_x(ret_valid) || is_x(disp_open[0]) || is_x(disp_open[1])) begin
          fail($sformatf("unknown control output: ret_valid %b disp_open %b", ret_valid, disp_open));
        end
        if (ret_valid === 1'b1) begin
          check_return();
        end
        if (expected.size() > 0 && expected[0].latest < cycle) begin
          fail($sformatf("no return for vector %0d by cycle %0d", expected[0].vector, expected[0].latest));
          void'(expected.pop_front());
        end
      end

      // The reset drops every iteration once it has acted
      if (in_reset && cycle == reset_edge + 1) begin
        expected.delete();
        open_seen = 2'b00;
      end

      // Windows
      if (!in_reset) begin
        for (int context_index = 0; context_index < 2; context_index++) begin
          if (disp_open[context_index] === 1'b1 && !open_seen[context_index]) begin
            window_opened(context_index);
          end
          if (disp_open[context_index] === 1'b1) begin
            open_length[context_index]++;
          end
          if (disp_open[context_index] !== 1'b1 && open_seen[context_index]) begin
            if (open_length[context_index] != OPEN_CYCLES) begin
              fail($sformatf("window of context %0d open for %0d cycles", context_index, open_length[context_index]));
            end
            plan_stray();
          end
          open_seen[context_index] = (disp_open[context_index] === 1'b1);
        end
        if (disp_open === 2'b11) begin
          fail("both windows open at once");
        end
      end

      // Beats
      while (beat_queue.size() > 0 && beat_queue[0].at < cycle) begin
        fail("bench beat schedule overlaps");
        void'(beat_queue.pop_front());
      end
      if (beat_queue.size() > 0 && beat_queue[0].at == cycle) begin
        disp_valid <= 1'b1;
        disp_data <= beat_queue[0].data;
        void'(beat_queue.pop_front());
      end else if (in_reset) begin
        disp_valid <= random32() % 2 == 0;
        disp_data <= junk_beat();
      end else begin
        disp_valid <= 1'b0;
        disp_data <= junk_beat();
      end
    end
  end

  task automatic window_opened(input int context_index);
    int since;
    int other;

    other = 1 - context_index;
    if (first_window_due) begin
      since = cycle - release_edge;
      if (context_index != 1 || since < 26 || since > 28) begin
        fail($sformatf("first window after reset is context %0d's, %0d cycles after the release", context_index, since));
      end
    end
    if (open_known[context_index] && cycle - open_rise[context_index] != STEPS) begin
      fail($sformatf("windows of context %0d %0d cycles apart", context_index, cycle - open_rise[context_index]));
    end
    if (open_known[other] && cycle - open_rise[other] != CONTEXT_OFFSET) begin
      fail($sformatf("window of context %0d opens %0d cycles after context %0d's", context_index, cycle - open_rise[other], other));
    end
    open_rise[context_index] = cycle;
    open_known[context_index] = 1'b1;
    open_length[context_index] = 0;
    plan_window();
    first_window_due = 1'b0;
  endtask

  task automatic check_return();
    expected_t head;
    logic [1:0] status;
    if (expected.size() == 0) begin
      fail($sformatf("return %h with no iteration loaded", ret_data));
      return;
    end
    head = expected.pop_front();
    if (cycle <= head.earliest) begin
      fail($sformatf("return %h for vector %0d before its iteration started", ret_data, head.vector));
    end
    if (ret_data !== head.data) begin
      fail($sformatf("vector %0d returned %h, expected %h", head.vector, ret_data, head.data));
    end
    status = head.data[102:101];
    status_seen[status]++;
    returns_checked++;
  endtask

  // Test thread helpers, all at falling edges
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((expected.size() > 0 || beat_queue.size() > 0) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      fail("returns still missing at the end of the wait");
    end
  endtask

  task automatic apply_reset(input int length);
    reset_request = 1'b1;
    wait_cycles(length);
    release_request = 1'b1;
    wait_cycles(2);
  endtask

  // Run vector positions first to last, changing the tolerance between groups with the lane idle
  task automatic run_vectors(input int first, input int last);
    int group_last;
    int index;
    index = first;
    while (index <= last) begin
      group_last = index;
      while (group_last < last && vector_tolerance(group_last + 1) == vector_tolerance(index)) begin
        group_last++;
      end
      if (cfg_tolerance != vector_tolerance(index)) begin
        wait_idle(400);
        wait_cycles(STEPS);
        cfg_tolerance = vector_tolerance(index);
        wait_cycles(4);
      end
      next_vector = index;
      last_vector = group_last;
      dispatching = 1'b1;
      while (next_vector <= last_vector && !finished) begin
        @(negedge core_clk);
      end
      dispatching = 1'b0;
      index = group_last + 1;
    end
    wait_idle(400);
  endtask

  // Tests
  initial begin
    $timeformat(-9, 3, " ns", 0);
    error_count = 0;
    finished = 1'b0;
    cycle = 0;
    dispatches = 0;
    empty_windows = 0;
    extra_beats = 0;
    stray_beats = 0;
    returns_checked = 0;
    resets = 0;
    for (int status = 0; status < 4; status++) begin
      status_seen[status] = 0;
    end
    dispatch_percent = 100;
    extra_beat_max = 0;
    stray_percent = 0;
    dispatching = 1'b0;
    next_vector = 0;
    last_vector = -1;
    reset_request = 1'b0;
    release_request = 1'b0;
    open_seen = 2'b00;
    open_known[0] = 1'b0;
    open_known[1] = 1'b0;
    open_rise[0] = 0;
    open_rise[1] = 0;
    open_length[0] = 0;
    open_length[1] = 0;
    in_reset = 1'b1;
    reset_edge = 0;
    release_edge = 0;
    first_window_due = 1'b0;
    first_window_loaded = 1'b0;

    core_rst_n = 1'b0;
    disp_valid = 1'b0;
    disp_data = '0;
    scan_en = 1'b0;
    scan_in = 4'd0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "back_to_back";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("vectors=%s", vector_path)) begin
      vector_path = (test_name == "seeds") ? "tests/cases/seed_iteration_vectors.hex" : "tests/cases/iteration_vectors.hex";
    end
    random_state = {32'h9E3779B9, seed} ^ 64'h2545F4914F6CDD1D;
    load_vectors();
    watchdog_cycles = 20000 + 64 * vector_count;
    cfg_tolerance = vector_tolerance(0);
    first_group_end = 0;
    while (first_group_end + 1 < vector_count && vector_tolerance(first_group_end + 1) == cfg_tolerance) begin
      first_group_end++;
    end

    // Power-up reset, then the first window after it
    wait_cycles(8);
    release_request = 1'b1;
    wait_cycles(2);

    case (test_name)
      "back_to_back": begin
        // Every window loads a ray, so each context is reloaded while it runs
        run_vectors(0, vector_count - 1);
      end

      "seeds": begin
        // Iterations whose g and h are the seed inputs
        run_vectors(0, vector_count - 1);
      end

      "empty_windows": begin
        dispatch_percent = 60;
        run_vectors(0, (vector_count < 160 ? vector_count : 160) - 1);
        dispatch_percent = 0;
        dispatching = 1'b1;
        wait_cycles(3 * STEPS);
        dispatching = 1'b0;
      end

      "extra_beats": begin
        extra_beat_max = 6;
        stray_percent = 70;
        run_vectors(0, (vector_count < 160 ? vector_count : 160) - 1);
        extra_beat_max = 0;
        dispatch_percent = 0;
        stray_percent = 100;
        dispatching = 1'b1;
        wait_cycles(3 * STEPS);
        dispatching = 1'b0;
      end

      "reset": begin
        // Reset at a different step each time, with a load in both contexts
        for (int round = 0; round < 4; round++) begin
          next_vector = random_range(0, first_group_end > 16 ? first_group_end - 16 : 0);
          last_vector = first_group_end;
          dispatching = 1'b1;
          wait_cycles(random_range(150, 400));
          dispatching = 1'b0;
          first_window_loaded = 1'b0;
          apply_reset(random_range(3, 20));

          // A dispatch in the first window after the reset
          next_vector = random_range(0, first_group_end);
          last_vector = next_vector;
          dispatching = 1'b1;
          wait_cycles(40);
          if (!first_window_loaded) begin
            fail("the first window after the reset was not loaded");
          end
          wait_idle(400);
          dispatching = 1'b0;
        end
        run_vectors(0, (vector_count < 100 ? vector_count : 100) - 1);
      end

      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    wait_idle(400);
    if (returns_checked == 0) begin
      fail("no return was checked");
    end
    finish_run();
  end

endmodule
