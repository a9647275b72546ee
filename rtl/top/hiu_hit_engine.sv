// Hit engine
//
// DONE slots of both banks are read from their state SRAMs, alternating
// between the banks, into a two-entry hit buffer; reading a slot moves it to
// SENDING. A read is started only when the buffer has room for it, counting
// the reads in flight. hit_ready enables the output register directly, so the
// record taken at an edge is replaced at that same edge, and the slot of the
// taken record becomes FREE a cycle later.
module hiu_hit_engine
  import hiu_top_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  // Banks
  input  logic [1:0]                    done_found,
  input  logic [1:0]                    state_free,
  input  logic [1:0][STATE_BITS-1:0]    state_read_data,
  output logic [1:0]                    hit_read,
  output logic [1:0]                    freed,
  output logic [7:0]                    freed_slot,

  // Hit link
  output logic                          hit_valid,
  output logic [127:0]                  hit_data,
  input  logic                          hit_ready
);

  localparam int ENTRIES = 2;
  localparam int SELECT_COPIES = (STATE_BITS + COPY_LOADS - 1) / COPY_LOADS;

  // Bank choice, alternating when both have DONE slots. The choice looks
  // only at the candidates, so that a bank's read waits on its own SRAM port
  // and not on the other bank's.
  logic       last_bank_q;
  logic       target_bank;
  logic       room;
  logic [1:0] reserved_q;
  logic       pop;

  assign target_bank = done_found[!last_bank_q] ? !last_bank_q : last_bank_q;
  assign room = reserved_q < 2'(ENTRIES);
  assign hit_read[0] = room && !target_bank && done_found[0] && state_free[0];
  assign hit_read[1] = room && target_bank && done_found[1] && state_free[1];

  // Entries reserved: in the buffer or on their way from an SRAM
  always_ff @(posedge clk) begin
    if (reset) begin
      reserved_q <= '0;
      last_bank_q <= 1'b0;
    end else begin
      reserved_q <= reserved_q + 2'(hit_read != 2'd0) - 2'(pop);
      if (hit_read != 2'd0) begin
        last_bank_q <= hit_read[1];
      end
    end
  end

  // SRAM access and capture cycles; the capture bank selects 112 bit slices
  logic                     access_q;
  logic                     access_bank_q;
  logic                     capture_q;
  logic [SELECT_COPIES-1:0] capture_bank_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_q <= 1'b0;
      capture_q <= 1'b0;
    end else begin
      access_q <= hit_read != 2'd0;
      capture_q <= access_q;
    end
  end

  always_ff @(posedge clk) begin
    access_bank_q <= hit_read[1];
    capture_bank_q <= {SELECT_COPIES{access_bank_q}};
  end

  logic [STATE_BITS-1:0] read_word;

  always_comb begin
    for (int bit_index = 0; bit_index < STATE_BITS; bit_index++) begin
      read_word[bit_index] = state_read_data[capture_bank_q[bit_index / COPY_LOADS]][bit_index];
    end
  end

  // Hit buffer
  logic                                write_pointer_q;
  logic [SELECT_COPIES-1:0]            read_pointer_q;
  logic [1:0]                          count_q;
  logic [ENTRIES-1:0][STATE_BITS-1:0]  entry_q;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic entry_clk;

    hiu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((capture_q && write_pointer_q == 1'(entry)) || reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [STATE_BITS-1:0] word_q;

    always_ff @(posedge entry_clk) begin
      word_q <= read_word;
    end

    assign entry_q[entry] = word_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= 1'b0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (capture_q) begin
        write_pointer_q <= !write_pointer_q;
      end
      if (pop) begin
        read_pointer_q <= ~read_pointer_q;
      end
      count_q <= count_q + 2'(capture_q) - 2'(pop);
    end
  end

  logic [STATE_BITS-1:0] head;

  always_comb begin
    for (int bit_index = 0; bit_index < STATE_BITS; bit_index++) begin
      head[bit_index] = entry_q[read_pointer_q[bit_index / COPY_LOADS]][bit_index];
    end
  end

  // Output register, loaded when it is empty or its record is taken
  logic                  hit_valid_q;
  logic [STATE_BITS-1:0] record_q;
  logic                  output_clk;
  logic                  taken;

  assign taken = hit_valid_q && hit_ready;
  assign pop = (!hit_valid_q || hit_ready) && count_q != 2'd0;

  hiu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop || reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    record_q <= head;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hit_valid_q <= 1'b0;
    end else begin
      hit_valid_q <= (hit_valid_q && !hit_ready) || count_q != 2'd0;
    end
  end

  assign hit_valid = hit_valid_q;
  assign hit_data = {{(128 - RECORD_BITS){1'b0}}, record_q[RECORD_BITS-1:0]};

  // Slot of the taken record
  logic       freed_q;
  logic       freed_bank_q;
  logic [7:0] freed_slot_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      freed_q <= 1'b0;
    end else begin
      freed_q <= taken;
    end
  end

  always_ff @(posedge clk) begin
    freed_bank_q <= record_q[STATE_BANK];
    freed_slot_q <= record_q[STATE_SLOT_LOW +: 8];
  end

  assign freed[0] = freed_q && !freed_bank_q;
  assign freed[1] = freed_q && freed_bank_q;
  assign freed_slot = freed_slot_q;

  // Never more reads than room, and every record is a finished one
  buffer_room: assert property (@(posedge clk) disable iff (reset !== 1'b0) count_q <= 2'(ENTRIES) && reserved_q <= 2'(ENTRIES));
  record_finished: assert property (@(posedge clk) disable iff (reset !== 1'b0) hit_valid_q |-> record_q[STATE_STATUS_LOW +: 2] != 2'd0);

endmodule
