// Binary32 fused multiply-add with one rounding to nearest even and with
// subnormal inputs and results flushed to zero. After the operand cycle,
// stage 1 forms the product as a carry-save pair beside the exponent
// difference, stage 2 aligns the addend, compresses it into the pair and
// anticipates the leading zeros of their sum, stage 3 adds and makes the
// coarse normalization shift, and stage 4 makes the fine shift, rounds and
// loads the result register. A result is in the register five cycles after
// its operands were presented. The result register can have copies, which
// are further words of the result port (word 0 is the register itself).

module hiu_fma #(
  parameter int RESULT_COPIES = 1
) (
  input  logic                           clk,
  input  logic [31:0]                    operand_a,
  input  logic [31:0]                    operand_b,
  input  logic [31:0]                    operand_c,
  input  logic                           negate_product,
  input  logic                           negate_addend,
  output logic [RESULT_COPIES-1:0][31:0] result
);

  // Copies of the wide controls
  // A shift select reaches about three pins a bit, so slices of 7 bits or
  // fewer keep each copy near 21 loads, below the 24 of the fanout limit.
  localparam int ALIGN_COPIES = 12;
  localparam int FILL_COPIES = 16;
  localparam int FINE_COPIES = 7;
  localparam int COARSE_COPIES = 11;

  // Operand cycle
  // The fraction of a has a second copy and that of b two more, which share
  // the Booth rows' loads with the first. Bit 0 of b is the first digit's
  // select itself and reaches two pins in every column of its row, so b is
  // split three ways.
  logic [31:0]      operand_a_q;
  logic [22:0]      operand_a_fraction_q;
  logic [31:0]      operand_b_q;
  logic [1:0][22:0] operand_b_fraction_q;
  logic [31:0]      operand_c_q;
  logic             operand_negate_product_q;
  logic             operand_negate_addend_q;

  always_ff @(posedge clk) begin
    operand_a_q <= operand_a;
    operand_a_fraction_q <= operand_a[22:0];
    operand_b_q <= operand_b;
    operand_b_fraction_q <= {2{operand_b[22:0]}};
    operand_c_q <= operand_c;
    operand_negate_product_q <= negate_product;
    operand_negate_addend_q <= negate_addend;
  end

  // Stage 1: operand classes
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [7:0]  exponent_c;
  logic        zero_a;
  logic        zero_b;
  logic        zero_c;
  logic        infinity_a;
  logic        infinity_b;
  logic        infinity_c;
  logic        nan_a;
  logic        nan_b;
  logic        nan_c;
  logic [23:0] significand_a;
  logic [23:0] significand_a_copy;
  logic [23:0] significand_b;
  logic [47:0] significand_b_copy;
  logic [23:0] significand_c;

  assign exponent_a = operand_a_q[30:23];
  assign exponent_b = operand_b_q[30:23];
  assign exponent_c = operand_c_q[30:23];

  assign zero_a = exponent_a == 8'h00;
  assign zero_b = exponent_b == 8'h00;
  assign zero_c = exponent_c == 8'h00;
  assign infinity_a = (exponent_a == 8'hFF) & (operand_a_q[22:0] == 23'd0);
  assign infinity_b = (exponent_b == 8'hFF) & (operand_b_q[22:0] == 23'd0);
  assign infinity_c = (exponent_c == 8'hFF) & (operand_c_q[22:0] == 23'd0);
  assign nan_a = (exponent_a == 8'hFF) & (operand_a_q[22:0] != 23'd0);
  assign nan_b = (exponent_b == 8'hFF) & (operand_b_q[22:0] != 23'd0);
  assign nan_c = (exponent_c == 8'hFF) & (operand_c_q[22:0] != 23'd0);

  // Subnormal inputs count as zero
  assign significand_a = {~zero_a, operand_a_q[22:0] & {23{~zero_a}}};
  assign significand_a_copy = {~zero_a, operand_a_fraction_q & {23{~zero_a}}};
  assign significand_b = {~zero_b, operand_b_q[22:0] & {23{~zero_b}}};
  assign significand_b_copy[23:0] = {~zero_b, operand_b_fraction_q[0] & {23{~zero_b}}};
  assign significand_b_copy[47:24] = {~zero_b, operand_b_fraction_q[1] & {23{~zero_b}}};
  assign significand_c = {~zero_c, operand_c_q[22:0] & {23{~zero_c}}};

  // Stage 1: signs and special results
  logic product_sign;
  logic addend_sign;
  logic effective_subtract;
  logic product_infinity;
  logic special_nan;
  logic special_infinity;
  logic special_sign;

  assign product_sign = operand_a_q[31] ^ operand_b_q[31] ^ operand_negate_product_q;
  assign addend_sign = operand_c_q[31] ^ operand_negate_addend_q;
  assign effective_subtract = product_sign ^ addend_sign;

  assign product_infinity = infinity_a | infinity_b;
  assign special_nan = nan_a | nan_b | nan_c
                     | (infinity_a & zero_b) | (infinity_b & zero_a)
                     | (product_infinity & infinity_c & effective_subtract);
  assign special_infinity = product_infinity | infinity_c;
  assign special_sign = product_infinity ? product_sign : addend_sign;

  // Stage 1: product and exponent difference
  logic [48:0] product_sum;
  logic [49:0] product_carry;
  logic [6:0]  shift_amount;
  logic [9:0]  exponent;
  logic        addend_sticky;

  hiu_fma_multiplier u_multiplier (
    .multiplicand  ({significand_a_copy, significand_a}),
    .multiplier    ({significand_b_copy, significand_b}),
    .product_sum   (product_sum),
    .product_carry (product_carry)
  );

  hiu_fma_exponent u_exponent (
    .exponent_a         (exponent_a),
    .exponent_b         (exponent_b),
    .exponent_c         (exponent_c),
    .product_zero       (zero_a | zero_b),
    .addend_zero        (zero_c),
    .addend_significand (significand_c),
    .shift_amount       (shift_amount),
    .exponent           (exponent),
    .sticky             (addend_sticky)
  );

  // Stage 1 registers
  logic [48:0]                  stage1_product_sum;
  logic [49:7]                  stage1_product_carry_high;
  logic                         stage1_product_carry_5;
  logic [23:0]                  stage1_addend;
  logic [ALIGN_COPIES-1:0][6:0] stage1_shift_amount;
  logic [FILL_COPIES-1:0]       stage1_fill;
  logic                         stage1_addend_sticky;
  logic                         stage1_add_one;
  logic                         stage1_effective_subtract;
  logic                         stage1_product_sign;
  logic [9:0]                   stage1_exponent;
  logic                         stage1_special_nan;
  logic                         stage1_special_infinity;
  logic                         stage1_special_sign;

  // Bits 4:0 and 6 of the product carry are 0 for every operand, so they get
  // no register and come back as constants in stage 2.
  // For a subtraction the addend is inverted here and ones are shifted in
  // behind it, and stage 3 adds the missing 1 by taking its second sum. An
  // addend with bits below the window leaves the sum one short with the
  // sticky bit set, which rounds the same as the exact difference, so it
  // takes no 1.
  always_ff @(posedge clk) begin
    stage1_product_sum <= product_sum;
    stage1_product_carry_high <= product_carry[49:7];
    stage1_product_carry_5 <= product_carry[5];
    stage1_addend <= significand_c ^ {24{effective_subtract}};
    stage1_addend_sticky <= addend_sticky;
    stage1_add_one <= effective_subtract & ~addend_sticky;
    stage1_effective_subtract <= effective_subtract;
    stage1_product_sign <= product_sign;
    stage1_exponent <= exponent;
    stage1_special_nan <= special_nan;
    stage1_special_infinity <= special_infinity;
    stage1_special_sign <= special_sign;
  end

  always_ff @(posedge clk) begin
    stage1_shift_amount <= {ALIGN_COPIES{shift_amount}};
    stage1_fill <= {FILL_COPIES{effective_subtract}};
  end

  // Carry bits without a register
  carry_constant: assert property (@(posedge clk) (product_carry[4:0] == 5'd0) && !product_carry[6]);

  // Stage 2: alignment and 3:2 compression
  logic [75:0] aligned;
  logic [75:0] window_sum;
  logic [75:0] window_carry;
  logic [75:0] compressed_sum;
  logic [75:0] compressed_carry;

  hiu_fma_align #(.COPIES(ALIGN_COPIES), .FILL_COPIES(FILL_COPIES)) u_align (
    .addend       (stage1_addend),
    .fill         (stage1_fill),
    .shift_amount (stage1_shift_amount),
    .aligned      (aligned)
  );

  // The pair adds up to the product plus 2^49. Ones in bits 75:49 take the
  // 2^49 away again, modulo 2^76.
  assign window_sum = {{27{1'b1}}, stage1_product_sum};
  assign window_carry = {26'd0, stage1_product_carry_high, 1'b0, stage1_product_carry_5, 5'd0};

  hiu_fma_csa #(.WIDTH(76)) u_compress (
    .first  (window_sum),
    .second (window_carry),
    .third  (aligned),
    .sum    (compressed_sum),
    .carry  (compressed_carry)
  );

  logic [6:0] shift_count;

  hiu_fma_lza u_lza (
    .augend (compressed_sum[74:0]),
    .addend (compressed_carry[74:0]),
    .count  (shift_count)
  );

  // Stage 2 registers
  logic [COARSE_COPIES-1:0][2:0] stage2_coarse_shift;
  logic [3:0]  stage2_fine_shift;
  logic [75:0] stage2_sum;
  logic [75:1] stage2_carry;
  logic        stage2_addend_sticky;
  logic        stage2_add_one;
  logic        stage2_effective_subtract;
  logic        stage2_product_sign;
  logic [9:0]  stage2_exponent;
  logic        stage2_special_nan;
  logic        stage2_special_infinity;
  logic        stage2_special_sign;

  always_ff @(posedge clk) begin
    stage2_sum <= compressed_sum;
    stage2_fine_shift <= shift_count[3:0];
    stage2_carry <= compressed_carry[75:1];
    stage2_addend_sticky <= stage1_addend_sticky;
    stage2_add_one <= stage1_add_one;
    stage2_effective_subtract <= stage1_effective_subtract;
    stage2_product_sign <= stage1_product_sign;
    stage2_exponent <= stage1_exponent;
    stage2_special_nan <= stage1_special_nan;
    stage2_special_infinity <= stage1_special_infinity;
    stage2_special_sign <= stage1_special_sign;
  end

  for (genvar copy = 0; copy < COARSE_COPIES; copy++) begin : g_coarse_copy
    always_ff @(posedge clk) begin
      stage2_coarse_shift[copy] <= shift_count[6:4];
    end
  end

  // Stage 3: add and coarse shift
  logic        negative;
  logic [40:0] coarse_significand;
  logic        coarse_sticky;

  hiu_fma_add #(.COPIES(COARSE_COPIES)) u_add (
    .sum_vector         (stage2_sum),
    .carry_vector       ({stage2_carry, 1'b0}),
    .effective_subtract (stage2_effective_subtract),
    .add_one            (stage2_add_one),
    .coarse             (stage2_coarse_shift),
    .negative           (negative),
    .significand        (coarse_significand),
    .sticky             (coarse_sticky)
  );

  // Stage 3 registers
  logic [40:0]                  stage3_significand;
  logic                         stage3_sticky;
  logic [FINE_COPIES-1:0][3:0]  stage3_fine_shift;
  logic [9:0]                   stage3_exponent;
  logic                         stage3_sign;
  logic                         stage3_zero_sign;
  logic                         stage3_special_nan;
  logic                         stage3_special_infinity;
  logic                         stage3_special_sign;

  // An exact zero is +0 but for the sum of two zeros of the same sign
  always_ff @(posedge clk) begin
    stage3_significand <= coarse_significand;
    stage3_sticky <= coarse_sticky | stage2_addend_sticky;
    stage3_exponent <= stage2_exponent - {3'd0, stage2_coarse_shift[0], stage2_fine_shift};
    stage3_sign <= stage2_product_sign ^ negative;
    stage3_zero_sign <= stage2_product_sign & ~stage2_effective_subtract;
    stage3_special_nan <= stage2_special_nan;
    stage3_special_infinity <= stage2_special_infinity;
    stage3_special_sign <= stage2_special_sign;
  end

  for (genvar copy = 0; copy < FINE_COPIES; copy++) begin : g_fine_copy
    always_ff @(posedge clk) begin
      stage3_fine_shift[copy] <= stage2_fine_shift;
    end
  end

  // Stage 4: fine shift, rounding and specials
  logic [31:0] rounded_result;

  hiu_fma_normalize_round #(.COPIES(FINE_COPIES)) u_normalize_round (
    .significand      (stage3_significand),
    .sticky           (stage3_sticky),
    .fine_shift       (stage3_fine_shift),
    .exponent         (stage3_exponent),
    .sign             (stage3_sign),
    .zero_sign        (stage3_zero_sign),
    .special_nan      (stage3_special_nan),
    .special_infinity (stage3_special_infinity),
    .special_sign     (stage3_special_sign),
    .result           (rounded_result)
  );

  // Stage 4 register and its copies
  logic [RESULT_COPIES-1:0][31:0] stage4_result;

  always_ff @(posedge clk) begin
    stage4_result <= {RESULT_COPIES{rounded_result}};
  end

  assign result = stage4_result;

endmodule
