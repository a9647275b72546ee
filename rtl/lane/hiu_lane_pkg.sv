// Lane types and constants
package hiu_lane_pkg;

  typedef struct packed {
    logic       valid;
    logic       negate_product;
    logic       negate_addend;
    logic [5:0] src_a;
    logic [5:0] src_b;
    logic [5:0] src_c;
    logic [4:0] dst;            // operand word 16..31 only
  } fma_op_t;                   // 26 bits

  typedef struct packed {
    fma_op_t    fma1;
    fma_op_t    fma0;
    logic       seed_valid;
    logic       seed_rsqrt;     // 0 reciprocal, 1 reciprocal square root
    logic       seed_from;      // which FMA result register feeds the seed unit
    logic [2:0] compare;        // 0 none, 1 du, 2 u, 3 t, 4 h
    logic       compare_from;   // which FMA result register feeds the compare unit
  } program_row_t;

  // Program schedule
  localparam int STEPS = 96;
  localparam int CONTEXT_OFFSET = 48;
  localparam int FMA_LATENCY = 5;

  // Operand file
  localparam int CONTEXTS = 2;
  localparam int WORDS = 32;
  localparam int FILE_WORDS = CONTEXTS * WORDS;
  localparam int SCRATCH_FIRST = 16;
  localparam int SCRATCH_WORDS = WORDS - SCRATCH_FIRST;
  localparam int U_WORD = 14;
  localparam int T_WORD = 15;

  // Operand source codes
  localparam logic [5:0] SOURCE_FMA0 = 6'd32;
  localparam logic [5:0] SOURCE_FMA1 = 6'd33;
  localparam logic [5:0] SOURCE_SEED = 6'd34;
  localparam logic [5:0] SOURCE_ZERO = 6'd40;
  localparam logic [5:0] SOURCE_ONE = 6'd41;
  localparam logic [5:0] SOURCE_TWO = 6'd42;
  localparam logic [5:0] SOURCE_THREE = 6'd43;
  localparam logic [5:0] SOURCE_SIX = 6'd44;
  localparam logic [5:0] SOURCE_HALF = 6'd45;
  localparam logic [5:0] SOURCE_ONE_HALF = 6'd46;

  // Read port select lines: file words, then the bypasses and seeds
  localparam int LINE_FMA0 = FILE_WORDS;
  localparam int LINE_FMA1 = FILE_WORDS + 1;
  localparam int LINE_SEED0 = FILE_WORDS + 2;
  localparam int LINE_SEED1 = FILE_WORDS + 3;
  localparam int LINES = FILE_WORDS + 4;

  // Word slices of the read and write port select copies. Synthesis maps an
  // AND-OR term onto cells that read the select twice, so a copy that serves
  // 11 bits reaches 22 pins, within the fanout limit of 24.
  localparam int SLICE_BITS = 11;
  localparam int SLICES = 3;

  // Constants differ only in bits 30:22
  localparam int CONSTANT_LOW = 22;
  localparam int CONSTANT_BITS = 9;

  // Dispatch windows, counted in context steps
  localparam int OPEN_FIRST_STEP = 74;
  localparam int OPEN_LAST_STEP = 80;
  localparam int BEAT_FIRST_STEP = 75;
  localparam int BEAT_LAST_STEP = 95;
  localparam int BEATS = 5;

  // Return decision, one step after the program's last compare row (t at
  // row 86). The return pulse is at the pin one step later, at step 88.
  localparam int DECISION_STEP = 87;

  // Copies of the compare row's context: four choose tmax in slices of 8
  // bits, one decodes the write enables
  localparam int COMPARE_CONTEXT_COPIES = 5;

  // Compare codes
  localparam logic [2:0] COMPARE_NONE = 3'd0;
  localparam logic [2:0] COMPARE_DU = 3'd1;
  localparam logic [2:0] COMPARE_U = 3'd2;
  localparam logic [2:0] COMPARE_T = 3'd3;
  localparam logic [2:0] COMPARE_H = 3'd4;

  // Status codes
  localparam logic [1:0] STATUS_RUNNING = 2'd0;
  localparam logic [1:0] STATUS_HIT = 2'd1;
  localparam logic [1:0] STATUS_MISSED = 2'd2;
  localparam logic [1:0] STATUS_CAPPED = 2'd3;
  localparam logic [4:0] COUNT_LIMIT = 5'd16;

  // Binary32 values used by the compare unit
  localparam logic [30:0] MAGNITUDE_ONE = 31'h3F800000;
  localparam logic [30:0] MAGNITUDE_INFINITY = 31'h7F800000;

  // State word and return beat fields
  localparam int STATE_RAY_LOW = 0;
  localparam int STATE_T_LOW = 32;
  localparam int STATE_U_LOW = 64;
  localparam int STATE_COUNT_LOW = 96;
  localparam int STATE_STATUS_LOW = 101;
  localparam int STATE_SLOT_LOW = 103;
  localparam int STATE_BANK = 111;

  // Beat 3 carries tmax beside words 12 and 13
  localparam int BEAT_TMAX_LOW = 96;

  localparam logic [31:0] VALUE_ONE = 32'h3F800000;
  localparam logic [31:0] VALUE_TWO = 32'h40000000;
  localparam logic [31:0] VALUE_THREE = 32'h40400000;
  localparam logic [31:0] VALUE_SIX = 32'h40C00000;
  localparam logic [31:0] VALUE_HALF = 32'h3F000000;
  localparam logic [31:0] VALUE_ONE_HALF = 32'h3FC00000;

  function automatic logic [CONSTANT_BITS-1:0] constant_bits(input logic [5:0] source);
    case (source)
      SOURCE_ONE: return VALUE_ONE[CONSTANT_LOW +: CONSTANT_BITS];
      SOURCE_TWO: return VALUE_TWO[CONSTANT_LOW +: CONSTANT_BITS];
      SOURCE_THREE: return VALUE_THREE[CONSTANT_LOW +: CONSTANT_BITS];
      SOURCE_SIX: return VALUE_SIX[CONSTANT_LOW +: CONSTANT_BITS];
      SOURCE_HALF: return VALUE_HALF[CONSTANT_LOW +: CONSTANT_BITS];
      SOURCE_ONE_HALF: return VALUE_ONE_HALF[CONSTANT_LOW +: CONSTANT_BITS];
      default: return '0;
    endcase
  endfunction

  function automatic logic constant_bit(input logic [5:0] source, input logic [3:0] bit_index);
    logic [CONSTANT_BITS-1:0] bits;
    bits = constant_bits(source);
    return bits[bit_index];
  endfunction

  // Whether a source code, issued by a context, selects a read port line
  function automatic logic selects_line(input logic [5:0] source, input logic context_index, input int line);
    if (line < FILE_WORDS) begin
      return (source == 6'(line % WORDS)) && (context_index == 1'(line / WORDS));
    end
    case (line)
      LINE_FMA0: return source == SOURCE_FMA0;
      LINE_FMA1: return source == SOURCE_FMA1;
      LINE_SEED0: return (source == SOURCE_SEED) && !context_index;
      default: return (source == SOURCE_SEED) && context_index;
    endcase
  endfunction

  // Lines and constant bits that a set of source codes can select
  function automatic logic [LINES-1:0] source_lines(input logic [63:0] sources);
    logic [LINES-1:0] lines;
    lines = '0;
    for (int source = 0; source < 64; source++) begin
      if (sources[source]) begin
        for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
          for (int line = 0; line < LINES; line++) begin
            if (selects_line(6'(source), 1'(context_index), line)) begin
              lines[line] = 1'b1;
            end
          end
        end
      end
    end
    return lines;
  endfunction

  function automatic logic [CONSTANT_BITS-1:0] source_constant_bits(input logic [63:0] sources);
    logic [CONSTANT_BITS-1:0] bits;
    bits = '0;
    for (int source = 0; source < 64; source++) begin
      if (sources[source]) begin
        bits = bits | constant_bits(6'(source));
      end
    end
    return bits;
  endfunction

  function automatic logic step_in_range(input logic [6:0] step, input logic [6:0] first, input logic [6:0] last);
    return (step >= first) && (step <= last);
  endfunction

endpackage
