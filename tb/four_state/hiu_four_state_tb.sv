// Four-state run of the top from an unknown start: the control outputs are 0
// once a reset has acted and never unknown after the first reset
module hiu_four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 0.952;
  localparam real RING_PERIOD_NS = 5.0;
  localparam real RING_PHASE_NS = 1.3;
  localparam int RUN_CYCLES = 6000;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;

  // Ring packets
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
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

  hiu_top dut (.*);

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  int errors = 0;
  int core_cycle = 0;
  bit finished = 1'b0;

  // Reset state of a domain as its flops see the pin: edges with the pin
  // low since it fell, edges with it high since it rose, and whether a
  // reset has acted since the start
  typedef struct {
    int low_edges;
    int high_edges;
    bit acted;
    bit pin_low;
  } reset_view_t;

  function automatic reset_view_t next_view(reset_view_t view, logic pin);
    if (pin === 1'b0) begin
      view.low_edges = view.pin_low ? view.low_edges + 1 : 1;
      view.pin_low = 1'b1;
      if (view.low_edges >= 4) view.acted = 1'b1;
    end else begin
      view.high_edges = view.pin_low ? 1 : view.high_edges + 1;
      view.pin_low = 1'b0;
    end
    return view;
  endfunction

  // Outputs held at 0: from the fourth edge after the fall to the third after the rise
  function automatic bit held_low(reset_view_t view);
    if (view.pin_low) return view.low_edges >= 4;
    return view.acted && view.low_edges >= 4 && view.high_edges <= 2;
  endfunction

  task automatic check_control(string name, logic value, reset_view_t view, string domain);
    if (!view.acted) return;
    if (held_low(view) && value !== 1'b0) begin
      errors++;
      $error("%s is %b while the %s reset holds it", name, value, domain);
    end else if ($isunknown(value)) begin
      errors++;
      $error("%s is unknown after the %s reset acted", name, domain);
    end
  endtask

  reset_view_t core_view = '{0, 0, 1'b0, 1'b0};
  reset_view_t ring_view = '{0, 0, 1'b0, 1'b0};
  int req_ready_high = 0;
  int hit_valid_high = 0;
  int ring_out_valid_high = 0;

  // Pins are sampled at the rising edge and outputs read at the falling edge
  always @(posedge core_clk) begin
    core_cycle++;
    core_view = next_view(core_view, core_rst_n);
  end

  always @(negedge core_clk) begin
    if (!finished) begin
      check_control("req_ready", req_ready, core_view, "core");
      check_control("hit_valid", hit_valid, core_view, "core");
      if (req_ready === 1'b1) req_ready_high++;
      if (hit_valid === 1'b1) hit_valid_high++;
    end
  end

  always @(posedge ring_clk) ring_view = next_view(ring_view, ring_rst_n);

  always @(negedge ring_clk) begin
    if (!finished) begin
      check_control("ring_out_valid", ring_out_valid, ring_view, "ring");
      if (ring_out_valid === 1'b1) ring_out_valid_high++;
    end
  end

  // Requests
  function automatic logic [31:0] float_bits(real value);
    return $shortrealtobits(shortreal'(value));
  endfunction

  function automatic real uniform(real low, real high);
    return low + (high - low) * real'($urandom_range(1000)) / 1000.0;
  endfunction

  function automatic logic [511:0] random_request(int ray);
    logic [15:0][31:0] words;
    for (int point = 0; point < 4; point++) begin
      words[3 * point] = float_bits(uniform(-0.5, 0.5));
      words[3 * point + 1] = float_bits(uniform(-0.5, 0.5));
      words[3 * point + 2] = float_bits(uniform(1.0, 5.0));
    end
    words[12] = float_bits(0.2);
    words[13] = float_bits(0.1);
    words[14] = 32'(ray);
    words[15] = float_bits(10.0);
    return words;
  endfunction

  // Drives one beat from a falling edge until a rising edge takes it, with
  // the data unknown between beats
  task automatic send_beat(logic last, logic [255:0] data);
    bit taken;
    req_valid = 1'b1;
    req_last = last;
    req_data = data;
    do begin
      @(posedge core_clk);
      taken = req_ready === 1'b1;
      @(negedge core_clk);
    end while (!taken && !finished);
    req_valid = 1'b0;
    req_last = 1'bx;
    req_data = 'x;
  endtask

  initial begin
    logic [511:0] request;
    req_valid = 1'b0;
    req_last = 1'bx;
    req_data = 'x;
    @(negedge core_clk);
    for (int ray = 1; !finished; ray++) begin
      repeat ($urandom_range(8)) @(negedge core_clk);
      request = random_request(ray);
      send_beat(1'b0, request[255:0]);
      repeat ($urandom_range(2)) @(negedge core_clk);
      send_beat(1'b1, request[511:256]);
    end
  end

  // Core reset at the start and once more under traffic, with hit_ready low
  // while the pin is low
  initial begin
    scan_en = 1'b0;
    scan_in = 'x;
    core_rst_n = 1'b0;
    hit_ready = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    fork
      forever begin
        @(negedge core_clk);
        hit_ready = core_rst_n === 1'b1 ? 1'($urandom_range(1)) : 1'b0;
      end
    join_none
    repeat (RUN_CYCLES / 2) @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
  end

  // Ring: reset, a read and a write, a ring reset alone, and another read
  task automatic send_packet(logic [1:0] op, logic [7:0] address, logic [31:0] data);
    ring_in_valid = 1'b1;
    ring_in_data = {op, 6'd0, address, 16'd0};
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
  endtask

  initial begin
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (30) @(negedge ring_clk);
    send_packet(OP_READ, ADDRESS_ID, 32'd0);
    repeat (10) @(negedge ring_clk);
    send_packet(OP_WRITE, ADDRESS_CONTROL, 32'd1);
    repeat (300) @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (30) @(negedge ring_clk);
    send_packet(OP_READ, ADDRESS_ID, 32'd0);
  end

  // End of the run: every control output must have been seen at 1, or the
  // run proved nothing about it
  initial begin
    wait (core_cycle >= RUN_CYCLES);
    finished = 1'b1;
    $display("core cycles %0d, cycles with req_ready %0d, hit_valid %0d, ring cycles with ring_out_valid %0d",
             core_cycle, req_ready_high, hit_valid_high, ring_out_valid_high);
    if (req_ready_high == 0 || hit_valid_high == 0 || ring_out_valid_high == 0) begin
      errors++;
      $error("a control output never rose, so the run did not exercise it");
    end
    if (errors == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $error("FOUR-STATE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
