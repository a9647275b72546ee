// Gorlitz-HIU top: request intake, two SRAM banks with their slot tables,
// dispatchers and return arbiters, the hit engine, the ring node and LANES
// lane tiles
//
// Bank b holds half of the 512 slots and serves lanes b*LANES/2 to
// (b+1)*LANES/2-1. Each lane's four scan chains run in series with those of
// the other lanes of its half into the top's chains, 0 to 7 for bank 0 and
// 8 to 15 for bank 1.
module hiu_top
  import hiu_top_pkg::*;
#(
  parameter int LANES = 12
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         req_valid,
  input  logic         req_last,
  input  logic [255:0] req_data,
  output logic         req_ready,
  output logic         hit_valid,
  output logic [127:0] hit_data,
  input  logic         hit_ready,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int LANES_PER_BANK = LANES / 2;
  localparam int LANE_CHAINS = 4 * LANES_PER_BANK;

  if ((LANES % 2 != 0) || (LANES < 6) || (LANES > 12)) begin : g_lanes_checked
    $error("LANES must be even and from 6 to 12, because each bank serves half of the lanes");
  end

  // Resets
  logic             reset;
  logic [LANES-1:0] lane_rst_n;

  hiu_reset_control #(
    .LANES (LANES)
  ) u_reset_control (
    .clk        (core_clk),
    .raw_rst_n  (core_rst_n),
    .reset      (reset),
    .lane_rst_n (lane_rst_n)
  );

  // Configuration, counters and the ring
  logic             enable;
  logic             config_ready;
  logic [1:0][31:0] lane_tolerance;
  logic             offer_request;
  logic [32:0]      offer_data;
  logic             offer_acknowledge;
  logic             config_ask;
  logic             snapshot_request;
  logic [96:0]      snapshot_data;
  logic             snapshot_acknowledge;
  logic             snapshot_ask;
  logic [1:0]       returned;
  logic [1:0]       freed;
  logic [9:0]       sample_timer;
  logic [31:0]      iterations;

  hiu_core_config u_core_config (
    .clk                  (core_clk),
    .reset                (reset),
    .returned             (returned),
    .retired              (freed != 2'd0),
    .enable               (enable),
    .config_ready         (config_ready),
    .lane_tolerance       (lane_tolerance),
    .offer_request        (offer_request),
    .offer_data           (offer_data),
    .offer_acknowledge    (offer_acknowledge),
    .config_ask           (config_ask),
    .snapshot_request     (snapshot_request),
    .snapshot_data        (snapshot_data),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_ask         (snapshot_ask),
    .sample_timer         (sample_timer),
    .iterations           (iterations)
  );

  hiu_ring_node #(
    .LANES (LANES)
  ) u_ring_node (
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_n),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .offer_request        (offer_request),
    .offer_data           (offer_data),
    .offer_acknowledge    (offer_acknowledge),
    .config_ask           (config_ask),
    .snapshot_request     (snapshot_request),
    .snapshot_data        (snapshot_data),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_ask         (snapshot_ask)
  );

  // Intake
  logic [1:0]            reserve;
  logic [1:0]            loaded;
  logic [7:0]            loaded_slot;
  logic [1:0][3:0]       coef_write;
  logic [3:0][7:0]       coef_write_slot;
  logic [3:0][127:0]     coef_write_data;
  logic [1:0]            state_write;
  logic [7:0]            state_write_slot;
  logic [STATE_BITS-1:0] state_write_data;
  logic [1:0]            free_found;
  logic [1:0][7:0]       free_index;
  logic [1:0][8:0]       free_count;
  logic [1:0]            coef_free;
  logic [1:0]            intake_state_free;

  hiu_intake u_intake (
    .clk              (core_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .req_valid        (req_valid),
    .req_last         (req_last),
    .req_data         (req_data),
    .req_ready        (req_ready),
    .enable           (enable),
    .config_ready     (config_ready),
    .free_found       (free_found),
    .free_index       (free_index),
    .free_count       (free_count),
    .coef_free        (coef_free),
    .state_free       (intake_state_free),
    .reserve          (reserve),
    .loaded           (loaded),
    .loaded_slot      (loaded_slot),
    .coef_write       (coef_write),
    .coef_write_slot  (coef_write_slot),
    .coef_write_data  (coef_write_data),
    .state_write      (state_write),
    .state_write_slot (state_write_slot),
    .state_write_data (state_write_data)
  );

  // Hit engine
  logic [1:0]                 done_found;
  logic [1:0]                 hit_state_free;
  logic [1:0][STATE_BITS-1:0] state_read_data;
  logic [1:0]                 hit_read;
  logic [7:0]                 freed_slot;

  hiu_hit_engine u_hit_engine (
    .clk             (core_clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .done_found      (done_found),
    .state_free      (hit_state_free),
    .state_read_data (state_read_data),
    .hit_read        (hit_read),
    .freed           (freed),
    .freed_slot      (freed_slot),
    .hit_valid       (hit_valid),
    .hit_data        (hit_data),
    .hit_ready       (hit_ready)
  );

  // Lane links
  logic [LANES-1:0][1:0]   disp_open;
  logic [LANES-1:0]        disp_valid;
  logic [LANES-1:0][127:0] disp_data;
  logic [LANES-1:0]        ret_valid;
  logic [LANES-1:0][127:0] ret_data;
  logic [LANES-1:0][3:0]   lane_scan_in;
  logic [LANES-1:0][3:0]   lane_scan_out;

  // Banks
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    localparam int FIRST_LANE = bank * LANES_PER_BANK;

    hiu_bank #(
      .LANES_PER_BANK (LANES_PER_BANK)
    ) u_bank (
      .clk               (core_clk),
      .reset             (reset),
      .scan_en           (scan_en),
      .disp_open         (disp_open[FIRST_LANE +: LANES_PER_BANK]),
      .disp_valid        (disp_valid[FIRST_LANE +: LANES_PER_BANK]),
      .disp_data         (disp_data[FIRST_LANE +: LANES_PER_BANK]),
      .ret_valid         (ret_valid[FIRST_LANE +: LANES_PER_BANK]),
      .ret_data          (ret_data[FIRST_LANE +: LANES_PER_BANK]),
      .lane_rst_n        (lane_rst_n[FIRST_LANE +: LANES_PER_BANK]),
      .reserve           (reserve[bank]),
      .loaded            (loaded[bank]),
      .loaded_slot       (loaded_slot),
      .coef_write        (coef_write[bank]),
      .coef_write_slot   (coef_write_slot),
      .coef_write_data   (coef_write_data),
      .state_write       (state_write[bank]),
      .state_write_slot  (state_write_slot),
      .state_write_data  (state_write_data),
      .free_found        (free_found[bank]),
      .free_index        (free_index[bank]),
      .free_count        (free_count[bank]),
      .coef_free         (coef_free[bank]),
      .intake_state_free (intake_state_free[bank]),
      .hit_read          (hit_read[bank]),
      .freed             (freed[bank]),
      .freed_slot        (freed_slot),
      .done_found        (done_found[bank]),
      .hit_state_free    (hit_state_free[bank]),
      .state_read_data   (state_read_data[bank]),
      .returned          (returned[bank]),
      .sample_timer      (sample_timer),
      .iterations        (iterations)
    );

    // Scan: lane chain j of this half (lane j/4, chain j%4) follows lane chain
    // j-8, or starts at top chain 8*bank+j for the first eight
    logic [LANE_CHAINS-1:0] chain_in;
    logic [LANE_CHAINS-1:0] chain_out;

    for (genvar chain = 0; chain < LANE_CHAINS; chain++) begin : g_chain
      if (chain < 8) begin : g_first
        assign chain_in[chain] = scan_in[8 * bank + chain];
      end else begin : g_next
        assign chain_in[chain] = chain_out[chain - 8];
      end
      assign lane_scan_in[FIRST_LANE + chain / 4][chain % 4] = chain_in[chain];
      assign chain_out[chain] = lane_scan_out[FIRST_LANE + chain / 4][chain % 4];
    end

    for (genvar chain = 0; chain < 8; chain++) begin : g_out
      assign scan_out[8 * bank + chain] = chain_out[chain + 8 * ((LANE_CHAINS - 1 - chain) / 8)];
    end
  end

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    hiu_lane u_lane (
      .core_clk      (core_clk),
      .core_rst_n    (lane_rst_n[lane]),
      .disp_valid    (disp_valid[lane]),
      .disp_data     (disp_data[lane]),
      .disp_open     (disp_open[lane]),
      .ret_valid     (ret_valid[lane]),
      .ret_data      (ret_data[lane]),
      .cfg_tolerance (lane_tolerance[lane / LANES_PER_BANK]),
      .scan_en       (scan_en),
      .scan_in       (lane_scan_in[lane]),
      .scan_out      (lane_scan_out[lane])
    );
  end

endmodule
