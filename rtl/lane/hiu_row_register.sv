// Program row lookup and row register
//
// The rows of both contexts are looked up two cycles ahead and merged: rows s
// and s+48 never use the same unit, so each FMA, the seed unit and the compare
// unit take the operation of whichever context names them. The merged row is
// registered one cycle before its operand cycle, and every unit registers its
// own select copies from it, so the table and the wide decodes sit in
// different cycles.
module hiu_row_register
  import hiu_lane_pkg::*;
(
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic [1:0][6:0] table_step,

  // Registered row, with a valid and context copy for each read port
  output fma_op_t [1:0]   row_op,
  output logic [1:0]      row_op_context,
  output logic [1:0][2:0] row_read_valid,
  output logic [1:0][2:0] row_read_context,
  output logic            row_seed_valid,
  output logic            row_seed_rsqrt,
  output logic            row_seed_from,
  output logic            row_seed_context,
  output logic [2:0]      row_compare,
  output logic            row_compare_from,
  output logic [COMPARE_CONTEXT_COPIES-1:0] row_compare_context,

  // FMA sign controls in the operand cycle
  output logic [1:0]      negate_product,
  output logic [1:0]      negate_addend
);

  program_row_t [1:0] row;

  // One table per context
  hiu_program u_program_context0 (
    .step (table_step[0]),
    .row  (row[0])
  );

  hiu_program u_program_context1 (
    .step (table_step[1]),
    .row  (row[1])
  );

  // Merge the two rows
  fma_op_t [1:0] merged_op;
  logic [1:0]    merged_op_context;
  logic          merged_seed_context;
  logic          merged_seed_rsqrt;
  logic          merged_seed_from;
  logic          merged_compare_context;
  logic [2:0]    merged_compare;
  logic          merged_compare_from;

  always_comb begin
    if (row[0].fma0.valid) begin
      merged_op[0] = row[0].fma0;
      merged_op_context[0] = 1'b0;
    end else begin
      merged_op[0] = row[1].fma0;
      merged_op_context[0] = 1'b1;
    end

    if (row[0].fma1.valid) begin
      merged_op[1] = row[0].fma1;
      merged_op_context[1] = 1'b0;
    end else begin
      merged_op[1] = row[1].fma1;
      merged_op_context[1] = 1'b1;
    end

    if (row[0].seed_valid) begin
      merged_seed_context = 1'b0;
      merged_seed_rsqrt = row[0].seed_rsqrt;
      merged_seed_from = row[0].seed_from;
    end else begin
      merged_seed_context = 1'b1;
      merged_seed_rsqrt = row[1].seed_rsqrt;
      merged_seed_from = row[1].seed_from;
    end

    if (row[0].compare != COMPARE_NONE) begin
      merged_compare_context = 1'b0;
      merged_compare = row[0].compare;
      merged_compare_from = row[0].compare_from;
    end else begin
      merged_compare_context = 1'b1;
      merged_compare = row[1].compare;
      merged_compare_from = row[1].compare_from;
    end
  end

  // Row register
  logic [1:0]      row_valid_q;
  logic [1:0]      row_negate_product_q;
  logic [1:0]      row_negate_addend_q;
  logic [1:0][5:0] row_src_a_q;
  logic [1:0][5:0] row_src_b_q;
  logic [1:0][5:0] row_src_c_q;
  logic [1:0][4:0] row_dst_q;
  logic [1:0]      row_op_context_q;
  logic [1:0][2:0] row_read_valid_q;
  logic [1:0][2:0] row_read_context_q;
  logic            row_seed_valid_q;
  logic            row_seed_rsqrt_q;
  logic            row_seed_from_q;
  logic            row_seed_context_q;
  logic [2:0]      row_compare_q;
  logic            row_compare_from_q;
  logic [COMPARE_CONTEXT_COPIES-1:0] row_compare_context_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      row_valid_q <= '0;
      row_read_valid_q <= '0;
      row_seed_valid_q <= 1'b0;
      row_compare_q <= COMPARE_NONE;
    end else begin
      row_valid_q[0] <= merged_op[0].valid;
      row_valid_q[1] <= merged_op[1].valid;
      row_read_valid_q[0] <= {3{merged_op[0].valid}};
      row_read_valid_q[1] <= {3{merged_op[1].valid}};
      row_seed_valid_q <= row[0].seed_valid || row[1].seed_valid;
      row_compare_q <= merged_compare;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int fma = 0; fma < 2; fma++) begin
      row_negate_product_q[fma] <= merged_op[fma].negate_product;
      row_negate_addend_q[fma] <= merged_op[fma].negate_addend;
      row_src_a_q[fma] <= merged_op[fma].src_a;
      row_src_b_q[fma] <= merged_op[fma].src_b;
      row_src_c_q[fma] <= merged_op[fma].src_c;
      row_dst_q[fma] <= merged_op[fma].dst;
    end
    row_op_context_q <= merged_op_context;
    row_read_context_q[0] <= {3{merged_op_context[0]}};
    row_read_context_q[1] <= {3{merged_op_context[1]}};
    row_seed_rsqrt_q <= merged_seed_rsqrt;
    row_seed_from_q <= merged_seed_from;
    row_seed_context_q <= merged_seed_context;
    row_compare_from_q <= merged_compare_from;
    row_compare_context_q <= {COMPARE_CONTEXT_COPIES{merged_compare_context}};
  end

  always_comb begin
    for (int fma = 0; fma < 2; fma++) begin
      row_op[fma].valid = row_valid_q[fma];
      row_op[fma].negate_product = row_negate_product_q[fma];
      row_op[fma].negate_addend = row_negate_addend_q[fma];
      row_op[fma].src_a = row_src_a_q[fma];
      row_op[fma].src_b = row_src_b_q[fma];
      row_op[fma].src_c = row_src_c_q[fma];
      row_op[fma].dst = row_dst_q[fma];
    end
  end

  assign row_op_context = row_op_context_q;
  assign row_read_valid = row_read_valid_q;
  assign row_read_context = row_read_context_q;
  assign row_seed_valid = row_seed_valid_q;
  assign row_seed_rsqrt = row_seed_rsqrt_q;
  assign row_seed_from = row_seed_from_q;
  assign row_seed_context = row_seed_context_q;
  assign row_compare = row_compare_q;
  assign row_compare_from = row_compare_from_q;
  assign row_compare_context = row_compare_context_q;

  // Sign controls for the operand cycle
  logic [1:0] negate_product_q;
  logic [1:0] negate_addend_q;

  always_ff @(posedge core_clk) begin
    for (int fma = 0; fma < 2; fma++) begin
      negate_product_q[fma] <= row_negate_product_q[fma];
      negate_addend_q[fma] <= row_negate_addend_q[fma];
    end
  end

  assign negate_product = negate_product_q;
  assign negate_addend = negate_addend_q;

  // Rows s and s+48 never share a unit
  fma0_single: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) !(row[0].fma0.valid && row[1].fma0.valid));
  fma1_single: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) !(row[0].fma1.valid && row[1].fma1.valid));
  seed_single: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) !(row[0].seed_valid && row[1].seed_valid));
  compare_single: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) !((row[0].compare != COMPARE_NONE) && (row[1].compare != COMPARE_NONE)));

  // The return decision comes after every compare row
  compare_before_decision0: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) (row[0].compare != COMPARE_NONE) |-> (table_step[0] < 7'(DECISION_STEP)));
  compare_before_decision1: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) (row[1].compare != COMPARE_NONE) |-> (table_step[1] < 7'(DECISION_STEP)));

endmodule
