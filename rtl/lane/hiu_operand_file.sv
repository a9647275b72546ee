// Operand file
//
// Two contexts of 32 words. Words 0 to 13 are loaded from dispatch beats, one
// clock gate for each beat's words, and words 14 and 15 take u and t from the
// pending header at step 0. Words 16 to 31 are written only by the two FMA
// write ports, with one clock gate a word. Six read ports serve the three
// operands of both FMAs, each built only for the sources that the program
// names on it. Each FMA writes the file from a copy of its result register
// per context, so the bypass into the read ports has a copy of its own.
module hiu_operand_file
  import hiu_lane_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,

  // Load port
  input  logic [127:0]         beat_data,
  input  logic [1:0][3:0]      beat_write,
  input  logic [1:0]           start_write,
  input  logic [1:0][31:0]     start_u,
  input  logic [1:0][31:0]     start_t,

  // Row register
  input  fma_op_t [1:0]        row_op,
  input  logic [1:0]           row_op_context,
  input  logic [1:0][2:0]      row_read_valid,
  input  logic [1:0][2:0]      row_read_context,

  // FMA results, their copies per context for the write ports, and seeds
  input  logic [31:0]          fma0_result,
  input  logic [31:0]          fma1_result,
  input  logic [1:0][31:0]     fma0_write_data,
  input  logic [1:0][31:0]     fma1_write_data,
  input  logic [31:0]          seed0,
  input  logic [31:0]          seed1,
  output logic [1:0][2:0][31:0] operand
);

  localparam int ENABLES = CONTEXTS * SCRATCH_WORDS;

  wire [FILE_WORDS-1:0][31:0] words;

  // Coefficient words, one gate a beat
  for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : g_coefficient
    for (genvar beat = 0; beat < 4; beat++) begin : g_beat
      localparam int FIRST = context_index * WORDS + 4 * beat;
      localparam int COUNT = (beat == 3) ? 2 : 4;

      logic                  gated_clk;
      logic [COUNT-1:0][31:0] word_q;

      hiu_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (beat_write[context_index][beat] || !core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        word_q <= beat_data[32 * COUNT - 1:0];
      end

      assign words[FIRST +: COUNT] = word_q;
    end
  end

  // Start values u and t
  for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : g_start
    logic        gated_clk;
    logic [31:0] u_q;
    logic [31:0] t_q;

    hiu_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (start_write[context_index] || !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      u_q <= start_u[context_index];
      t_q <= start_t[context_index];
    end

    assign words[context_index * WORDS + U_WORD] = u_q;
    assign words[context_index * WORDS + T_WORD] = t_q;
  end

  // Write port enables, per word slice
  logic [1:0][ENABLES-1:0][SLICES-1:0] write_enable;

  for (genvar fma = 0; fma < 2; fma++) begin : g_write_port
    hiu_write_port #(
      .FMA (fma)
    ) u_write_port (
      .core_clk    (core_clk),
      .core_rst_n  (core_rst_n),
      .row_valid   (row_op[fma].valid),
      .row_context (row_op_context[fma]),
      .row_dst     (row_op[fma].dst),
      .write_enable (write_enable[fma])
    );
  end

  // Scratch words, one gate a word
  // The gate enable takes the copy of the shortest slice.
  localparam int GATE_SLICE = SLICES - 1;

  for (genvar enable_index = 0; enable_index < ENABLES; enable_index++) begin : g_scratch
    localparam int CONTEXT_INDEX = enable_index / SCRATCH_WORDS;
    localparam int WORD = CONTEXT_INDEX * WORDS + SCRATCH_FIRST + enable_index % SCRATCH_WORDS;

    logic              gated_clk;
    logic [SLICES-1:0] fma0_write;
    logic [SLICES-1:0] fma1_write;
    logic [31:0]       write_data;
    logic [31:0]       word_q;

    assign fma0_write = write_enable[0][enable_index];
    assign fma1_write = write_enable[1][enable_index];

    hiu_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (fma0_write[GATE_SLICE] || fma1_write[GATE_SLICE] || !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_comb begin
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        write_data[bit_index] = (fma0_write_data[CONTEXT_INDEX][bit_index] & fma0_write[bit_index / SLICE_BITS])
                              | (fma1_write_data[CONTEXT_INDEX][bit_index] & fma1_write[bit_index / SLICE_BITS]);
      end
    end

    always_ff @(posedge gated_clk) begin
      word_q <= write_data;
    end

    assign words[WORD] = word_q;
  end

  // Read ports
  for (genvar fma = 0; fma < 2; fma++) begin : g_fma
    for (genvar port = 0; port < 3; port++) begin : g_port
      logic [5:0] row_source;

      always_comb begin
        case (port)
          0: row_source = row_op[fma].src_a;
          1: row_source = row_op[fma].src_b;
          default: row_source = row_op[fma].src_c;
        endcase
      end

      hiu_read_port #(
        .FMA     (fma),
        .OPERAND (port)
      ) u_read_port (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .row_valid    (row_read_valid[fma][port]),
        .row_context  (row_read_context[fma][port]),
        .row_source   (row_source),
        .file_words   (words),
        .fma0_result  (fma0_result),
        .fma1_result  (fma1_result),
        .seed0        (seed0),
        .seed1        (seed1),
        .operand      (operand[fma][port])
      );
    end
  end

  // Both write ports never name one word in the same cycle
  single_writer: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) (write_enable[0] & write_enable[1]) == '0);

endmodule
