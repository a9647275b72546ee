// Return decision and return register
//
// At the decision step of a loaded context the status is formed from its
// compare flags and count, and the new state word is loaded into the return
// register, which drives the pins. ret_valid is high for the one cycle after
// the decision. The context choice reaches 114 bit slices and is kept as
// twelve register copies of at most 10 bits each, because a choice reads its
// select in both polarities.
module hiu_return_unit
  import hiu_lane_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,
  input  logic [1:0][6:0]      ahead_step,

  input  logic [1:0]           current_valid,
  input  logic [1:0][31:0]     current_ray,
  input  logic [1:0][4:0]      current_count,
  input  logic [1:0][7:0]      current_slot,
  input  logic [1:0]           current_bank,
  input  logic [1:0]           du_small,
  input  logic [1:0]           u_ok,
  input  logic [1:0]           t_ok,
  input  logic [1:0]           h_ok,
  input  logic [1:0][31:0]     new_u,
  input  logic [1:0][31:0]     new_t,

  output logic                 ret_valid,
  output logic [127:0]         ret_data
);

  localparam int FIELD_BITS = 114;
  localparam int SELECT_LOADS = 10;
  localparam int SELECT_COPIES = (FIELD_BITS + SELECT_LOADS - 1) / SELECT_LOADS;

  // Decision step flags and context select copies
  logic [1:0]               decision_q;
  logic [SELECT_COPIES-1:0] select_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      decision_q <= '0;
    end else begin
      decision_q[0] <= (ahead_step[0] == 7'(DECISION_STEP));
      decision_q[1] <= (ahead_step[1] == 7'(DECISION_STEP));
    end
  end

  always_ff @(posedge core_clk) begin
    select_q <= {SELECT_COPIES{ahead_step[1] == 7'(DECISION_STEP)}};
  end

  // Fields of the deciding context
  logic [1:0][FIELD_BITS-1:0] fields;
  logic [FIELD_BITS-1:0]      chosen;

  always_comb begin
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      fields[context_index] = {h_ok[context_index], t_ok[context_index], u_ok[context_index], du_small[context_index], current_bank[context_index], current_slot[context_index], current_count[context_index], new_u[context_index], new_t[context_index], current_ray[context_index]};
    end
    for (int bit_index = 0; bit_index < FIELD_BITS; bit_index++) begin
      if (select_q[bit_index / SELECT_LOADS]) begin
        chosen[bit_index] = fields[1][bit_index];
      end else begin
        chosen[bit_index] = fields[0][bit_index];
      end
    end
  end

  logic [31:0] ray;
  logic [31:0] t;
  logic [31:0] u;
  logic [4:0]  count;
  logic [7:0]  slot;
  logic        bank;
  logic        chosen_small;
  logic        u_inside;
  logic        t_inside;
  logic        h_nonnegative;

  assign {h_nonnegative, t_inside, u_inside, chosen_small, bank, slot, count, u, t, ray} = chosen;

  // Status
  logic [4:0] count_new;
  logic [1:0] status;

  assign count_new = count + 5'd1;

  always_comb begin
    if (!u_inside) begin
      status = STATUS_MISSED;
    end else if (chosen_small && h_nonnegative && t_inside) begin
      status = STATUS_HIT;
    end else if (chosen_small) begin
      status = STATUS_MISSED;
    end else if (count_new >= COUNT_LIMIT) begin
      status = STATUS_CAPPED;
    end else begin
      status = STATUS_RUNNING;
    end
  end

  // Return register
  logic         returning;
  logic         return_clk;
  logic         ret_valid_q;
  logic [111:0] ret_data_q;

  assign returning = (decision_q[0] && current_valid[0]) || (decision_q[1] && current_valid[1]);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ret_valid_q <= 1'b0;
    end else begin
      ret_valid_q <= returning;
    end
  end

  hiu_clock_gate u_return_gate (
    .clk         (core_clk),
    .enable      (returning || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  logic [111:0] next_return;

  always_comb begin
    next_return[STATE_RAY_LOW +: 32] = ray;
    next_return[STATE_T_LOW +: 32] = t;
    next_return[STATE_U_LOW +: 32] = u;
    next_return[STATE_COUNT_LOW +: 5] = count_new;
    next_return[STATE_STATUS_LOW +: 2] = status;
    next_return[STATE_SLOT_LOW +: 8] = slot;
    next_return[STATE_BANK] = bank;
  end

  always_ff @(posedge return_clk) begin
    ret_data_q <= next_return;
  end

  assign ret_valid = ret_valid_q;
  assign ret_data = {16'd0, ret_data_q};

  // Only one context decides in a cycle
  single_decision: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) !(decision_q[0] && decision_q[1]));

endmodule
