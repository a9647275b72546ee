// Stage 3: carry-propagate add and the coarse normalization shift by the
// count that stage 2 anticipated. Both the sum and the sum plus one are
// formed, and the sign of the sum picks the magnitude from them: the sum plus
// one for a subtraction, whose addend was only inverted, the complement of
// the sum where the addend was the larger, and the sum itself otherwise. The
// coarse shift moves the window left by the count's multiples of 16 and keeps
// bits 74:34, which hold every bit that rounding can read, and the bits below
// go into the sticky bit.

module hiu_fma_add #(
  parameter int COPIES = 10
) (
  input  logic [75:0]            sum_vector,
  input  logic [75:0]            carry_vector,
  input  logic                   effective_subtract,
  input  logic                   add_one,
  input  logic [COPIES-1:0][2:0] coarse,
  output logic                   negative,
  output logic [40:0]            significand,
  output logic                   sticky
);

  localparam int WIDTH = 75;
  localparam int SLICE = (WIDTH + COPIES - 1) / COPIES;

  logic [75:0] total;
  logic [74:0] total_plus_one;
  logic [74:0] magnitude;
  logic [74:0] shifted;

  // Sums
  assign total = sum_vector + carry_vector;
  assign total_plus_one = sum_vector[74:0] + carry_vector[74:0] + 75'd1;

  // Magnitude
  assign negative = effective_subtract & total[75];

  always_comb begin
    if (negative) begin
      magnitude = ~total[74:0];
    end else if (add_one) begin
      magnitude = total_plus_one;
    end else begin
      magnitude = total[74:0];
    end
  end

  // Coarse shift by 0, 16, 32, 48 or 64 places, each slice with its own copy
  logic [WIDTH-1:0] level [4];

  assign level[0] = magnitude;

  for (genvar step = 0; step < 3; step++) begin : g_step
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= (16 << step)) begin : g_inside
        assign level[step+1][i] = coarse[i/SLICE][step] ? level[step][i-(16<<step)] : level[step][i];
      end else begin : g_edge
        assign level[step+1][i] = ~coarse[i/SLICE][step] & level[step][i];
      end
    end
  end

  assign shifted = level[3];
  assign significand = shifted[74:34];

  always_comb begin
    case (coarse[0])
      3'd0:    sticky = |magnitude[33:0];
      3'd1:    sticky = |magnitude[17:0];
      3'd2:    sticky = |magnitude[1:0];
      default: sticky = 1'b0;
    endcase
  end

endmodule
