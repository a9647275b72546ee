// One SRAM bank: four coefficient SRAMs, the state SRAM, the slot bitmaps,
// the dispatcher and the return arbiter for half of the lanes
//
// The state SRAM serves, in this order of priority, the return write, the
// dispatch read, the hit read and the intake write; a coefficient SRAM serves
// the dispatch read before the intake write. Each requester is told whether
// the port is free for it this cycle and asks only then, so every request is
// granted in the cycle it is made.
module hiu_bank
  import hiu_top_pkg::*;
#(
  parameter int LANES_PER_BANK = 6
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  // Lanes of this bank
  input  logic [LANES_PER_BANK-1:0][1:0]        disp_open,
  output logic [LANES_PER_BANK-1:0]             disp_valid,
  output logic [LANES_PER_BANK-1:0][127:0]      disp_data,
  input  logic [LANES_PER_BANK-1:0]             ret_valid,
  input  logic [LANES_PER_BANK-1:0][127:0]      ret_data,
  input  logic [LANES_PER_BANK-1:0]             lane_rst_n,

  // Intake
  input  logic                                  reserve,
  input  logic                                  loaded,
  input  logic [7:0]                            loaded_slot,
  input  logic [3:0]                            coef_write,
  input  logic [3:0][7:0]                       coef_write_slot,
  input  logic [3:0][127:0]                     coef_write_data,
  input  logic                                  state_write,
  input  logic [7:0]                            state_write_slot,
  input  logic [STATE_BITS-1:0]                 state_write_data,
  output logic                                  free_found,
  output logic [7:0]                            free_index,
  output logic [8:0]                            free_count,
  output logic                                  coef_free,
  output logic                                  intake_state_free,

  // Hit engine
  input  logic                                  hit_read,
  input  logic                                  freed,
  input  logic [7:0]                            freed_slot,
  output logic                                  done_found,
  output logic                                  hit_state_free,
  output logic [STATE_BITS-1:0]                 state_read_data,

  // Iteration count, and the core's time since its reset for the checks
  output logic                                  returned,
  input  logic [9:0]                            sample_timer,
  input  logic [31:0]                           iterations
);

  localparam int RETURN_DELAY = STEPS + RETURN_STEP - OPEN_FALL_STEP + 1;

  // Return arbiter
  logic                  return_write;
  logic [7:0]            return_slot;
  logic [STATE_BITS-1:0] return_data;
  logic [7:0]            returned_slot;
  logic                  returned_done;
  logic [LANES_PER_BANK-1:0] hold_valid;

  hiu_return_arbiter #(
    .LANES_PER_BANK (LANES_PER_BANK)
  ) u_return_arbiter (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .ret_valid     (ret_valid),
    .ret_data      (ret_data),
    .lane_rst_n    (lane_rst_n),
    .write         (return_write),
    .write_slot    (return_slot),
    .write_data    (return_data),
    .returned      (returned),
    .returned_slot (returned_slot),
    .returned_done (returned_done),
    .hold_valid    (hold_valid)
  );

  // Dispatcher
  logic                        ready_found;
  logic [7:0]                  ready_index;
  logic                        dispatch;
  logic [7:0]                  dispatch_slot;
  logic [3:0][127:0]           coef_read_data;
  logic [127:0]                state_read_word;
  logic [2*LANES_PER_BANK-1:0] context_open;
  logic [2*LANES_PER_BANK-1:0] context_done;

  hiu_dispatcher #(
    .LANES_PER_BANK (LANES_PER_BANK)
  ) u_dispatcher (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .disp_open       (disp_open),
    .lane_rst_n      (lane_rst_n),
    .ready_found     (ready_found),
    .ready_index     (ready_index),
    .state_free      (!return_write),
    .coef_read_data  (coef_read_data),
    .state_read_data (state_read_word[STATE_BITS-1:0]),
    .dispatch        (dispatch),
    .dispatch_slot   (dispatch_slot),
    .disp_valid      (disp_valid),
    .disp_data       (disp_data),
    .context_open    (context_open),
    .context_done    (context_done)
  );

  // Slot bitmaps
  logic [7:0] done_index;

  hiu_slot_table u_slot_table (
    .clk           (clk),
    .reset         (reset),
    .reserve       (reserve),
    .loaded        (loaded),
    .loaded_slot   (loaded_slot),
    .dispatch      (dispatch),
    .returned      (returned),
    .returned_slot (returned_slot),
    .returned_done (returned_done),
    .hit_read      (hit_read),
    .freed         (freed),
    .freed_slot    (freed_slot),
    .free_found    (free_found),
    .free_index    (free_index),
    .free_count    (free_count),
    .ready_found   (ready_found),
    .ready_index   (ready_index),
    .done_found    (done_found),
    .done_index    (done_index)
  );

  // Port priorities
  assign hit_state_free = !return_write && !dispatch;
  assign intake_state_free = !return_write && !dispatch && !hit_read;
  assign coef_free = !dispatch;

  // State SRAM, with its write data registered here for the macro
  logic [7:0]            state_address;
  logic [STATE_BITS-1:0] state_data;
  logic [STATE_BITS-1:0] state_data_q;
  logic                  state_data_clk;

  always_comb begin
    if (return_write) begin
      state_address = return_slot;
    end else if (dispatch) begin
      state_address = dispatch_slot;
    end else if (hit_read) begin
      state_address = done_index;
    end else begin
      state_address = state_write_slot;
    end
  end

  assign state_data = return_write ? return_data : state_write_data;

  hiu_clock_gate u_state_data_gate (
    .clk         (clk),
    .enable      (return_write || state_write || reset),
    .test_enable (scan_en),
    .gated_clk   (state_data_clk)
  );

  always_ff @(posedge state_data_clk) begin
    state_data_q <= state_data;
  end

  hiu_sram u_state_sram (
    .clk        (clk),
    .reset      (reset),
    .read       (dispatch || hit_read),
    .write      (return_write || state_write),
    .address    (state_address),
    .write_data ({{(128 - STATE_BITS){1'b0}}, state_data_q}),
    .read_data  (state_read_word)
  );

  assign state_read_data = state_read_word[STATE_BITS-1:0];

  // Coefficient SRAMs
  for (genvar word = 0; word < 4; word++) begin : g_coef
    logic [7:0] coef_address;

    assign coef_address = dispatch ? dispatch_slot : coef_write_slot[word];

    // The macro takes the intake's beat register in the cycle after the
    // write. Only a replacing first beat can change it then, and that beat
    // is written again.
    hiu_sram u_coef_sram (
      .clk        (clk),
      .reset      (reset),
      .read       (dispatch),
      .write      (coef_write[word]),
      .address    (coef_address),
      .write_data (coef_write_data[word]),
      .read_data  (coef_read_data[word])
    );

    coef_single: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(dispatch && coef_write[word]));
  end

  // State words are 112 bits with zeros above
  state_upper_zero: assert property (@(posedge clk) disable iff (reset !== 1'b0) $past(dispatch || hit_read, 2) |-> state_read_word[127:STATE_BITS] == '0);

  // One access a cycle on the state SRAM
  state_single: assert property (@(posedge clk) disable iff (reset !== 1'b0) $onehot0({return_write, dispatch, hit_read, state_write}));

  // Every dispatched window returns its iteration at the lane's return step
  // of the next iteration, and the holding register is written within
  // LANES_PER_BANK cycles (see the return arbiter). From an SRAM read at step
  // 76 or later that bounds the round trip to RETURN_DELAY + 5 + LANES_PER_BANK
  // cycles, 114 at most, against the 128 allowed. A core reset in between
  // drops the ray, so the check is off while the sample timer and the
  // iteration count both show that the reset may have ended less than
  // RETURN_DELAY cycles ago.
  for (genvar lane = 0; lane < LANES_PER_BANK; lane++) begin : g_return_check
    for (genvar context_index = 0; context_index < 2; context_index++) begin : g_context
      localparam int CONTEXT = 2 * lane + context_index;

      return_on_time: assert property (@(posedge clk) disable iff (reset !== 1'b0 || (sample_timer < 10'(RETURN_DELAY) && iterations <= 32'(2 * RETURN_DELAY)))
        $past(context_done[CONTEXT] && !context_open[CONTEXT], RETURN_DELAY) |-> hold_valid[lane]);
    end
  end

endmodule
