// Compare unit
//
// A compare row tests the named FMA result register in its own cycle and
// keeps the outcome for the row's context: du against the tolerance, the new
// u against [0, 1], the new t against [0, tmax] and h against zero. The new u
// and t are kept for the return beat. Magnitudes compare as unsigned bit
// patterns. Each test is built only on the FMA that the program names for it,
// so no choice between the results sits on these late paths, and tmax of the
// row's context is chosen a cycle early.
module hiu_compare_unit
  import hiu_lane_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              core_rst_n,
  input  logic                              scan_en,
  input  logic [2:0]                        row_compare,
  input  logic                              row_compare_from,
  input  logic [COMPARE_CONTEXT_COPIES-1:0] row_compare_context,
  input  logic [31:0]                       fma0_result,
  input  logic [31:0]                       fma1_result,
  input  logic [30:0]                       tolerance,
  input  logic [1:0][31:0]                  tmax,
  output logic [1:0]                        du_small,
  output logic [1:0]                        u_ok,
  output logic [1:0]                        t_ok,
  output logic [1:0]                        h_ok,
  output logic [1:0][31:0]                  new_u,
  output logic [1:0][31:0]                  new_t
);

  // FMA of each test, from the program
  localparam logic [7:0][1:0] NAMED = hiu_program_pkg::compare_sources();
  localparam int DU_FMA = NAMED[COMPARE_DU][1] ? 1 : 0;
  localparam int U_FMA = NAMED[COMPARE_U][1] ? 1 : 0;
  localparam int T_FMA = NAMED[COMPARE_T][1] ? 1 : 0;
  localparam int H_FMA = NAMED[COMPARE_H][1] ? 1 : 0;

  for (genvar code = 0; code < 8; code++) begin : g_one_source
    if (NAMED[code] == 2'b11) begin : g_both
      $error("the program tests compare code %0d on both FMAs; the compare unit builds one source per test", code);
    end
  end

  // Context copies: the last one decodes the write enables, the others
  // choose tmax in slices of at most 8 bits
  localparam int ENABLE_COPY = COMPARE_CONTEXT_COPIES - 1;
  localparam int LIMIT_SLICE = (31 + ENABLE_COPY - 1) / ENABLE_COPY;

  // Write enables per test and context
  logic [1:0]  du_write_q;
  logic [1:0]  u_write_q;
  logic [1:0]  t_write_q;
  logic [1:0]  h_write_q;
  logic [30:0] limit_t_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      du_write_q <= '0;
      u_write_q <= '0;
      t_write_q <= '0;
      h_write_q <= '0;
    end else begin
      for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
        du_write_q[context_index] <= (row_compare == COMPARE_DU) && (row_compare_context[ENABLE_COPY] == 1'(context_index));
        u_write_q[context_index] <= (row_compare == COMPARE_U) && (row_compare_context[ENABLE_COPY] == 1'(context_index));
        t_write_q[context_index] <= (row_compare == COMPARE_T) && (row_compare_context[ENABLE_COPY] == 1'(context_index));
        h_write_q[context_index] <= (row_compare == COMPARE_H) && (row_compare_context[ENABLE_COPY] == 1'(context_index));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int bit_index = 0; bit_index < 31; bit_index++) begin
      if (row_compare_context[bit_index / LIMIT_SLICE]) begin
        limit_t_q[bit_index] <= tmax[1][bit_index];
      end else begin
        limit_t_q[bit_index] <= tmax[0][bit_index];
      end
    end
  end

  // Tests (du within, u inside, t inside, h not negative)
  function automatic logic is_nan(input logic [30:0] magnitude);
    return magnitude > MAGNITUDE_INFINITY;
  endfunction

  function automatic logic nonnegative(input logic [31:0] word);
    return (word[30:0] == 31'd0) || !word[31];
  endfunction

  logic [1:0][31:0] value;
  logic [3:0]       tests;

  assign value[0] = fma0_result;
  assign value[1] = fma1_result;

  always_comb begin
    tests[3] = !is_nan(value[DU_FMA][30:0]) && (value[DU_FMA][30:0] <= tolerance);
    tests[2] = nonnegative(value[U_FMA]) && (value[U_FMA][30:0] <= MAGNITUDE_ONE);
    tests[1] = !is_nan(value[T_FMA][30:0]) && nonnegative(value[T_FMA]) && (value[T_FMA][30:0] <= limit_t_q);
    tests[0] = !is_nan(value[H_FMA][30:0]) && nonnegative(value[H_FMA]);
  end

  // Flags per context
  logic [1:0] small_q;
  logic [1:0] u_ok_q;
  logic [1:0] t_ok_q;
  logic [1:0] h_ok_q;

  always_ff @(posedge core_clk) begin
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      if (du_write_q[context_index]) begin
        small_q[context_index] <= tests[3];
      end
      if (u_write_q[context_index]) begin
        u_ok_q[context_index] <= tests[2];
      end
      if (t_write_q[context_index]) begin
        t_ok_q[context_index] <= tests[1];
      end
      if (h_write_q[context_index]) begin
        h_ok_q[context_index] <= tests[0];
      end
    end
  end

  assign du_small = small_q;
  assign u_ok = u_ok_q;
  assign t_ok = t_ok_q;
  assign h_ok = h_ok_q;

  // New u and t
  for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : g_context
    logic        u_clk;
    logic        t_clk;
    logic [31:0] new_u_q;
    logic [31:0] new_t_q;

    hiu_clock_gate u_u_gate (
      .clk         (core_clk),
      .enable      (u_write_q[context_index] || !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (u_clk)
    );

    hiu_clock_gate u_t_gate (
      .clk         (core_clk),
      .enable      (t_write_q[context_index] || !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (t_clk)
    );

    always_ff @(posedge u_clk) begin
      new_u_q <= value[U_FMA];
    end

    always_ff @(posedge t_clk) begin
      new_t_q <= value[T_FMA];
    end

    assign new_u[context_index] = new_u_q;
    assign new_t[context_index] = new_t_q;
  end

  // The row names a test only on the FMA that it was built for
  compare_built: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) (row_compare != COMPARE_NONE) |-> NAMED[row_compare][row_compare_from]);

endmodule
