// Lane program row of one step, from the table in hiu_program_pkg
module hiu_program
  import hiu_lane_pkg::*;
(
  input  logic [6:0]   step,
  output program_row_t row
);

  assign row = hiu_program_pkg::program_row(step);

endmodule
