// Step counter of the two contexts
//
// Each context counts the step that it will be at two cycles later, which
// addresses its program table, so that the row register holds a row one
// cycle before the row's operand cycle. A second register per context holds
// the step of the next cycle and feeds the step decoders of the units, so
// the table inputs drive nothing else.
module hiu_step_counter
  import hiu_lane_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_n,
  output logic [1:0][6:0]     table_step,
  output logic [1:0][6:0]     ahead_step
);

  logic [1:0][6:0] table_step_q;
  logic [1:0][6:0] ahead_step_q;
  logic [1:0][6:0] next_step;

  // Increment and wrap
  always_comb begin
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      if (table_step_q[context_index] == 7'(STEPS - 1)) begin
        next_step[context_index] = 7'd0;
      end else begin
        next_step[context_index] = table_step_q[context_index] + 7'd1;
      end
    end
  end

  // Out of reset context 0 is at step 0 and context 1 at step 48
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      table_step_q[0] <= 7'd2;
      table_step_q[1] <= 7'(CONTEXT_OFFSET + 2);
      ahead_step_q[0] <= 7'd1;
      ahead_step_q[1] <= 7'(CONTEXT_OFFSET + 1);
    end else begin
      table_step_q <= next_step;
      ahead_step_q <= table_step_q;
    end
  end

  assign table_step = table_step_q;
  assign ahead_step = ahead_step_q;

endmodule
