// Lane program, one row per step, and the scans of it that size the lane's ports
package hiu_program_pkg;

  import hiu_lane_pkg::*;

  // Coefficient words and u
  localparam logic [5:0] P0X = 6'd0;
  localparam logic [5:0] P0Y = 6'd1;
  localparam logic [5:0] P0Z = 6'd2;
  localparam logic [5:0] P1X = 6'd3;
  localparam logic [5:0] P1Y = 6'd4;
  localparam logic [5:0] P1Z = 6'd5;
  localparam logic [5:0] P2X = 6'd6;
  localparam logic [5:0] P2Y = 6'd7;
  localparam logic [5:0] P2Z = 6'd8;
  localparam logic [5:0] P3X = 6'd9;
  localparam logic [5:0] P3Y = 6'd10;
  localparam logic [5:0] P3Z = 6'd11;
  localparam logic [5:0] R0 = 6'd12;
  localparam logic [5:0] R1 = 6'd13;
  localparam logic [5:0] U = 6'd14;

  // Bypass, seed and constants
  localparam logic [5:0] FMA0 = SOURCE_FMA0;
  localparam logic [5:0] FMA1 = SOURCE_FMA1;
  localparam logic [5:0] SEED = SOURCE_SEED;
  localparam logic [5:0] ZERO = SOURCE_ZERO;
  localparam logic [5:0] ONE = SOURCE_ONE;
  localparam logic [5:0] TWO = SOURCE_TWO;
  localparam logic [5:0] THREE = SOURCE_THREE;
  localparam logic [5:0] HALF = SOURCE_HALF;

  // Seed kinds
  localparam logic RECIP = 1'b0;
  localparam logic RSQRT = 1'b1;

  function automatic fma_op_t issue(
    input logic       negate_product,
    input logic       negate_addend,
    input logic [5:0] src_a,
    input logic [5:0] src_b,
    input logic [5:0] src_c,
    input logic [4:0] dst
  );
    fma_op_t op;
    op.valid = 1'b1;
    op.negate_product = negate_product;
    op.negate_addend = negate_addend;
    op.src_a = src_a;
    op.src_b = src_b;
    op.src_c = src_c;
    op.dst = dst;
    return op;
  endfunction

  function automatic program_row_t fma0_row(
    input logic       negate_product,
    input logic       negate_addend,
    input logic [5:0] src_a,
    input logic [5:0] src_b,
    input logic [5:0] src_c,
    input logic [4:0] dst
  );
    program_row_t result;
    result = '0;
    result.fma0 = issue(negate_product, negate_addend, src_a, src_b, src_c, dst);
    return result;
  endfunction

  function automatic program_row_t fma1_row(
    input logic       negate_product,
    input logic       negate_addend,
    input logic [5:0] src_a,
    input logic [5:0] src_b,
    input logic [5:0] src_c,
    input logic [4:0] dst
  );
    program_row_t result;
    result = '0;
    result.fma1 = issue(negate_product, negate_addend, src_a, src_b, src_c, dst);
    return result;
  endfunction

  function automatic program_row_t seed_row(input logic rsqrt, input logic from);
    program_row_t result;
    result = '0;
    result.seed_valid = 1'b1;
    result.seed_rsqrt = rsqrt;
    result.seed_from = from;
    return result;
  endfunction

  function automatic program_row_t compare_row(input logic [2:0] compare, input logic from);
    program_row_t result;
    result = '0;
    result.compare = compare;
    result.compare_from = from;
    return result;
  endfunction

  // Rows that issue nothing fall to the default.
  function automatic program_row_t program_row(input logic [6:0] step);
    program_row_t row;

    case (step)
      7'd1:   row = fma1_row(1, 0, U, ONE, ONE, 16);                            // v = 1 - u
      7'd2:   row = fma0_row(1, 0, U, THREE, THREE, 17);                        // a3 = 3 - 3u
      7'd3:   row = fma1_row(0, 0, U, U, ZERO, 18);                             // uu = u^2
      7'd4:   row = fma0_row(1, 0, U, THREE, ONE, 19);                          // b1 = 1 - 3u
      7'd5:   row = fma1_row(1, 0, U, THREE, TWO, 20);                          // c2 = 2 - 3u
      7'd6:   row = fma0_row(0, 0, FMA1, FMA1, ZERO, 21);                       // vv = v^2
      7'd7:   row = fma1_row(1, 0, FMA0, 16, ZERO, 22);                         // d0 = -a3 v = -3v^2
      7'd8:   row = fma0_row(0, 0, FMA1, U, ZERO, 23);                          // w3 = u^3
      7'd9:   row = fma1_row(0, 0, U, THREE, ZERO, 24);                         // u3 = 3u
      7'd10:  row = fma0_row(0, 0, 17, 19, ZERO, 25);                           // d1 = a3 b1 = 3v^2 - 6uv
      7'd11:  row = fma1_row(0, 0, FMA0, 16, ZERO, 26);                         // w0 = v^3
      7'd12:  row = fma0_row(0, 0, FMA1, P0X, ZERO, 27);                        // Dx = d0 P0x
      7'd13:  row = fma1_row(0, 0, FMA0, P3X, ZERO, 28);                        // Cx = w3 P3x
      7'd14:  row = fma0_row(0, 0, FMA1, 20, ZERO, 29);                         // d2 = u3 c2 = 6uv - 3u^2
      7'd15:  row = fma1_row(0, 0, 22, P0Y, ZERO, 30);                          // Dy = d0 P0y
      7'd16:  row = fma0_row(0, 0, 24, U, ZERO, 31);                            // d3 = 3u^2
      7'd17:  row = fma1_row(0, 0, 25, P1X, FMA0, 18);                          // Dx += d1 P1x
      7'd18:  row = fma0_row(1, 0, 22, U, ZERO, 17);                            // w1 = -d0 u = 3uv^2
      7'd19:  row = fma1_row(0, 0, 26, P0X, 28, 19);                            // Cx += w0 P0x
      7'd20:  row = fma0_row(0, 0, 23, P3Y, ZERO, 21);                          // Cy = w3 P3y
      7'd21:  row = fma1_row(0, 0, 25, P1Y, 30, 20);                            // Dy += d1 P1y
      7'd22:  row = fma0_row(0, 0, 29, P2X, FMA1, 24);                          // Dx += d2 P2x
      7'd23:  row = fma1_row(0, 0, 31, 16, ZERO, 27);                           // w2 = d3 v = 3u^2 v
      7'd24:  row = fma0_row(0, 0, 17, P1X, FMA1, 22);                          // Cx += w1 P1x
      7'd25:  row = fma1_row(0, 0, 26, P0Y, FMA0, 28);                          // Cy += w0 P0y
      7'd26:  row = fma0_row(0, 0, 29, P2Y, FMA1, 25);                          // Dy += d2 P2y
      7'd27:  row = fma1_row(0, 0, 31, P3X, FMA0, 30);                          // Dx += d3 P3x
      7'd28:  row = fma0_row(1, 0, R0, ONE, R1, 18);                            // dr = r1 - r0
      7'd29:  row = fma1_row(0, 0, 27, P2X, FMA0, 16);                          // Cx += w2 P2x
      7'd30:  row = fma0_row(0, 0, 17, P1Y, FMA1, 19);                          // Cy += w1 P1y
      7'd31:  row = fma1_row(0, 0, 31, P3Y, FMA0, 21);                          // Dy += d3 P3y
      7'd32:  row = fma0_row(0, 0, FMA1, FMA1, ZERO, 20);                       // g = Dx^2
      7'd33:  row = fma1_row(0, 0, U, FMA0, R0, 29);                            // r = r0 + u dr
      7'd34:  row = fma0_row(0, 0, FMA1, FMA1, ZERO, 24);                       // q = Cx^2
      7'd35:  row = fma1_row(0, 0, 27, P2Y, FMA0, 22);                          // Cy += w2 P2y
      7'd36:  row = fma0_row(0, 0, 16, 30, ZERO, 28);                           // f = Cx Dx
      7'd37:  row = fma1_row(0, 0, 21, 21, FMA0, 25);                           // g += Dy^2
      7'd38:  row = fma0_row(0, 0, 23, P3Z, ZERO, 31);                          // Cz = w3 P3z
      7'd40:  row = fma0_row(0, 0, FMA1, FMA1, 24, 18);                         // q += Cy^2
      7'd41:  row = fma1_row(0, 0, 22, 21, FMA0, 19);                           // f += Cy Dy
      7'd42:  row = seed_row(RECIP, 1);                                         // y0 = seed of 1/g
      7'd43:  row = fma1_row(1, 0, 25, SEED, ONE, 16);                          // e0 = 1 - g y0
      7'd44:  row = fma0_row(0, 0, 26, P0Z, 31, 30);                            // Cz += w0 P0z
      7'd48:  row = fma1_row(0, 0, SEED, FMA1, SEED, 20);                       // y1 = y0 + y0 e0
      7'd49:  row = fma0_row(0, 1, 29, 29, 18, 23);                             // h = r^2 - q
      7'd50:  row = fma1_row(0, 0, 17, P1Z, 30, 24);                            // Cz += w1 P1z
      7'd53:  row = fma0_row(1, 0, 19, FMA1, ZERO, 21);                         // q0 = -f y1
      7'd54:  row = seed_row(RSQRT, 0) | compare_row(COMPARE_H, 0);             // z0 = seed of 1/sqrt(h), h >= 0
      7'd55:  row = fma0_row(0, 0, 23, SEED, ZERO, 22);                         // s0 = h z0
      7'd56:  row = fma1_row(0, 0, SEED, HALF, ZERO, 28);                       // k0 = z0 / 2
      7'd57:  row = fma0_row(0, 0, 27, P2Z, 24, 26);                            // Cz += w2 P2z
      7'd58:  row = fma1_row(1, 1, 25, FMA0, 19, 31);                           // e1 = -g q0 - f
      7'd61:  row = fma0_row(1, 0, 22, FMA1, HALF, 16);                         // e2 = 1/2 - s0 k0
      7'd63:  row = fma0_row(0, 0, FMA1, 20, 21, 18);                           // du = q0 + e1 y1
      7'd66:  row = fma1_row(0, 0, 22, FMA0, 22, 29);                           // s1 = s0 + s0 e2
      7'd67:  row = fma0_row(0, 0, 28, 16, 28, 17);                             // k1 = k0 + k0 e2
      7'd68:  row = fma1_row(0, 0, FMA0, ONE, U, 30) | compare_row(COMPARE_DU, 0);// un = u + du, |du| small
      7'd71:  row = fma0_row(1, 0, FMA1, FMA1, 23, 24);                         // e3 = h - s1^2
      7'd73:  row = compare_row(COMPARE_U, 1);                                  // new u = un
      7'd76:  row = fma1_row(0, 0, FMA0, 17, 29, 27);                           // s = s1 + e3 k1
      7'd81:  row = fma0_row(1, 0, FMA1, ONE, 26, 19);                          // tn = Cz - s
      7'd86:  row = compare_row(COMPARE_T, 0);                                  // new t = tn
      default: row = '0;
    endcase

    return row;
  endfunction

  // The lane builds select lines only for what some row names, so these
  // scan the whole table at elaboration.
  function automatic program_row_t [STEPS-1:0] program_table();
    program_row_t [STEPS-1:0] rows;
    for (int step = 0; step < STEPS; step++) begin
      rows[step] = program_row(7'(step));
    end
    return rows;
  endfunction

  // Source codes named by one operand (0 a, 1 b, 2 c) of one FMA
  function automatic logic [63:0] named_sources(input int fma, input int operand);
    program_row_t [STEPS-1:0] rows;
    fma_op_t [1:0]            ops;
    logic [2:0][5:0]          sources;
    logic [63:0]              named;
    rows = program_table();
    named = '0;
    for (int step = 0; step < STEPS; step++) begin
      ops = {rows[step].fma1, rows[step].fma0};
      sources = {ops[fma].src_c, ops[fma].src_b, ops[fma].src_a};
      if (ops[fma].valid) begin
        named[sources[operand]] = 1'b1;
      end
    end
    return named;
  endfunction

  // Scratch words written by one FMA, bit 0 for word 16
  function automatic logic [SCRATCH_WORDS-1:0] written_words(input int fma);
    program_row_t [STEPS-1:0] rows;
    fma_op_t [1:0]            ops;
    logic [SCRATCH_WORDS-1:0] written;
    rows = program_table();
    written = '0;
    for (int step = 0; step < STEPS; step++) begin
      ops = {rows[step].fma1, rows[step].fma0};
      if (ops[fma].valid) begin
        written[ops[fma].dst[3:0]] = 1'b1;
      end
    end
    return written;
  endfunction

  // FMAs whose results each seed kind takes, [kind][fma] (kind 0 reciprocal, 1 rsqrt)
  function automatic logic [1:0][1:0] seed_sources();
    program_row_t [STEPS-1:0] rows;
    logic [1:0][1:0]          named;
    rows = program_table();
    named = '0;
    for (int step = 0; step < STEPS; step++) begin
      if (rows[step].seed_valid) begin
        named[rows[step].seed_rsqrt][rows[step].seed_from] = 1'b1;
      end
    end
    return named;
  endfunction

  // FMAs whose results each compare code tests, [code][fma]
  function automatic logic [7:0][1:0] compare_sources();
    program_row_t [STEPS-1:0] rows;
    logic [7:0][1:0]          named;
    rows = program_table();
    named = '0;
    for (int step = 0; step < STEPS; step++) begin
      if (rows[step].compare != COMPARE_NONE) begin
        named[rows[step].compare][rows[step].compare_from] = 1'b1;
      end
    end
    return named;
  endfunction

endpackage
