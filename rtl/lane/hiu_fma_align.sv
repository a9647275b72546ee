// Addend alignment: a right shift of up to 127 places into the sum window.
// Each slice of the window has its own copy of the shift amount and of the
// fill bit. The multiplexers take a select in both polarities and often
// merge two levels, so a select reaches about three pins a bit, and slices of
// 7 bits keep every copy near 21 loads. The fill bit enters every level near
// the top of the window, so its slices are narrower.

module hiu_fma_align #(
  parameter int COPIES = 12,
  parameter int FILL_COPIES = 16
) (
  input  logic [23:0]            addend,
  input  logic [FILL_COPIES-1:0] fill,
  input  logic [COPIES-1:0][6:0] shift_amount,
  output logic [75:0]            aligned
);

  localparam int WIDTH = 76;
  localparam int SLICE = (WIDTH + COPIES - 1) / COPIES;
  localparam int FILL_SLICE = (WIDTH + FILL_COPIES - 1) / FILL_COPIES;
  localparam int STEPS = 7;

  logic [WIDTH-1:0] level [STEPS+1];

  // Start place: addend at bits 73:50, fill elsewhere
  for (genvar i = 0; i < WIDTH; i++) begin : g_place
    if (i >= 50 && i < 74) begin : g_addend
      assign level[0][i] = addend[i-50];
    end else begin : g_fill
      assign level[0][i] = fill[i/FILL_SLICE];
    end
  end

  // Shift levels of 1, 2, 4 .. 64 places
  for (genvar step = 0; step < STEPS; step++) begin : g_step
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i + (1 << step) < WIDTH) begin : g_inside
        assign level[step+1][i] = shift_amount[i/SLICE][step] ? level[step][i+(1<<step)] : level[step][i];
      end else begin : g_edge
        assign level[step+1][i] = shift_amount[i/SLICE][step] ? fill[i/FILL_SLICE] : level[step][i];
      end
    end
  end

  assign aligned = level[STEPS];

endmodule
