// Operand read port
//
// One port of the operand file: an AND-OR choice among the 64 words of both
// contexts, the two FMA result registers and the two seed registers, with the
// constant codes ORed in. Only the lines and constant bits that some program
// row names on this port (FMA, operand) are built, because synthesis keeps
// every register and would otherwise keep the unused selects and their AND
// terms. The select lines are decoded from the row register and registered as
// one copy per word slice (SLICE_BITS), so every copy drives at most 11 AND
// terms.
module hiu_read_port
  import hiu_lane_pkg::*;
#(
  parameter int FMA = 0,
  parameter int OPERAND = 0
)
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  // Operand source in the row register
  input  logic                        row_valid,
  input  logic                        row_context,
  input  logic [5:0]                  row_source,

  input  logic [FILE_WORDS-1:0][31:0] file_words,
  input  logic [31:0]                 fma0_result,
  input  logic [31:0]                 fma1_result,
  input  logic [31:0]                 seed0,
  input  logic [31:0]                 seed1,
  output logic [31:0]                 operand
);

  // What the program names on this port
  localparam logic [63:0]              NAMED = hiu_program_pkg::named_sources(FMA, OPERAND);
  localparam logic [LINES-1:0]         BUILT_LINES = source_lines(NAMED);
  localparam logic [CONSTANT_BITS-1:0] BUILT_CONSTANT = source_constant_bits(NAMED);

  // Select copies, one per word slice, tied low where no row names the line
  logic [LINES-1:0][SLICES-1:0] select;
  logic [CONSTANT_BITS-1:0]     constant;

  for (genvar line = 0; line < LINES; line++) begin : g_line
    if (BUILT_LINES[line]) begin : g_built
      logic [SLICES-1:0] select_q;

      always_ff @(posedge core_clk) begin
        select_q <= {SLICES{row_valid && selects_line(row_source, row_context, line)}};
      end

      assign select[line] = select_q;
    end else begin : g_absent
      assign select[line] = '0;
    end
  end

  for (genvar bit_index = 0; bit_index < CONSTANT_BITS; bit_index++) begin : g_constant
    if (BUILT_CONSTANT[bit_index]) begin : g_built
      logic constant_q;

      always_ff @(posedge core_clk) begin
        constant_q <= row_valid && constant_bit(row_source, 4'(bit_index));
      end

      assign constant[bit_index] = constant_q;
    end else begin : g_absent
      assign constant[bit_index] = 1'b0;
    end
  end

  // AND-OR choice
  logic [LINES-1:0][31:0] sources;

  always_comb begin
    sources[FILE_WORDS-1:0] = file_words;
    sources[LINE_FMA0] = fma0_result;
    sources[LINE_FMA1] = fma1_result;
    sources[LINE_SEED0] = seed0;
    sources[LINE_SEED1] = seed1;
  end

  always_comb begin
    operand = '0;
    operand[CONSTANT_LOW +: CONSTANT_BITS] = constant;
    for (int line = 0; line < LINES; line++) begin
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        operand[bit_index] = operand[bit_index] | (sources[line][bit_index] & select[line][bit_index / SLICE_BITS]);
      end
    end
  end

  // The row names only what was built
  source_built: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) row_valid |-> NAMED[row_source]);

endmodule
