// Leading-zero anticipation for the stage-3 adder.
// The indicator is formed from the two operands digit by digit, so the count
// is ready about when the sum is. The leading one of the sum's magnitude is
// at the marked place or one place below it, for either sign of the sum.

module hiu_fma_lza (
  input  logic [74:0] augend,
  input  logic [74:0] addend,
  output logic [6:0]  count
);

  logic [74:0]  differ;
  logic [74:0]  both_set;
  logic [74:0]  both_clear;
  logic [74:0]  differ_above;
  logic [74:0]  set_below;
  logic [74:0]  clear_below;
  logic [74:0]  indicator;
  logic [127:0] padded;

  assign differ = augend ^ addend;
  assign both_set = augend & addend;
  assign both_clear = ~(augend | addend);
  assign set_below = {both_set[73:0], 1'b0};
  assign clear_below = {both_clear[73:0], 1'b0};

  // The operands' sign bits always differ, because the aligned addend's top
  // two bits are both fill bits. Bit 74 is therefore read under a differing
  // digit, and the sign bits do not come in.
  assign differ_above = {1'b1, differ[74:1]};

  // Indicator
  for (genvar i = 0; i < 75; i++) begin : g_indicator
    assign indicator[i] = differ_above[i] ? ((both_set[i] & ~clear_below[i]) | (both_clear[i] & ~set_below[i]))
                                          : ((both_clear[i] & ~clear_below[i]) | (both_set[i] & ~set_below[i]));
  end

  // Leading-zero count, a tree of 2-way merges over 128 bits
  assign padded = {indicator, 53'd0};

  for (genvar level = 0; level <= 7; level++) begin : g_level
    localparam int NODES = 128 >> level;

    logic [NODES-1:0] valid;
    logic [6:0]       position [NODES];

    if (level == 0) begin : g_leaf
      assign valid = padded;

      for (genvar node = 0; node < NODES; node++) begin : g_node
        assign position[node] = 7'd0;
      end
    end else begin : g_merge
      for (genvar node = 0; node < NODES; node++) begin : g_node
        assign valid[node] = g_level[level-1].valid[2*node+1] | g_level[level-1].valid[2*node];
        assign position[node] = g_level[level-1].valid[2*node+1] ? g_level[level-1].position[2*node+1]
                                                                  : (g_level[level-1].position[2*node] | 7'(1 << (level - 1)));
      end
    end
  end

  assign count = g_level[7].position[0];

endmodule
