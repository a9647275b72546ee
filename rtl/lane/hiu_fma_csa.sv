// Vector 3:2 carry-save adder

module hiu_fma_csa #(
  parameter int WIDTH = 50
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  input  logic [WIDTH-1:0] third,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] majority;

  assign sum = first ^ second ^ third;
  assign majority = (first & second) | (first & third) | (second & third);

  // The carry out of the top bit is dropped, so the pair adds up modulo 2^WIDTH
  assign carry = {majority[WIDTH-2:0], 1'b0};

endmodule
