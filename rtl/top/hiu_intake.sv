// Request intake
//
// A free slot is reserved ahead of the request, in the bank with more free
// slots, so req_ready can come from a register. The two request beats are
// captured straight from the pins into the intake buffer (one register per
// beat), and their five SRAM words are written whenever each SRAM is free for
// the intake. The slot moves from LOADING to READY after its last word is
// written, and a new request is taken once both beat registers are empty.
module hiu_intake
  import hiu_top_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  // Request link
  input  logic                          req_valid,
  input  logic                          req_last,
  input  logic [255:0]                  req_data,
  output logic                          req_ready,

  // Configuration
  input  logic                          enable,
  input  logic                          config_ready,

  // Banks
  input  logic [1:0]                    free_found,
  input  logic [1:0][7:0]               free_index,
  input  logic [1:0][8:0]               free_count,
  input  logic [1:0]                    coef_free,
  input  logic [1:0]                    state_free,
  output logic [1:0]                    reserve,
  output logic [1:0]                    loaded,
  output logic [7:0]                    loaded_slot,
  output logic [1:0][3:0]               coef_write,
  output logic [3:0][7:0]               coef_write_slot,
  output logic [3:0][127:0]             coef_write_data,
  output logic [1:0]                    state_write,
  output logic [7:0]                    state_write_slot,
  output logic [STATE_BITS-1:0]         state_write_data
);

  // Beats at the pins
  logic req_ready_q;
  logic expect_second_q;
  logic first_taken;
  logic second_taken;

  assign first_taken = req_valid && req_ready_q && !req_last;
  assign second_taken = req_valid && req_ready_q && req_last && expect_second_q;

  // Reservation. The bank is chosen from the free counts of the cycle
  // before, which is exact because reservations are at least three cycles
  // apart.
  logic       reserve_valid_q;
  logic       reserve_bank_q;
  logic [7:0] reserve_slot_q;
  logic       chosen_bank_q;
  logic       reserve_now;

  always_ff @(posedge clk) begin
    chosen_bank_q <= free_count[1] > free_count[0];
  end

  assign reserve_now = !reserve_valid_q && free_found[chosen_bank_q];
  assign reserve[0] = reserve_now && !chosen_bank_q;
  assign reserve[1] = reserve_now && chosen_bank_q;

  always_ff @(posedge clk) begin
    if (reserve_now) begin
      reserve_bank_q <= chosen_bank_q;
      reserve_slot_q <= free_index[chosen_bank_q];
    end
  end

  // Beat registers
  logic         first_clk;
  logic         second_clk;
  logic [255:0] first_data_q;
  logic [255:0] second_data_q;
  logic         first_bank_q;
  logic         second_bank_q;
  logic [7:0]   first_slot_q;
  logic [7:0]   second_slot_q;

  hiu_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_taken || reset),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  hiu_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_taken || reset),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data_q <= req_data;
  end

  always_ff @(posedge second_clk) begin
    second_data_q <= req_data;
  end

  always_ff @(posedge clk) begin
    if (first_taken) begin
      first_bank_q <= reserve_bank_q;
      first_slot_q <= reserve_slot_q;
    end
    if (second_taken) begin
      second_bank_q <= reserve_bank_q;
      second_slot_q <= reserve_slot_q;
    end
  end

  // SRAM writes still to do: coefficient words 0 and 1 from the first beat,
  // words 2 and 3 and the state word from the second
  logic [1:0] first_pending_q;
  logic [2:0] second_pending_q;
  logic [3:0] coef_grant;
  logic       state_grant;
  logic [1:0] first_pending_next;
  logic [2:0] second_left;
  logic [2:0] second_pending_next;
  logic       loaded_now;

  assign coef_grant[0] = first_pending_q[0] && coef_free[first_bank_q];
  assign coef_grant[1] = first_pending_q[1] && coef_free[first_bank_q];
  assign coef_grant[2] = second_pending_q[0] && coef_free[second_bank_q];
  assign coef_grant[3] = second_pending_q[1] && coef_free[second_bank_q];
  assign state_grant = second_pending_q[2] && state_free[second_bank_q];

  assign first_pending_next = first_taken ? 2'b11 : first_pending_q & ~coef_grant[1:0];
  assign second_left = second_pending_q & ~{state_grant, coef_grant[3:2]};
  assign second_pending_next = second_taken ? 3'b111 : second_left;
  assign loaded_now = (second_pending_q != 3'd0) && (second_left == 3'd0);

  // Handshake state
  logic reserve_valid_next;
  logic expect_second_next;

  assign reserve_valid_next = (reserve_valid_q && !second_taken) || reserve_now;
  assign expect_second_next = first_taken || (expect_second_q && !second_taken);

  always_ff @(posedge clk) begin
    if (reset) begin
      req_ready_q <= 1'b0;
      expect_second_q <= 1'b0;
      reserve_valid_q <= 1'b0;
      first_pending_q <= '0;
      second_pending_q <= '0;
    end else begin
      req_ready_q <= expect_second_next || (reserve_valid_next && first_pending_next == 2'd0 && second_pending_next == 3'd0 && enable && config_ready);
      expect_second_q <= expect_second_next;
      reserve_valid_q <= reserve_valid_next;
      first_pending_q <= first_pending_next;
      second_pending_q <= second_pending_next;
    end
  end

  assign req_ready = req_ready_q;

  // Bank requests. The slot turns READY a cycle after its last write, which
  // keeps the SRAM priority chain out of the bitmap's update.
  logic [1:0] loaded_q;
  logic [7:0] loaded_slot_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      loaded_q <= '0;
    end else begin
      loaded_q <= {loaded_now && second_bank_q, loaded_now && !second_bank_q};
    end
  end

  always_ff @(posedge clk) begin
    loaded_slot_q <= second_slot_q;
  end

  assign loaded = loaded_q;
  assign loaded_slot = loaded_slot_q;

  assign coef_write[0] = coef_grant & {!second_bank_q, !second_bank_q, !first_bank_q, !first_bank_q};
  assign coef_write[1] = coef_grant & {second_bank_q, second_bank_q, first_bank_q, first_bank_q};
  assign coef_write_slot[0] = first_slot_q;
  assign coef_write_slot[1] = first_slot_q;
  assign coef_write_slot[2] = second_slot_q;
  assign coef_write_slot[3] = second_slot_q;
  assign coef_write_data[0] = first_data_q[127:0];
  assign coef_write_data[1] = first_data_q[255:128];
  assign coef_write_data[2] = second_data_q[127:0];
  assign coef_write_data[3] = second_data_q[255:128];

  assign state_write[0] = state_grant && !second_bank_q;
  assign state_write[1] = state_grant && second_bank_q;
  assign state_write_slot = second_slot_q;
  assign state_write_data = {second_bank_q, second_slot_q, 2'd0, 5'd0, START_U, START_T, second_data_q[223:192]};

  // The first beat's words are written before the slot turns READY, and the
  // second beat never arrives while the previous request is still writing
  first_before_loaded: assert property (@(posedge clk) disable iff (reset !== 1'b0) loaded_now |-> first_pending_next == 2'd0);
  second_register_free: assert property (@(posedge clk) disable iff (reset !== 1'b0) second_taken |-> second_pending_q == 3'd0);
  same_slot: assert property (@(posedge clk) disable iff (reset !== 1'b0) loaded_now |-> first_slot_q == second_slot_q && first_bank_q == second_bank_q);

endmodule
