// Configuration ring node
//
// Packets pass through a pin register and an output register, so every beat
// leaves two ring_clk cycles after it arrived. A read or write with hop 0 is
// answered in place by a response carrying the register's value after the
// write. CONTROL.enable and TOLERANCE are offered to the core after every
// write and whenever the core asks; the counters and, after a ring reset,
// the core's configuration come back in the core's snapshot. The packet
// framing runs through reset, so a packet cut by the reset is dropped whole.
module hiu_ring_node
  import hiu_top_pkg::*;
#(
  parameter int LANES = 12
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // Ring
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // Crossing to the core
  output logic        offer_request,
  output logic [32:0] offer_data,
  input  logic        offer_acknowledge,
  input  logic        config_ask,

  // Crossing from the core
  input  logic        snapshot_request,
  input  logic [96:0] snapshot_data,
  output logic        snapshot_acknowledge,
  output logic        snapshot_ask
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_RESPONSE = 2'd3;
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_TOLERANCE = 8'h02;
  localparam logic [7:0] ADDRESS_ITERATIONS = 8'h03;
  localparam logic [7:0] ADDRESS_RETIRED = 8'h04;
  localparam logic [7:0] ADDRESS_LANES = 8'h05;

  // Reset
  logic rst_n_sync;
  logic reset;

  hiu_reset_sync u_reset_sync (
    .clk        (ring_clk),
    .raw_rst_n  (ring_rst_n),
    .rst_n_sync (rst_n_sync)
  );

  assign reset = !rst_n_sync;

  // Synchronizers
  logic snapshot_request_sync;
  logic config_ask_sync;
  logic offer_acknowledge_sync;

  hiu_sync #(
    .WIDTH (3)
  ) u_sync (
    .clk      (ring_clk),
    .async_in ({offer_acknowledge, config_ask, snapshot_request}),
    .sync_out ({offer_acknowledge_sync, config_ask_sync, snapshot_request_sync})
  );

  // Pin register and framing. These keep running in reset; presented_reset_q
  // marks a beat that was at the pin while the node was in reset.
  logic        in_valid_q;
  logic [31:0] in_data_q;
  logic        data_expected_q;
  logic        presented_reset_q;

  always_ff @(posedge ring_clk) begin
    in_valid_q <= ring_in_valid;
    in_data_q <= ring_in_data;
    data_expected_q <= in_valid_q && !data_expected_q;
    presented_reset_q <= reset;
  end

  // Header decode
  logic [1:0] header_op;
  logic [5:0] header_hop;
  logic [7:0] header_address;
  logic       header_live;
  logic       header_routed;
  logic       header_for_node;

  assign header_op = in_data_q[31:30];
  assign header_hop = in_data_q[29:24];
  assign header_address = in_data_q[23:16];
  assign header_live = in_valid_q && !data_expected_q && !presented_reset_q && !reset;
  assign header_routed = header_op == OP_WRITE || header_op == OP_READ;
  assign header_for_node = header_routed && header_hop == 6'd0;

  // Packet in progress
  logic       packet_live_q;
  logic       packet_for_node_q;
  logic       packet_write_q;
  logic [7:0] packet_address_q;
  logic       data_live;

  assign data_live = in_valid_q && data_expected_q && packet_live_q && !reset;

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      packet_live_q <= 1'b0;
    end else begin
      packet_live_q <= header_live;
    end
  end

  always_ff @(posedge ring_clk) begin
    packet_for_node_q <= header_for_node;
    packet_write_q <= header_op == OP_WRITE;
    packet_address_q <= header_address;
  end

  // Registers: TOLERANCE in bits 31:0, ITERATIONS in 63:32, RETIRED in 95:64
  logic        control_q;
  logic [95:0] registers_q;
  logic        register_write;
  logic        control_write;
  logic        tolerance_write;

  assign register_write = data_live && packet_for_node_q && packet_write_q;
  assign control_write = register_write && packet_address_q == ADDRESS_CONTROL;
  assign tolerance_write = register_write && packet_address_q == ADDRESS_TOLERANCE;

  // Snapshot capture. A snapshot is fresh once the request has been seen low
  // after the node's reset, because it was then loaded after that reset.
  logic snapshot_acknowledge_q;
  logic request_low_seen_q;
  logic restore_pending_q;
  logic reload_control_q;
  logic reload_tolerance_q;
  logic capture;
  logic fresh_capture;

  assign capture = snapshot_request_sync && !snapshot_acknowledge_q && !reset;
  assign fresh_capture = capture && request_low_seen_q;

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      snapshot_acknowledge_q <= 1'b0;
      request_low_seen_q <= 1'b0;
      restore_pending_q <= 1'b1;
      reload_control_q <= 1'b1;
      reload_tolerance_q <= 1'b1;
    end else begin
      snapshot_acknowledge_q <= snapshot_request_sync && (snapshot_acknowledge_q || capture);
      request_low_seen_q <= request_low_seen_q || !snapshot_request_sync;
      restore_pending_q <= restore_pending_q && !fresh_capture;
      reload_control_q <= reload_control_q && !fresh_capture && !control_write;
      reload_tolerance_q <= reload_tolerance_q && !fresh_capture && !tolerance_write;
    end
  end

  assign snapshot_acknowledge = snapshot_acknowledge_q;
  assign snapshot_ask = restore_pending_q;

  // Register updates: a write wins over a reload in the same cycle
  always_ff @(posedge ring_clk) begin
    if (reset) begin
      control_q <= 1'b0;
    end else if (control_write) begin
      control_q <= in_data_q[0];
    end else if (fresh_capture && reload_control_q) begin
      control_q <= snapshot_data[96];
    end
  end

  logic [95:0] registers_reset;
  logic [95:0] registers_next;

  assign registers_reset = {64'd0, TOLERANCE_RESET};

  always_comb begin
    registers_next = registers_q;
    if (tolerance_write) begin
      registers_next[31:0] = in_data_q;
    end else if (fresh_capture && reload_tolerance_q) begin
      registers_next[31:0] = snapshot_data[95:64];
    end
    if (capture) begin
      registers_next[95:32] = {snapshot_data[63:32], snapshot_data[31:0]};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      registers_q <= registers_reset;
    end else begin
      registers_q <= registers_next;
    end
  end

  // Offers to the core, after every write and whenever the core asks. While
  // a reload is pending the node holds back offers, unless the core asks,
  // because its own registers may still be the reset values.
  logic        offer_pending_q;
  logic        offer_request_q;
  logic        acknowledge_low_q;
  logic [32:0] offer_data_q;
  logic        offer_start;

  assign offer_start = offer_pending_q && !offer_request_q && !offer_acknowledge_sync && acknowledge_low_q
                       && (!(reload_control_q || reload_tolerance_q) || config_ask_sync) && !reset;

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      offer_pending_q <= 1'b0;
      offer_request_q <= 1'b0;
      acknowledge_low_q <= 1'b0;
    end else begin
      offer_pending_q <= control_write || tolerance_write || config_ask_sync || (offer_pending_q && !offer_start);
      offer_request_q <= offer_start || (offer_request_q && !offer_acknowledge_sync);
      acknowledge_low_q <= !offer_acknowledge_sync;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (offer_start) begin
      offer_data_q <= {control_q, registers_q[31:0]};
    end
  end

  assign offer_request = offer_request_q;
  assign offer_data = offer_data_q;

  // Response value: the register after the write
  logic [31:0] response;

  always_comb begin
    case (packet_address_q)
      ADDRESS_ID: response = BLOCK_ID;
      ADDRESS_CONTROL: response = {31'd0, packet_write_q ? in_data_q[0] : control_q};
      ADDRESS_TOLERANCE: response = packet_write_q ? in_data_q : registers_q[31:0];
      ADDRESS_ITERATIONS: response = registers_q[63:32];
      ADDRESS_RETIRED: response = registers_q[95:64];
      ADDRESS_LANES: response = 32'(LANES);
      default: response = 32'd0;
    endcase
  end

  // Output register
  logic        out_valid_q;
  logic [31:0] out_data_q;

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= header_live || data_live;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header_live && header_for_node) begin
      out_data_q <= {OP_RESPONSE, 6'd0, header_address, 16'd0};
    end else if (header_live && header_routed) begin
      out_data_q <= {header_op, header_hop - 6'd1, in_data_q[23:0]};
    end else if (data_live && packet_for_node_q) begin
      out_data_q <= response;
    end else begin
      out_data_q <= in_data_q;
    end
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data = out_data_q;

  // Packets arrive as two beats in consecutive cycles
  pairs: assert property (@(posedge ring_clk) disable iff (reset !== 1'b0) $past(header_live) |-> in_valid_q && data_expected_q);

endmodule
