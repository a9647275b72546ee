// Seed unit
//
// A seed row takes the named FMA result register, looks up the reciprocal
// or reciprocal-square-root seed and loads the seed register of the row's
// context at the end of the same cycle. Both tables have 128 entries of 8
// fraction bits and are computed at elaboration from their defining formulas.
// Each seed kind is built only for the FMA that the program names for it, and
// the kind is chosen after both lookups, because the results arrive late.
// Every FMA feeds the unit three copies of its result: the first for the
// sign, exponent and special cases, the second for the lower four bits of the
// table and the third for the upper four, so each copy's index bits drive
// half a table.
module hiu_seed_unit
  import hiu_lane_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  input  logic                  row_seed_valid,
  input  logic                  row_seed_rsqrt,
  input  logic                  row_seed_from,
  input  logic                  row_seed_context,
  input  logic [2:0][31:0]      fma0_result,
  input  logic [2:0][31:0]      fma1_result,
  output logic [1:0][31:0]      seed
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC00000;
  localparam logic [7:0]  EXPONENT_ALL_ONES = 8'hFF;

  // Seeds have 8 fraction bits, so bits 14:0 are always 0 and get no register
  localparam int LOW_ZEROS = 15;
  localparam int KEPT = 32 - LOW_ZEROS;

  // entry(i) = floor((2^18 + 257 + 2i) / (514 + 4i)) - 256
  function automatic logic [127:0][7:0] reciprocal_table();
    logic [127:0][7:0] table_value;
    for (int index = 0; index < 128; index++) begin
      table_value[index] = 8'((262144 + 257 + 2 * index) / (514 + 4 * index) - 256);
    end
    return table_value;
  endfunction

  // entry(i) = k - 256, k the largest with (2k - 1)^2 (129 + 2j) <= 2^(26 + odd)
  // (the largest product, 1021^2 * 255, fits in an int)
  function automatic logic [127:0][7:0] rsqrt_table();
    logic [127:0][7:0] table_value;
    int limit;
    int mantissa;
    int best;
    for (int index = 0; index < 128; index++) begin
      limit = 1 << (26 + index / 64);
      mantissa = 129 + 2 * (index % 64);
      best = 256;
      for (int candidate = 257; candidate < 512; candidate++) begin
        if ((2 * candidate - 1) * (2 * candidate - 1) * mantissa <= limit) begin
          best = candidate;
        end
      end
      table_value[index] = 8'(best - 256);
    end
    return table_value;
  endfunction

  localparam logic [127:0][7:0] RECIPROCAL_TABLE = reciprocal_table();
  localparam logic [127:0][7:0] RSQRT_TABLE = rsqrt_table();

  // Seed of one word, bits 31:15, with the indexes of the lower and upper
  // table bits taken from copies of the word
  function automatic logic [KEPT-1:0] reciprocal_seed(input logic [31:0] value, input logic [6:0] lower_index, input logic [6:0] upper_index);
    logic [7:0] exponent;
    logic       is_nan;
    logic [7:0] fraction;
    exponent = value[30:23];
    is_nan = (exponent == EXPONENT_ALL_ONES) && (value[22:0] != 23'd0);
    fraction = {RECIPROCAL_TABLE[upper_index][7:4], RECIPROCAL_TABLE[lower_index][3:0]};
    if (is_nan) begin
      return QUIET_NAN[31:LOW_ZEROS];
    end else if (exponent == 8'd0) begin
      return {value[31], EXPONENT_ALL_ONES, 8'd0};
    end else if (exponent >= 8'd253) begin
      return {value[31], 16'd0};
    end else begin
      return {value[31], 8'd253 - exponent, fraction};
    end
  endfunction

  // Exponent (380 - E) / 2 rounded down, sign ignored
  function automatic logic [KEPT-1:0] rsqrt_seed(input logic [30:0] magnitude, input logic [6:0] lower_index, input logic [6:0] upper_index);
    logic [7:0] exponent;
    logic       is_nan;
    logic [7:0] fraction;
    exponent = magnitude[30:23];
    is_nan = (exponent == EXPONENT_ALL_ONES) && (magnitude[22:0] != 23'd0);
    fraction = {RSQRT_TABLE[upper_index][7:4], RSQRT_TABLE[lower_index][3:0]};
    if (is_nan) begin
      return QUIET_NAN[31:LOW_ZEROS];
    end else if ((exponent == 8'd0) || (exponent == EXPONENT_ALL_ONES)) begin
      return '0;
    end else begin
      return {1'b0, 8'd190 - {1'b0, exponent[7:1]} - {7'd0, exponent[0]}, fraction};
    end
  endfunction

  // Kinds the program names, and the FMA of each
  localparam logic [1:0][1:0] NAMED = hiu_program_pkg::seed_sources();
  localparam int RECIPROCAL_FMA = NAMED[0][1] ? 1 : 0;
  localparam int RSQRT_FMA = NAMED[1][1] ? 1 : 0;

  if ((NAMED[0] == 2'b11) || (NAMED[1] == 2'b11)) begin : g_one_source
    $error("the program takes one seed kind from both FMAs; the seed unit builds one source per kind");
  end

  // Write enable per context, kind choice as two copies
  localparam int CHOICE_COPIES = 2;
  localparam int CHOICE_SLICE = (KEPT + CHOICE_COPIES - 1) / CHOICE_COPIES;

  logic [1:0]               seed_write_q;
  logic [CHOICE_COPIES-1:0] rsqrt_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      seed_write_q <= '0;
    end else begin
      seed_write_q[0] <= row_seed_valid && !row_seed_context;
      seed_write_q[1] <= row_seed_valid && row_seed_context;
    end
  end

  always_ff @(posedge core_clk) begin
    rsqrt_q <= {CHOICE_COPIES{row_seed_rsqrt}};
  end

  // Lookups and choice
  logic [1:0][2:0][31:0] result;
  logic [KEPT-1:0]       reciprocal_candidate;
  logic [KEPT-1:0]       rsqrt_candidate;
  logic [KEPT-1:0]       next_seed;

  assign result[0] = fma0_result;
  assign result[1] = fma1_result;

  always_comb begin
    reciprocal_candidate = reciprocal_seed(result[RECIPROCAL_FMA][0], result[RECIPROCAL_FMA][1][22:16], result[RECIPROCAL_FMA][2][22:16]);
    rsqrt_candidate = rsqrt_seed(result[RSQRT_FMA][0][30:0], result[RSQRT_FMA][1][23:17], result[RSQRT_FMA][2][23:17]);
    for (int bit_index = 0; bit_index < KEPT; bit_index++) begin
      if (rsqrt_q[bit_index / CHOICE_SLICE]) begin
        next_seed[bit_index] = rsqrt_candidate[bit_index];
      end else begin
        next_seed[bit_index] = reciprocal_candidate[bit_index];
      end
    end
  end

  // Seed registers
  for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : g_context
    logic            seed_clk;
    logic [KEPT-1:0] seed_q;

    hiu_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (seed_write_q[context_index] || !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (seed_clk)
    );

    always_ff @(posedge seed_clk) begin
      seed_q <= next_seed;
    end

    assign seed[context_index] = {seed_q, LOW_ZEROS'(0)};
  end

  // The row names a kind only from the FMA that it was built for
  seed_built: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) row_seed_valid |-> NAMED[row_seed_rsqrt][row_seed_from]);

endmodule
