// Wrapper around one 256x128 single-port SRAM macro
//
// The access is registered here, next to the macro's pins, and the macro is
// enabled only in the cycle of a real access. Write data is not registered:
// the macro stores the write_data of the cycle after write, so the user holds
// it there. Read data is valid only in the cycle after the access (two cycles
// after read), because the macro's behaviour with ce_in low is not relied on.
module hiu_sram (
  input  logic         clk,
  input  logic         reset,
  input  logic         read,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // Access registers
  logic       access_q;
  logic       write_q;
  logic [7:0] address_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      access_q <= read || write;
      write_q <= write;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= address;
  end

  // Macro
  fakeram_256x128 u_macro (
    .rd_out  (read_data),
    .addr_in (address_q),
    .we_in   (write_q),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (access_q)
  );

  // One access a cycle
  single_access: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(read && write));

endmodule
