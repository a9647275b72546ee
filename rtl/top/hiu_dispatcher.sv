// Dispatcher of one bank
//
// A lane context whose disp_open bit is set and that has had no dispatch in
// this window is granted round-robin, when the slot table has a READY
// candidate and the state SRAM is not taken by a return write. The grant reads
// the four coefficient words and the state word of the slot in one SRAM
// cycle; the words are captured in the output register and sent to the lane
// as five consecutive beats through the lane's own pin register. A grant holds
// the output register for five cycles, so grants are at least five apart.
module hiu_dispatcher
  import hiu_top_pkg::*;
#(
  parameter int LANES_PER_BANK = 6
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  // Lane windows
  input  logic [LANES_PER_BANK-1:0][1:0]        disp_open,
  input  logic [LANES_PER_BANK-1:0]             lane_rst_n,

  // Slot table and SRAMs
  input  logic                                  ready_found,
  input  logic [7:0]                            ready_index,
  input  logic                                  state_free,
  input  logic [3:0][127:0]                     coef_read_data,
  input  logic [STATE_BITS-1:0]                 state_read_data,
  output logic                                  dispatch,
  output logic [7:0]                            dispatch_slot,

  // Dispatch links
  output logic [LANES_PER_BANK-1:0]             disp_valid,
  output logic [LANES_PER_BANK-1:0][127:0]      disp_data,

  // Window state, for the bank's checks
  output logic [2*LANES_PER_BANK-1:0]           context_open,
  output logic [2*LANES_PER_BANK-1:0]           context_done
);

  localparam int CONTEXTS = 2 * LANES_PER_BANK;
  localparam int BEATS = 5;
  localparam int SELECT_COPIES = (128 + COPY_LOADS - 1) / COPY_LOADS;
  localparam int BUSY_CYCLES = 4;

  // Pin registers of disp_open, and one dispatch a window. A lane takes its
  // reset a cycle after the top, so its windows count only while its reset
  // input is high.
  logic [CONTEXTS-1:0] open_q;
  logic [CONTEXTS-1:0] done_q;
  logic [CONTEXTS-1:0] grant;
  logic [CONTEXTS-1:0] lane_running;

  always_comb begin
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      lane_running[context_index] = lane_rst_n[context_index / 2];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      open_q <= '0;
      done_q <= '0;
    end else begin
      open_q <= disp_open & lane_running;
      done_q <= open_q & (done_q | grant);
    end
  end

  // Round-robin over the eligible contexts, starting after the last grant
  logic [CONTEXTS-1:0] eligible;
  logic [CONTEXTS-1:0] after_q;
  logic [CONTEXTS-1:0] upper;
  logic [CONTEXTS-1:0] pick;
  logic                busy;
  logic [2:0]          busy_count_q;

  assign eligible = open_q & ~done_q;
  assign upper = eligible & after_q;
  assign busy = busy_count_q != 3'd0;
  assign dispatch = ready_found && state_free && !busy && (eligible != '0);
  assign dispatch_slot = ready_index;

  always_comb begin
    pick = '0;
    for (int position = CONTEXTS - 1; position >= 0; position--) begin
      if (eligible[position]) begin
        pick = '0;
        pick[position] = 1'b1;
      end
    end
    for (int position = CONTEXTS - 1; position >= 0; position--) begin
      if (upper[position]) begin
        pick = '0;
        pick[position] = 1'b1;
      end
    end
  end

  assign grant = dispatch ? pick : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      after_q <= '0;
      busy_count_q <= '0;
    end else if (dispatch) begin
      for (int position = 0; position < CONTEXTS; position++) begin
        after_q[position] <= |(pick & ~({CONTEXTS{1'b1}} << position));
      end
      busy_count_q <= 3'(BUSY_CYCLES);
    end else if (busy) begin
      busy_count_q <= busy_count_q - 3'd1;
    end
  end

  // Target lane of the grant
  logic [LANES_PER_BANK-1:0] grant_lane;

  always_comb begin
    for (int lane = 0; lane < LANES_PER_BANK; lane++) begin
      grant_lane[lane] = grant[2 * lane] || grant[2 * lane + 1];
    end
  end

  // SRAM access and capture cycles
  logic                      access_q;
  logic                      capture_q;
  logic [LANES_PER_BANK-1:0] access_lane_q;
  logic [LANES_PER_BANK-1:0] capture_lane_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_q <= 1'b0;
      capture_q <= 1'b0;
    end else begin
      access_q <= dispatch;
      capture_q <= access_q;
    end
  end

  always_ff @(posedge clk) begin
    access_lane_q <= grant_lane;
    capture_lane_q <= access_lane_q;
  end

  // Output register
  logic                  output_clk;
  logic [3:0][127:0]     coef_q;
  logic [STATE_BITS-1:0] state_q;

  hiu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (capture_q || reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    coef_q <= coef_read_data;
    state_q <= state_read_data;
  end

  // Beat sequence: a one-hot beat select, copied per 24 bit slices, and the
  // target lane for the five beats
  logic [BEATS-1:0][SELECT_COPIES-1:0] beat_select_q;
  logic [LANES_PER_BANK-1:0]           lane_beat_q;
  logic                                last_beat;

  assign last_beat = beat_select_q[BEATS-1][0];

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_select_q <= '0;
    end else begin
      beat_select_q <= {beat_select_q[BEATS-2:0], {SELECT_COPIES{capture_q}}};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_beat_q <= '0;
    end else if (capture_q) begin
      lane_beat_q <= capture_lane_q;
    end else if (last_beat) begin
      lane_beat_q <= '0;
    end
  end

  // Beat multiplexer
  logic [BEATS-1:0][127:0] words;
  logic [127:0]            beat_data;

  assign words[0] = coef_q[0];
  assign words[1] = coef_q[1];
  assign words[2] = coef_q[2];
  assign words[3] = coef_q[3];
  assign words[4] = {{(128 - STATE_BITS){1'b0}}, state_q};

  always_comb begin
    beat_data = '0;
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        beat_data[bit_index] = beat_data[bit_index] | (beat_select_q[beat][bit_index / COPY_LOADS] & words[beat][bit_index]);
      end
    end
  end

  // Per-lane pin registers
  logic [LANES_PER_BANK-1:0]        disp_valid_q;
  logic [LANES_PER_BANK-1:0][127:0] disp_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      disp_valid_q <= '0;
    end else begin
      disp_valid_q <= lane_beat_q;
    end
  end

  for (genvar lane = 0; lane < LANES_PER_BANK; lane++) begin : g_lane
    logic lane_clk;

    hiu_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_beat_q[lane] || reset),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    logic [127:0] data_q;

    always_ff @(posedge lane_clk) begin
      data_q <= beat_data;
    end

    assign disp_data_q[lane] = data_q;
  end

  assign disp_valid = disp_valid_q;
  assign disp_data = disp_data_q;
  assign context_open = open_q;
  assign context_done = done_q;

  // Grants only inside a window, at most one a window (a window is seven
  // cycles), and five apart
  grant_open: assert property (@(posedge clk) disable iff (reset !== 1'b0) (grant & ~open_q) == '0);
  one_dispatch_per_window: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (grant & ($past(grant, 1) | $past(grant, 2) | $past(grant, 3) | $past(grant, 4) | $past(grant, 5) | $past(grant, 6))) == '0);
  grant_spacing: assert property (@(posedge clk) disable iff (reset !== 1'b0) dispatch |-> !$past(dispatch, 1) && !$past(dispatch, 2) && !$past(dispatch, 3) && !$past(dispatch, 4));

endmodule
