// Core reset and the staggered lane resets
//
// The synchronized reset goes to the top's own logic directly, so it acts
// two to three cycles after the pin changes. The lanes take it one register
// later, and within each bank they leave reset LANE_RESET_STAGGER cycles
// apart, so that the lanes' dispatch windows and returns interleave.
module hiu_reset_control
  import hiu_top_pkg::*;
#(
  parameter int LANES = 12
) (
  input  logic             clk,
  input  logic             raw_rst_n,
  output logic             reset,
  output logic [LANES-1:0] lane_rst_n
);

  localparam int LANES_PER_BANK = LANES / 2;
  localparam int STAGGER_LAST = LANE_RESET_STAGGER * (LANES_PER_BANK - 1);

  // Synchronizer
  logic rst_n_sync;

  hiu_reset_sync u_reset_sync (
    .clk        (clk),
    .raw_rst_n  (raw_rst_n),
    .rst_n_sync (rst_n_sync)
  );

  assign reset = !rst_n_sync;

  // Lane resets, released by a count of the cycles since the release
  logic [5:0]       stagger_count_q;
  logic [LANES-1:0] lane_rst_n_q;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      stagger_count_q <= '0;
    end else if (stagger_count_q != 6'(STAGGER_LAST)) begin
      stagger_count_q <= stagger_count_q + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rst_n_q[lane] <= rst_n_sync && stagger_count_q >= 6'(LANE_RESET_STAGGER * (lane % LANES_PER_BANK));
    end
  end

  assign lane_rst_n = lane_rst_n_q;

endmodule
