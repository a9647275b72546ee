// 24x24 significand product as a carry-save pair.
// The multiplier is recoded into thirteen radix-4 Booth digits, and their
// partial products are reduced by five levels of 3:2 compressors at 50 bits.
// With the sign-extension constant the rows add up to the product modulo
// 2^50, and bit 49 of the tree's sum output is then always 1. We drop that
// bit, so product_sum + product_carry is exactly the product plus 2^49.
// Bits 4:0 and 6 of product_carry are always 0, because no compressor that
// feeds them has two inputs there that can be 1 at once.

module hiu_fma_multiplier (
  input  logic [1:0][23:0] multiplicand,
  input  logic [2:0][23:0] multiplier,
  output logic [48:0]      product_sum,
  output logic [49:0]      product_carry
);

  localparam int WIDTH = 50;
  localparam int SIGNED_ROWS = 12;
  localparam int COLUMNS_PER_COPY = 8;

  // Rows 1 to 11 put ~sign at bit 2i+25 and owe -2^(2i+25). Row 0 carries
  // its sign up to bit 27 and owes -2^28. This constant is what they owe.
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = -50'hAAAA_B000_0000;

  logic [2:0][24:0]            multiplier_extended;
  logic [1:0][25:0]            multiplicand_extended;
  logic [2:0][SIGNED_ROWS-1:0] negative;
  logic [2:0][SIGNED_ROWS-1:0] single;
  logic [2:0][SIGNED_ROWS-1:0] double;
  logic [24:0]                 partial [SIGNED_ROWS];
  logic [WIDTH-1:0]            row [SIGNED_ROWS+1];

  // Operand copies
  // Columns 0 to 7 of each row take the digit of multiplier copy 0, columns 8
  // to 15 that of copy 1 and the rest that of copy 2. Rows 0 to 5 and 12 read
  // multiplicand copy 0 and rows 6 to 11 copy 1.
  for (genvar copy = 0; copy < 3; copy++) begin : g_multiplier_copy
    assign multiplier_extended[copy] = {multiplier[copy], 1'b0};
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_multiplicand_copy
    assign multiplicand_extended[copy] = {1'b0, multiplicand[copy], 1'b0};
  end

  // Booth digits and partial products
  for (genvar i = 0; i < SIGNED_ROWS; i++) begin : g_booth
    localparam int ROW_COPY = i / 6;

    for (genvar copy = 0; copy < 3; copy++) begin : g_digit
      logic [2:0] digit;

      assign digit = multiplier_extended[copy][2*i+2:2*i];
      assign negative[copy][i] = digit[2];
      assign single[copy][i] = digit[1] ^ digit[0];
      assign double[copy][i] = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
    end

    for (genvar j = 0; j < 25; j++) begin : g_bit
      localparam int COPY = (j < 2 * COLUMNS_PER_COPY) ? j / COLUMNS_PER_COPY : 2;

      assign partial[i][j] = ((single[COPY][i] & multiplicand_extended[ROW_COPY][j+1])
                             | (double[COPY][i] & multiplicand_extended[ROW_COPY][j]))
                             ^ negative[COPY][i];
    end
  end

  // Rows, each with the +1 of the row below for a negative digit
  assign row[0] = SIGN_CONSTANT | WIDTH'({~negative[2][0], negative[2][0], negative[2][0], partial[0]});

  for (genvar i = 1; i < SIGNED_ROWS; i++) begin : g_row
    assign row[i] = (WIDTH'({~negative[2][i], partial[i]}) << (2 * i)) | (WIDTH'(negative[0][i-1]) << (2 * i - 2));
  end

  // The top digit is 0 or +1, because the multiplier is unsigned
  logic [23:0] top_partial;

  assign top_partial[23:16] = multiplicand[0][23:16] & {8{multiplier[2][23]}};
  assign top_partial[15:8] = multiplicand[0][15:8] & {8{multiplier[1][23]}};
  assign top_partial[7:0] = multiplicand[0][7:0] & {8{multiplier[0][23]}};
  assign row[SIGNED_ROWS] = (WIDTH'(top_partial) << 24) | (WIDTH'(negative[0][SIGNED_ROWS-1]) << 22);

  // Level 1: 13 rows to 9
  logic [WIDTH-1:0] level1_sum [4];
  logic [WIDTH-1:0] level1_carry [4];

  for (genvar i = 0; i < 4; i++) begin : g_level1
    hiu_fma_csa #(.WIDTH(WIDTH)) u_csa (
      .first  (row[3*i]),
      .second (row[3*i+1]),
      .third  (row[3*i+2]),
      .sum    (level1_sum[i]),
      .carry  (level1_carry[i])
    );
  end

  // Level 2: 9 rows to 6
  logic [WIDTH-1:0] level2_sum [3];
  logic [WIDTH-1:0] level2_carry [3];

  hiu_fma_csa #(.WIDTH(WIDTH)) u_level2_0 (
    .first  (level1_sum[0]),
    .second (level1_carry[0]),
    .third  (level1_sum[1]),
    .sum    (level2_sum[0]),
    .carry  (level2_carry[0])
  );

  hiu_fma_csa #(.WIDTH(WIDTH)) u_level2_1 (
    .first  (level1_carry[1]),
    .second (level1_sum[2]),
    .third  (level1_carry[2]),
    .sum    (level2_sum[1]),
    .carry  (level2_carry[1])
  );

  hiu_fma_csa #(.WIDTH(WIDTH)) u_level2_2 (
    .first  (level1_sum[3]),
    .second (level1_carry[3]),
    .third  (row[SIGNED_ROWS]),
    .sum    (level2_sum[2]),
    .carry  (level2_carry[2])
  );

  // Level 3: 6 rows to 4
  logic [WIDTH-1:0] level3_sum [2];
  logic [WIDTH-1:0] level3_carry [2];

  hiu_fma_csa #(.WIDTH(WIDTH)) u_level3_0 (
    .first  (level2_sum[0]),
    .second (level2_carry[0]),
    .third  (level2_sum[1]),
    .sum    (level3_sum[0]),
    .carry  (level3_carry[0])
  );

  hiu_fma_csa #(.WIDTH(WIDTH)) u_level3_1 (
    .first  (level2_carry[1]),
    .second (level2_sum[2]),
    .third  (level2_carry[2]),
    .sum    (level3_sum[1]),
    .carry  (level3_carry[1])
  );

  // Level 4: 4 rows to 3
  logic [WIDTH-1:0] level4_sum;
  logic [WIDTH-1:0] level4_carry;

  hiu_fma_csa #(.WIDTH(WIDTH)) u_level4 (
    .first  (level3_sum[0]),
    .second (level3_carry[0]),
    .third  (level3_sum[1]),
    .sum    (level4_sum),
    .carry  (level4_carry)
  );

  // Level 5: 3 rows to the pair
  logic [WIDTH-1:0] tree_sum;
  logic [WIDTH-1:0] tree_carry;

  hiu_fma_csa #(.WIDTH(WIDTH)) u_level5 (
    .first  (level4_sum),
    .second (level4_carry),
    .third  (level3_carry[1]),
    .sum    (tree_sum),
    .carry  (tree_carry)
  );

  assign product_sum = tree_sum[48:0];
  assign product_carry = tree_carry;

endmodule
