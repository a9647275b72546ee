// Candidate search over one bank's 256-slot bitmap
//
// The finder keeps one set slot as its candidate, in binary for the SRAM
// address and as group and member one-hots for the bitmap's update decoders.
// With ROTATE set the search starts after the last slot taken (round-robin),
// otherwise at slot 0. The search takes two stages: the lowest set slot of
// each group of 16, then the group. A bitmap change shows a cycle after the
// take, so a take clears both stages, and the next candidate is ready three
// cycles after a take.
module hiu_slot_finder #(
  parameter bit ROTATE = 1'b1
) (
  input  logic         clk,
  input  logic         reset,
  input  logic [255:0] slots,
  input  logic         take,
  output logic         found,
  output logic [7:0]   index,
  output logic [15:0]  group_select,
  output logic [15:0]  member_select
);

  // Lowest set bit of 16
  function automatic logic [3:0] lowest_index(input logic [15:0] bits);
    logic [3:0] position;
    position = 4'd0;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      if (bits[bit_index]) begin
        position = 4'(bit_index);
      end
    end
    return position;
  endfunction

  // Round-robin start: the slot after the last one taken
  logic [15:0] group_after;
  logic [15:0] group_at;
  logic [15:0] member_from;

  if (ROTATE) begin : g_rotate
    logic [7:0] start_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        start_q <= '0;
      end else if (take) begin
        start_q <= index + 8'd1;
      end
    end

    always_comb begin
      for (int position = 0; position < 16; position++) begin
        group_after[position] = 4'(position) > start_q[7:4];
        group_at[position] = 4'(position) == start_q[7:4];
        member_from[position] = 4'(position) >= start_q[3:0];
      end
    end
  end else begin : g_lowest
    assign group_after = '1;
    assign group_at = '0;
    assign member_from = '0;
  end

  // Stage 1, per group: any set and lowest set, over all slots and over
  // those at or after the start
  logic             stage1_valid_q;
  logic [15:0]      group_any_q;
  logic [15:0]      group_upper_any_q;
  logic [15:0][3:0] group_lowest_q;
  logic [15:0][3:0] group_upper_lowest_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= !take;
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < 16; group++) begin
      logic [15:0] members;
      logic [15:0] upper_members;
      members = slots[16 * group +: 16];
      upper_members = members & ({16{group_after[group]}} | ({16{group_at[group]}} & member_from));
      group_any_q[group] <= |members;
      group_upper_any_q[group] <= |upper_members;
      group_lowest_q[group] <= lowest_index(members);
      group_upper_lowest_q[group] <= lowest_index(upper_members);
    end
  end

  // Stage 2: the group, upper part first
  logic       use_upper;
  logic [3:0] group_chosen;
  logic [3:0] member_chosen;
  logic       any_slot;

  always_comb begin
    use_upper = |group_upper_any_q;
    any_slot = |group_any_q;
    if (use_upper) begin
      group_chosen = lowest_index(group_upper_any_q);
      member_chosen = group_upper_lowest_q[group_chosen];
    end else begin
      group_chosen = lowest_index(group_any_q);
      member_chosen = group_lowest_q[group_chosen];
    end
  end

  // Candidate register
  logic        found_q;
  logic [7:0]  index_q;
  logic [15:0] group_select_q;
  logic [15:0] member_select_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      found_q <= 1'b0;
    end else begin
      found_q <= stage1_valid_q && any_slot && !take;
    end
  end

  always_ff @(posedge clk) begin
    index_q <= {group_chosen, member_chosen};
    for (int position = 0; position < 16; position++) begin
      group_select_q[position] <= 4'(position) == group_chosen;
      member_select_q[position] <= 4'(position) == member_chosen;
    end
  end

  assign found = found_q;
  assign index = index_q;
  assign group_select = group_select_q;
  assign member_select = member_select_q;

  // A candidate is a set slot
  candidate_set: assert property (@(posedge clk) disable iff (reset !== 1'b0) found_q |-> slots[index_q]);

endmodule
