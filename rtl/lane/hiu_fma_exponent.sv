// Exponent difference, alignment shift and exponent of the sum window.
// The sum window is 76 bits wide with the product's 48 bits at the bottom,
// and at shift 0 the addend's 24 bits sit at bits 73:50, two places above the
// product. An addend far above the product stays at shift 0, and the product
// is left where it is. The product then only decides the sticky bit, and its
// exact place below the addend does not change the rounded result.

module hiu_fma_exponent (
  input  logic [7:0]  exponent_a,
  input  logic [7:0]  exponent_b,
  input  logic [7:0]  exponent_c,
  input  logic        product_zero,
  input  logic        addend_zero,
  input  logic [23:0] addend_significand,
  output logic [6:0]  shift_amount,
  output logic [9:0]  exponent,
  output logic        sticky
);

  logic [9:0]  difference;
  logic        addend_reference;
  logic        shift_saturated;
  logic [23:0] below_window;

  // Places the addend must move down from its start, ea + eb - ec - 100
  assign difference = {2'b00, exponent_a} + {2'b00, exponent_b} - {2'b00, exponent_c} - 10'd100;

  // Reference of the window: the addend's place or the product's
  assign addend_reference = product_zero | (~addend_zero & difference[9]);
  assign shift_saturated = addend_zero | (~difference[9] & (difference[8:7] != 2'b00));

  always_comb begin
    if (addend_reference) begin
      shift_amount = 7'd0;
    end else if (shift_saturated) begin
      shift_amount = 7'd127;
    end else begin
      shift_amount = difference[6:0];
    end
  end

  // Biased exponent that a leading one at window bit 74 would have
  always_comb begin
    if (addend_reference) begin
      exponent = {2'b00, exponent_c} + 10'd1;
    end else begin
      exponent = {2'b00, exponent_a} + {2'b00, exponent_b} - 10'd99;
    end
  end

  // Addend bits that the shift moves below the window
  for (genvar j = 0; j < 24; j++) begin : g_below
    assign below_window[j] = shift_amount >= 7'(51 + j);
  end

  assign sticky = |(addend_significand & below_window);

endmodule
