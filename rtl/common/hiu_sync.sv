// Two-flop synchronizer for single-bit signals from another clock domain
//
// The first stage is the only flop in the design that is not a scan flop. Its
// name (sync_first_q) is what scan insertion and the crossing checks look for.
module hiu_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] sync_first_q;
  logic [WIDTH-1:0] sync_second_q;

  always_ff @(posedge clk) begin
    sync_first_q <= async_in;
    sync_second_q <= sync_first_q;
  end

  assign sync_out = sync_second_q;

endmodule
