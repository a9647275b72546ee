// Reset synchronizer
//
// The raw reset is sampled like any asynchronous signal, so it is asserted
// and released two clock edges after the pin changes, and the logic acts on
// it two to three cycles after the pin. The kit's scan flops have no
// asynchronous reset, so both stages are plain synchronous flops, named as in
// the data synchronizer so that the same checks find them.
module hiu_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic rst_n_sync
);

  logic sync_first_q;
  logic sync_second_q;

  always_ff @(posedge clk) begin
    sync_first_q <= raw_rst_n;
    sync_second_q <= sync_first_q;
  end

  assign rst_n_sync = sync_second_q;

endmodule
