// Top-level constants
package hiu_top_pkg;

  // Slots per bank
  localparam int SLOTS = 256;

  // State word fields
  localparam int STATE_BITS = 112;
  localparam int STATE_STATUS_LOW = 101;
  localparam int STATE_SLOT_LOW = 103;
  localparam int STATE_BANK = 111;
  localparam int RECORD_BITS = 103;
  localparam logic [31:0] START_U = 32'h3F00_0000;
  localparam logic [31:0] START_T = 32'h0000_0000;

  // Lane schedule seen from the top: the top's disp_open register falls at
  // context step 82, and ret_valid is at the lane pin at step 88 of the
  // next iteration
  localparam int STEPS = 96;
  localparam int OPEN_FALL_STEP = 82;
  localparam int RETURN_STEP = 88;
  localparam int LANE_RESET_STAGGER = 8;

  // Register copies: no copy drives more than this many loads
  localparam int COPY_LOADS = 24;

  // Configuration ring
  localparam logic [31:0] BLOCK_ID = 32'h4849_5501;
  localparam logic [31:0] TOLERANCE_RESET = 32'h3880_0000;
  localparam int SAMPLE_CYCLES = 768;
  localparam int QUIET_CYCLES = 24;

endpackage
