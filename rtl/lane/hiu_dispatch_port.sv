// Dispatch windows and context headers
//
// disp_open[c] is high while context c is at steps 74 to 80. Beats leaving
// the pin register are taken for context c while it is at steps 75 to 95,
// counted from the window's start, and only the first five. Beats 0 to 3 go
// to the coefficient words, and tmax of beat 3 and the state word of beat 4
// go to the pending header. At step 0 a complete pending header becomes the
// current one and loads u and t, and a context without one runs empty.
module hiu_dispatch_port
  import hiu_lane_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,
  input  logic [1:0][6:0]      ahead_step,

  // Registered dispatch link
  input  logic                 beat_valid,
  input  logic [127:0]         beat_data,
  output logic [1:0]           disp_open,

  // Operand file loads
  output logic [1:0][3:0]      beat_write,
  output logic [1:0]           start_write,
  output logic [1:0][31:0]     start_u,
  output logic [1:0][31:0]     start_t,

  // Current headers
  output logic [1:0]           current_valid,
  output logic [1:0][31:0]     current_ray,
  output logic [1:0][31:0]     current_tmax,
  output logic [1:0][4:0]      current_count,
  output logic [1:0][7:0]      current_slot,
  output logic [1:0]           current_bank
);

  // Step flags
  logic [1:0] open_q;
  logic [1:0] window_q;
  logic [1:0] first_step_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      open_q <= '0;
      window_q <= '0;
      first_step_q <= '0;
    end else begin
      for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
        open_q[context_index] <= step_in_range(ahead_step[context_index], 7'(OPEN_FIRST_STEP), 7'(OPEN_LAST_STEP));
        window_q[context_index] <= step_in_range(ahead_step[context_index], 7'(BEAT_FIRST_STEP), 7'(BEAT_LAST_STEP));
        first_step_q[context_index] <= (ahead_step[context_index] == 7'd0);
      end
    end
  end

  assign disp_open = open_q;

  // Beat count of the open window
  logic [2:0] beat_count_q;
  logic       in_window;
  logic       beat_taken;

  assign in_window = window_q[0] || window_q[1];
  assign beat_taken = beat_valid && in_window && (beat_count_q < 3'(BEATS));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      beat_count_q <= '0;
    end else if (!in_window) begin
      beat_count_q <= '0;
    end else if (beat_taken) begin
      beat_count_q <= beat_count_q + 3'd1;
    end
  end

  // Per context
  logic [1:0] state_write;
  logic [1:0] tmax_write;
  logic [1:0] pending_valid_q;
  logic [1:0] current_valid_q;

  for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : g_context
    for (genvar beat = 0; beat < 4; beat++) begin : g_beat
      assign beat_write[context_index][beat] = beat_valid && window_q[context_index] && (beat_count_q == 3'(beat));
    end

    assign tmax_write[context_index] = beat_write[context_index][3];
    assign state_write[context_index] = beat_valid && window_q[context_index] && (beat_count_q == 3'd4);
    assign start_write[context_index] = first_step_q[context_index] && pending_valid_q[context_index];

    // Pending header
    logic        tmax_clk;
    logic        state_clk;
    logic [31:0] pending_tmax_q;
    logic [31:0] pending_ray_q;
    logic [31:0] pending_t_q;
    logic [31:0] pending_u_q;
    logic [4:0]  pending_count_q;
    logic [7:0]  pending_slot_q;
    logic        pending_bank_q;

    hiu_clock_gate u_tmax_gate (
      .clk         (core_clk),
      .enable      (tmax_write[context_index] || !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (tmax_clk)
    );

    always_ff @(posedge tmax_clk) begin
      pending_tmax_q <= beat_data[BEAT_TMAX_LOW +: 32];
    end

    hiu_clock_gate u_state_gate (
      .clk         (core_clk),
      .enable      (state_write[context_index] || !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk) begin
      pending_ray_q <= beat_data[STATE_RAY_LOW +: 32];
      pending_t_q <= beat_data[STATE_T_LOW +: 32];
      pending_u_q <= beat_data[STATE_U_LOW +: 32];
      pending_count_q <= beat_data[STATE_COUNT_LOW +: 5];
      pending_slot_q <= beat_data[STATE_SLOT_LOW +: 8];
      pending_bank_q <= beat_data[STATE_BANK];
    end

    assign start_u[context_index] = pending_u_q;
    assign start_t[context_index] = pending_t_q;

    // Current header
    logic        current_clk;
    logic [31:0] current_ray_q;
    logic [31:0] current_tmax_q;
    logic [4:0]  current_count_q;
    logic [7:0]  current_slot_q;
    logic        current_bank_q;

    hiu_clock_gate u_current_gate (
      .clk         (core_clk),
      .enable      (start_write[context_index] || !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (current_clk)
    );

    always_ff @(posedge current_clk) begin
      current_ray_q <= pending_ray_q;
      current_tmax_q <= pending_tmax_q;
      current_count_q <= pending_count_q;
      current_slot_q <= pending_slot_q;
      current_bank_q <= pending_bank_q;
    end

    assign current_ray[context_index] = current_ray_q;
    assign current_tmax[context_index] = current_tmax_q;
    assign current_count[context_index] = current_count_q;
    assign current_slot[context_index] = current_slot_q;
    assign current_bank[context_index] = current_bank_q;
  end

  // Header valid flags
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pending_valid_q <= '0;
      current_valid_q <= '0;
    end else begin
      for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
        if (first_step_q[context_index]) begin
          pending_valid_q[context_index] <= 1'b0;
          current_valid_q[context_index] <= pending_valid_q[context_index];
        end else if (state_write[context_index]) begin
          pending_valid_q[context_index] <= 1'b1;
        end
      end
    end
  end

  assign current_valid = current_valid_q;

  // The two windows never overlap
  single_window: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) !(window_q[0] && window_q[1]));

endmodule
