// Lane tile
//
// Two contexts run the 96-step program, context 1 48 steps behind context 0,
// and share two FMA pipelines, the operand file, the seed unit and the compare
// unit. Every port other than the clock, the reset and the scan ports has a
// register at the pin. Scan chains are stitched in layout, so scan_out is tied
// low here.
module hiu_lane
  import hiu_lane_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         disp_valid,
  input  logic [127:0] disp_data,
  output logic [1:0]   disp_open,
  output logic         ret_valid,
  output logic [127:0] ret_data,
  input  logic [31:0]  cfg_tolerance,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Input registers
  // The tolerance is compared as a magnitude, so its sign bit has no register.
  logic         disp_valid_q;
  logic [127:0] disp_data_q;
  logic [30:0]  cfg_tolerance_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      disp_valid_q <= 1'b0;
    end else begin
      disp_valid_q <= disp_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    disp_data_q <= disp_data;
    cfg_tolerance_q <= cfg_tolerance[30:0];
  end

  // Step counter and program rows
  logic [1:0][6:0] table_step;
  logic [1:0][6:0] ahead_step;

  hiu_step_counter u_step_counter (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .table_step (table_step),
    .ahead_step (ahead_step)
  );

  fma_op_t [1:0]   row_op;
  logic [1:0]      row_op_context;
  logic [1:0][2:0] row_read_valid;
  logic [1:0][2:0] row_read_context;
  logic            row_seed_valid;
  logic            row_seed_rsqrt;
  logic            row_seed_from;
  logic            row_seed_context;
  logic [2:0]      row_compare;
  logic            row_compare_from;
  logic [COMPARE_CONTEXT_COPIES-1:0] row_compare_context;
  logic [1:0]      negate_product;
  logic [1:0]      negate_addend;

  hiu_row_register u_row_register (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .table_step          (table_step),
    .row_op              (row_op),
    .row_op_context      (row_op_context),
    .row_read_valid      (row_read_valid),
    .row_read_context    (row_read_context),
    .row_seed_valid      (row_seed_valid),
    .row_seed_rsqrt      (row_seed_rsqrt),
    .row_seed_from       (row_seed_from),
    .row_seed_context    (row_seed_context),
    .row_compare         (row_compare),
    .row_compare_from    (row_compare_from),
    .row_compare_context (row_compare_context),
    .negate_product      (negate_product),
    .negate_addend       (negate_addend)
  );

  // Dispatch windows and headers
  logic [1:0][3:0]  beat_write;
  logic [1:0]       start_write;
  logic [1:0][31:0] start_u;
  logic [1:0][31:0] start_t;
  logic [1:0]       current_valid;
  logic [1:0][31:0] current_ray;
  logic [1:0][31:0] current_tmax;
  logic [1:0][4:0]  current_count;
  logic [1:0][7:0]  current_slot;
  logic [1:0]       current_bank;

  hiu_dispatch_port u_dispatch_port (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .ahead_step    (ahead_step),
    .beat_valid    (disp_valid_q),
    .beat_data     (disp_data_q),
    .disp_open     (disp_open),
    .beat_write    (beat_write),
    .start_write   (start_write),
    .start_u       (start_u),
    .start_t       (start_t),
    .current_valid (current_valid),
    .current_ray   (current_ray),
    .current_tmax  (current_tmax),
    .current_count (current_count),
    .current_slot  (current_slot),
    .current_bank  (current_bank)
  );

  // FMA results
  // Each FMA's result register has copies, and each copy has readers of its
  // own: word 0 feeds the bypass into the read ports and the compare unit,
  // words 1 and 2 the operand file's write data of contexts 0 and 1, and
  // words 3 to 5 the seed unit. Synthesis drops the bits of a copy that
  // nothing reads.
  localparam int WRITE_COPY = 1;
  localparam int SEED_COPY = 3;
  localparam int RESULT_COPIES = 6;

  logic [1:0][RESULT_COPIES-1:0][31:0] fma_result_copy;
  logic [1:0][31:0]                    fma_result;

  assign fma_result[0] = fma_result_copy[0][0];
  assign fma_result[1] = fma_result_copy[1][0];

  // Operand file
  logic [1:0][2:0][31:0] operand;
  logic [1:0][31:0]      seed;

  hiu_operand_file u_operand_file (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .beat_data     (disp_data_q),
    .beat_write    (beat_write),
    .start_write   (start_write),
    .start_u       (start_u),
    .start_t       (start_t),
    .row_op           (row_op),
    .row_op_context   (row_op_context),
    .row_read_valid   (row_read_valid),
    .row_read_context (row_read_context),
    .fma0_result   (fma_result[0]),
    .fma1_result   (fma_result[1]),
    .fma0_write_data (fma_result_copy[0][WRITE_COPY +: 2]),
    .fma1_write_data (fma_result_copy[1][WRITE_COPY +: 2]),
    .seed0         (seed[0]),
    .seed1         (seed[1]),
    .operand       (operand)
  );

  // FMA pipelines
  for (genvar fma = 0; fma < 2; fma++) begin : g_fma
    hiu_fma #(
      .RESULT_COPIES (RESULT_COPIES)
    ) u_fma (
      .clk            (core_clk),
      .operand_a      (operand[fma][0]),
      .operand_b      (operand[fma][1]),
      .operand_c      (operand[fma][2]),
      .negate_product (negate_product[fma]),
      .negate_addend  (negate_addend[fma]),
      .result         (fma_result_copy[fma])
    );
  end

  // Seed unit
  hiu_seed_unit u_seed_unit (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .row_seed_valid   (row_seed_valid),
    .row_seed_rsqrt   (row_seed_rsqrt),
    .row_seed_from    (row_seed_from),
    .row_seed_context (row_seed_context),
    .fma0_result  (fma_result_copy[0][SEED_COPY +: 3]),
    .fma1_result  (fma_result_copy[1][SEED_COPY +: 3]),
    .seed         (seed)
  );

  // Compare unit
  logic [1:0]       du_small;
  logic [1:0]       u_ok;
  logic [1:0]       t_ok;
  logic [1:0]       h_ok;
  logic [1:0][31:0] new_u;
  logic [1:0][31:0] new_t;

  hiu_compare_unit u_compare_unit (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .row_compare         (row_compare),
    .row_compare_from    (row_compare_from),
    .row_compare_context (row_compare_context),
    .fma0_result     (fma_result[0]),
    .fma1_result     (fma_result[1]),
    .tolerance       (cfg_tolerance_q),
    .tmax            (current_tmax),
    .du_small        (du_small),
    .u_ok            (u_ok),
    .t_ok            (t_ok),
    .h_ok            (h_ok),
    .new_u           (new_u),
    .new_t           (new_t)
  );

  // Return
  hiu_return_unit u_return_unit (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .ahead_step    (ahead_step),
    .current_valid (current_valid),
    .current_ray   (current_ray),
    .current_count (current_count),
    .current_slot  (current_slot),
    .current_bank  (current_bank),
    .du_small      (du_small),
    .u_ok          (u_ok),
    .t_ok          (t_ok),
    .h_ok          (h_ok),
    .new_u         (new_u),
    .new_t         (new_t),
    .ret_valid     (ret_valid),
    .ret_data      (ret_data)
  );

  assign scan_out = 4'd0;

endmodule
