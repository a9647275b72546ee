// Stage 4: fine normalization shift, rounding to nearest even and the choice
// between the rounded number, zero, infinity and the quiet NaN. The fine
// shift takes the low four bits of the anticipated count and leaves the
// leading one at bit 40, or at 39 where the count was one short. Rounding is
// to 24 bits with an unbounded exponent, and only then is a number below the
// normal range flushed to zero and one above it made infinity.

module hiu_fma_normalize_round #(
  parameter int COPIES = 6
) (
  input  logic [40:0]            significand,
  input  logic                   sticky,
  input  logic [COPIES-1:0][3:0] fine_shift,
  input  logic [9:0]             exponent,
  input  logic                   sign,
  input  logic                   zero_sign,
  input  logic                   special_nan,
  input  logic                   special_infinity,
  input  logic                   special_sign,
  output logic [31:0]            result
);

  localparam int WIDTH = 41;
  localparam int SLICE = (WIDTH + COPIES - 1) / COPIES;
  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  logic [WIDTH-1:0] level [5];
  logic [WIDTH-1:0] shifted;
  logic             leading;
  logic [23:0]      mantissa;
  logic             guard;
  logic             sticky_all;
  logic             round_up;
  logic [23:0]      rounded;
  logic             carry_out;
  logic [9:0]       exponent_final;
  logic             zero;
  logic             underflow;
  logic             overflow;

  // Fine shift, 0 to 15 places left, each slice with its own copy
  assign level[0] = significand;

  for (genvar step = 0; step < 4; step++) begin : g_step
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= (1 << step)) begin : g_inside
        assign level[step+1][i] = fine_shift[i/SLICE][step] ? level[step][i-(1<<step)] : level[step][i];
      end else begin : g_edge
        assign level[step+1][i] = ~fine_shift[i/SLICE][step] & level[step][i];
      end
    end
  end

  assign shifted = level[4];

  // Leading one at 40 or 39
  assign leading = shifted[40];
  assign mantissa = leading ? shifted[40:17] : shifted[39:16];
  assign guard = leading ? shifted[16] : shifted[15];
  assign sticky_all = sticky | (|shifted[14:0]) | (leading & shifted[15]);
  assign zero = ~shifted[40] & ~shifted[39];

  // Round to nearest even
  assign round_up = guard & (sticky_all | mantissa[0]);
  assign {carry_out, rounded} = {1'b0, mantissa} + 25'(round_up);

  // Exponent after normalization and rounding
  assign exponent_final = exponent - {9'd0, ~leading} + {9'd0, carry_out};
  assign underflow = exponent_final[9] | (exponent_final == 10'd0);
  assign overflow = ~exponent_final[9] & (exponent_final[8:0] >= 9'd255);

  // Result
  always_comb begin
    if (special_nan) begin
      result = QUIET_NAN;
    end else if (special_infinity) begin
      result = {special_sign, 8'hFF, 23'd0};
    end else if (zero) begin
      result = {zero_sign, 31'd0};
    end else if (underflow) begin
      result = {sign, 31'd0};
    end else if (overflow) begin
      result = {sign, 8'hFF, 23'd0};
    end else begin
      result = {sign, exponent_final[7:0], rounded[22:0]};
    end
  end

endmodule
