// FMA write port
//
// Carries the valid, context and destination of an operation from the row
// register to the cycle in which the FMA result register holds the result,
// five cycles after the operand cycle. The last stage is decoded to one-hot
// word enables, one copy per word slice (SLICE_BITS), so that each copy drives
// at most 11 data selects.
// Enables are built only for the scratch words that the program writes from
// this FMA.
module hiu_write_port
  import hiu_lane_pkg::*;
#(
  parameter int FMA = 0
)
(
  input  logic                              core_clk,
  input  logic                              core_rst_n,
  input  logic                              row_valid,
  input  logic                              row_context,
  input  logic [4:0]                        row_dst,
  output logic [CONTEXTS*SCRATCH_WORDS-1:0][SLICES-1:0] write_enable
);

  localparam int ENABLES = CONTEXTS * SCRATCH_WORDS;
  localparam int LAST = FMA_LATENCY - 1;
  localparam logic [SCRATCH_WORDS-1:0] WRITTEN = hiu_program_pkg::written_words(FMA);

  // Operand cycle (stage 0) to stage 4
  logic [LAST:0]      valid_q;
  logic [LAST:0]      context_q;
  logic [LAST:0][3:0] word_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q[0] <= row_valid && row_dst[4];
      for (int stage = 1; stage <= LAST; stage++) begin
        valid_q[stage] <= valid_q[stage-1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    context_q[0] <= row_context;
    word_q[0] <= row_dst[3:0];
    for (int stage = 1; stage <= LAST; stage++) begin
      context_q[stage] <= context_q[stage-1];
      word_q[stage] <= word_q[stage-1];
    end
  end

  // Write cycle, one-hot enables, tied low for words this FMA never writes
  for (genvar enable_index = 0; enable_index < ENABLES; enable_index++) begin : g_enable
    if (WRITTEN[enable_index % SCRATCH_WORDS]) begin : g_built
      logic [SLICES-1:0] write_q;

      always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
          write_q <= '0;
        end else begin
          write_q <= {SLICES{valid_q[LAST] && ({context_q[LAST], word_q[LAST]} == 5'(enable_index))}};
        end
      end

      assign write_enable[enable_index] = write_q;
    end else begin : g_absent
      assign write_enable[enable_index] = '0;
    end
  end

  // The program writes only scratch words, and only those built
  scratch_only: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) row_valid |-> row_dst[4]);
  word_built: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) row_valid |-> WRITTEN[row_dst[3:0]]);

endmodule
