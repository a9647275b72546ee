// Core side of the configuration ring
//
// The core keeps its own copy of CONTROL.enable and TOLERANCE, taken from the
// ring node's offers by a request and acknowledge handshake, and asks for an
// offer after its reset. It counts iterations and retired records, samples
// both every SAMPLE_CYCLES cycles into a held snapshot together with its
// configuration, and sends the snapshot to the ring node by a second
// handshake. After a ring reset the node asks for the snapshot again; the
// core then sends one at once, with the counts of that cycle.
module hiu_core_config
  import hiu_top_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,

  // Events
  input  logic [1:0]                    returned,
  input  logic                          retired,

  // Configuration for the core
  output logic                          enable,
  output logic                          config_ready,
  output logic [1:0][31:0]              lane_tolerance,

  // Crossing from the ring node
  input  logic                          offer_request,
  input  logic [32:0]                   offer_data,
  output logic                          offer_acknowledge,
  output logic                          config_ask,

  // Crossing to the ring node
  output logic                          snapshot_request,
  output logic [96:0]                   snapshot_data,
  input  logic                          snapshot_acknowledge,
  input  logic                          snapshot_ask,

  // Time since reset and iteration count, for the banks' checks
  output logic [9:0]                    sample_timer,
  output logic [31:0]                   iterations
);

  localparam logic [32:0] CONFIG_RESET = {1'b0, TOLERANCE_RESET};

  // Synchronizers
  logic offer_request_sync;
  logic snapshot_acknowledge_sync;
  logic snapshot_ask_sync;

  hiu_sync #(
    .WIDTH (3)
  ) u_sync (
    .clk      (clk),
    .async_in ({snapshot_ask, snapshot_acknowledge, offer_request}),
    .sync_out ({snapshot_ask_sync, snapshot_acknowledge_sync, offer_request_sync})
  );

  // Configuration offers
  logic        offer_acknowledge_q;
  logic        config_ready_q;
  logic        config_ask_q;
  logic        offer_capture;
  logic [32:0] config_q;

  assign offer_capture = offer_request_sync && !offer_acknowledge_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      offer_acknowledge_q <= 1'b0;
      config_ready_q <= 1'b0;
      config_ask_q <= 1'b0;
    end else begin
      offer_acknowledge_q <= offer_request_sync && (offer_acknowledge_q || offer_capture);
      config_ready_q <= config_ready_q || offer_capture;
      config_ask_q <= !(config_ready_q || offer_capture);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      config_q <= CONFIG_RESET;
    end else if (offer_capture) begin
      config_q <= offer_data;
    end
  end

  // Tolerance copies for the two halves of the lanes
  logic [1:0][31:0] lane_tolerance_q;

  always_ff @(posedge clk) begin
    lane_tolerance_q <= {2{config_q[31:0]}};
  end

  assign enable = config_q[32];
  assign config_ready = config_ready_q;
  assign lane_tolerance = lane_tolerance_q;
  assign offer_acknowledge = offer_acknowledge_q;
  assign config_ask = config_ask_q;

  // Counters: iterations in bits 31:0, retired records in bits 63:32
  logic [63:0] counters;

  hiu_counter u_iterations (
    .clk       (clk),
    .reset     (reset),
    .increment (2'(returned[0]) + 2'(returned[1])),
    .count     (counters[31:0])
  );

  hiu_counter u_retired (
    .clk       (clk),
    .reset     (reset),
    .increment ({1'b0, retired}),
    .count     (counters[63:32])
  );

  assign iterations = counters[31:0];

  // Sample timer, free running from the release of the reset
  logic [9:0] timer_q;
  logic       expiry;

  assign expiry = timer_q == 10'(SAMPLE_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (reset || expiry) begin
      timer_q <= '0;
    end else begin
      timer_q <= timer_q + 10'd1;
    end
  end

  assign sample_timer = timer_q;

  // After a core reset the ring node may still be taking the snapshot held
  // from before it, so the snapshot stays unchanged until the acknowledge has
  // been low for QUIET_CYCLES cycles, longer than the node's synchronizer and
  // acknowledge take.
  logic [4:0] quiet_count_q;
  logic       quiet_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      quiet_count_q <= '0;
      quiet_q <= 1'b0;
    end else if (!quiet_q) begin
      if (snapshot_acknowledge_sync) begin
        quiet_count_q <= '0;
      end else begin
        quiet_count_q <= quiet_count_q + 5'd1;
      end
      quiet_q <= !snapshot_acknowledge_sync && quiet_count_q == 5'(QUIET_CYCLES - 1);
    end
  end

  // Snapshot, loaded at a timer expiry or when the ring node asks. A sample
  // that finds the previous handshake unfinished is skipped.
  logic        snapshot_request_q;
  logic        load;
  logic [96:0] snapshot_q;

  assign load = quiet_q && !snapshot_request_q && !snapshot_acknowledge_sync && !reset && (expiry || snapshot_ask_sync);

  always_ff @(posedge clk) begin
    if (load) begin
      snapshot_q <= {config_q, counters};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot_request_q <= 1'b0;
    end else if (load) begin
      snapshot_request_q <= 1'b1;
    end else if (snapshot_acknowledge_sync) begin
      snapshot_request_q <= 1'b0;
    end
  end

  assign snapshot_request = snapshot_request_q;
  assign snapshot_data = snapshot_q;

  // The held word never changes while its request is up
  snapshot_held: assert property (@(posedge clk) disable iff (reset !== 1'b0) snapshot_request_q && $past(snapshot_request_q) |-> $stable(snapshot_data));

endmodule
