// 32-bit event counter that adds 0 to 2 a cycle
//
// The counter is split into two 16-bit halves so that no carry runs through
// all 32 bits in one cycle. Two registered flags say whether the low half is
// 0xFFFF or 0xFFFE, so the high half knows at once whether this cycle's
// increment wraps the low half, and the value is exact in every cycle.
module hiu_counter (
  input  logic        clk,
  input  logic        reset,
  input  logic [1:0]  increment,
  output logic [31:0] count
);

  logic [15:0] low_q;
  logic [15:0] high_q;
  logic        low_ones_q;
  logic        low_ones_but_one_q;
  logic [15:0] low_sum;
  logic        wrap;

  assign low_sum = low_q + 16'(increment);
  assign wrap = (low_ones_q && increment != 2'd0) || (low_ones_but_one_q && increment == 2'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      low_q <= '0;
      high_q <= '0;
      low_ones_q <= 1'b0;
      low_ones_but_one_q <= 1'b0;
    end else begin
      low_q <= low_sum;
      high_q <= high_q + 16'(wrap);
      low_ones_q <= low_sum == 16'hFFFF;
      low_ones_but_one_q <= low_sum == 16'hFFFE;
    end
  end

  assign count = {high_q, low_q};

  // The flags follow the low half
  flags_follow: assert property (@(posedge clk) disable iff (reset !== 1'b0) low_ones_q == (low_q == 16'hFFFF) && low_ones_but_one_q == (low_q == 16'hFFFE));

endmodule
