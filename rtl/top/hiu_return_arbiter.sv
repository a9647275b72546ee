// Return arbiter of one bank
//
// Each lane's one-cycle return pulse loads that lane's holding register at
// the pin. The arbiter writes one held state word a cycle into the state SRAM,
// round-robin over the lanes; the return write has the SRAM's first priority,
// so it is never refused. A cycle later the slot moves from ACTIVE to READY,
// or to DONE when the status field is not running.
module hiu_return_arbiter
  import hiu_top_pkg::*;
#(
  parameter int LANES_PER_BANK = 6
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  // Return links
  input  logic [LANES_PER_BANK-1:0]             ret_valid,
  input  logic [LANES_PER_BANK-1:0][127:0]      ret_data,
  input  logic [LANES_PER_BANK-1:0]             lane_rst_n,

  // State SRAM write
  output logic                                  write,
  output logic [7:0]                            write_slot,
  output logic [STATE_BITS-1:0]                 write_data,

  // Slot table update, a cycle after the write
  output logic                                  returned,
  output logic [7:0]                            returned_slot,
  output logic                                  returned_done,

  output logic [LANES_PER_BANK-1:0]             hold_valid
);

  // Holding registers. A lane takes its reset a cycle after the top, so a
  // return in that cycle belongs to a ray that the reset dropped and is not
  // taken.
  logic [LANES_PER_BANK-1:0]                   hold_valid_q;
  logic [LANES_PER_BANK-1:0][STATE_BITS-1:0]   hold_data_q;
  logic [LANES_PER_BANK-1:0]                   grant;
  logic [LANES_PER_BANK-1:0]                   arrival;

  assign arrival = ret_valid & lane_rst_n;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid_q <= '0;
    end else begin
      hold_valid_q <= arrival | (hold_valid_q & ~grant);
    end
  end

  for (genvar lane = 0; lane < LANES_PER_BANK; lane++) begin : g_lane
    logic hold_clk;

    hiu_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (arrival[lane] || reset),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    logic [STATE_BITS-1:0] data_q;

    always_ff @(posedge hold_clk) begin
      data_q <= ret_data[lane][STATE_BITS-1:0];
    end

    assign hold_data_q[lane] = data_q;
  end

  // Round-robin, starting after the last grant
  logic [LANES_PER_BANK-1:0] after_q;
  logic [LANES_PER_BANK-1:0] upper;
  logic [LANES_PER_BANK-1:0] pick;

  assign upper = hold_valid_q & after_q;

  always_comb begin
    pick = '0;
    for (int position = LANES_PER_BANK - 1; position >= 0; position--) begin
      if (hold_valid_q[position]) begin
        pick = '0;
        pick[position] = 1'b1;
      end
    end
    for (int position = LANES_PER_BANK - 1; position >= 0; position--) begin
      if (upper[position]) begin
        pick = '0;
        pick[position] = 1'b1;
      end
    end
  end

  assign write = hold_valid_q != '0;
  assign grant = pick;

  always_ff @(posedge clk) begin
    if (reset) begin
      after_q <= '0;
    end else if (write) begin
      for (int position = 0; position < LANES_PER_BANK; position++) begin
        after_q[position] <= |(pick & ~({LANES_PER_BANK{1'b1}} << position));
      end
    end
  end

  // Granted word
  always_comb begin
    write_data = '0;
    for (int lane = 0; lane < LANES_PER_BANK; lane++) begin
      write_data = write_data | ({STATE_BITS{grant[lane]}} & hold_data_q[lane]);
    end
  end

  assign write_slot = write_data[STATE_SLOT_LOW +: 8];

  // Slot table update
  logic       returned_q;
  logic [7:0] returned_slot_q;
  logic       returned_done_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      returned_q <= 1'b0;
    end else begin
      returned_q <= write;
    end
  end

  always_ff @(posedge clk) begin
    returned_slot_q <= write_slot;
    returned_done_q <= write_data[STATE_STATUS_LOW +: 2] != 2'd0;
  end

  assign returned = returned_q;
  assign returned_slot = returned_slot_q;
  assign returned_done = returned_done_q;
  assign hold_valid = hold_valid_q;

  // A return never finds its holding register full, and every holding
  // register is emptied within LANES_PER_BANK cycles
  no_overwrite: assert property (@(posedge clk) disable iff (reset !== 1'b0) (arrival & hold_valid_q & ~grant) == '0);
  hold_bound: assert property (@(posedge clk) disable iff (reset !== 1'b0) (hold_valid_q & $past(hold_valid_q, LANES_PER_BANK)) == '0);

endmodule
