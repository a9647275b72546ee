// Slot bitmaps of one bank
//
// Every slot is in exactly one of FREE, LOADING, READY, ACTIVE, DONE and
// SENDING. Five bitmaps are stored and FREE is the slots in none of them. Each
// state change is an event with a slot number, decoded as a group line and a
// member line of 16 each so that no line drives more than 16 slots. Three
// finders keep the candidates: the lowest FREE slot for the intake, and
// round-robin READY and DONE slots for the dispatcher and the hit engine.
module hiu_slot_table
  import hiu_top_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,

  // FREE to LOADING, at the intake's candidate
  input  logic                         reserve,
  // LOADING to READY
  input  logic                         loaded,
  input  logic [7:0]                   loaded_slot,
  // READY to ACTIVE, at the dispatcher's candidate
  input  logic                         dispatch,
  // ACTIVE to READY or DONE
  input  logic                         returned,
  input  logic [7:0]                   returned_slot,
  input  logic                         returned_done,
  // DONE to SENDING, at the hit engine's candidate
  input  logic                         hit_read,
  // SENDING to FREE
  input  logic                         freed,
  input  logic [7:0]                   freed_slot,

  output logic                         free_found,
  output logic [7:0]                   free_index,
  output logic [8:0]                   free_count,
  output logic                         ready_found,
  output logic [7:0]                   ready_index,
  output logic                         done_found,
  output logic [7:0]                   done_index
);

  // Bitmaps
  logic [SLOTS-1:0] loading_q;
  logic [SLOTS-1:0] ready_q;
  logic [SLOTS-1:0] active_q;
  logic [SLOTS-1:0] done_q;
  logic [SLOTS-1:0] sending_q;
  logic [SLOTS-1:0] free_slots;

  assign free_slots = ~(loading_q | ready_q | active_q | done_q | sending_q);

  // Finders
  logic [15:0] free_group;
  logic [15:0] free_member;
  logic [15:0] ready_group;
  logic [15:0] ready_member;
  logic [15:0] done_group;
  logic [15:0] done_member;

  hiu_slot_finder #(
    .ROTATE (1'b0)
  ) u_free_finder (
    .clk           (clk),
    .reset         (reset),
    .slots         (free_slots),
    .take          (reserve),
    .found         (free_found),
    .index         (free_index),
    .group_select  (free_group),
    .member_select (free_member)
  );

  hiu_slot_finder #(
    .ROTATE (1'b1)
  ) u_ready_finder (
    .clk           (clk),
    .reset         (reset),
    .slots         (ready_q),
    .take          (dispatch),
    .found         (ready_found),
    .index         (ready_index),
    .group_select  (ready_group),
    .member_select (ready_member)
  );

  hiu_slot_finder #(
    .ROTATE (1'b1)
  ) u_done_finder (
    .clk           (clk),
    .reset         (reset),
    .slots         (done_q),
    .take          (hit_read),
    .found         (done_found),
    .index         (done_index),
    .group_select  (done_group),
    .member_select (done_member)
  );

  // Event lines
  logic [15:0] reserve_group;
  logic [15:0] dispatch_group;
  logic [15:0] hit_group;
  logic [15:0] loaded_group;
  logic [15:0] loaded_member;
  logic [15:0] returned_ready_group;
  logic [15:0] returned_done_group;
  logic [15:0] returned_member;
  logic [15:0] freed_group;
  logic [15:0] freed_member;

  always_comb begin
    for (int line = 0; line < 16; line++) begin
      reserve_group[line] = reserve && free_group[line];
      dispatch_group[line] = dispatch && ready_group[line];
      hit_group[line] = hit_read && done_group[line];
      loaded_group[line] = loaded && (loaded_slot[7:4] == 4'(line));
      loaded_member[line] = loaded_slot[3:0] == 4'(line);
      returned_ready_group[line] = returned && !returned_done && (returned_slot[7:4] == 4'(line));
      returned_done_group[line] = returned && returned_done && (returned_slot[7:4] == 4'(line));
      returned_member[line] = returned_slot[3:0] == 4'(line);
      freed_group[line] = freed && (freed_slot[7:4] == 4'(line));
      freed_member[line] = freed_slot[3:0] == 4'(line);
    end
  end

  // Next state of every slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    localparam int GROUP = slot / 16;
    localparam int MEMBER = slot % 16;

    logic reserve_hit;
    logic loaded_hit;
    logic dispatch_hit;
    logic returned_ready_hit;
    logic returned_done_hit;
    logic hit_hit;
    logic freed_hit;

    assign reserve_hit = reserve_group[GROUP] && free_member[MEMBER];
    assign loaded_hit = loaded_group[GROUP] && loaded_member[MEMBER];
    assign dispatch_hit = dispatch_group[GROUP] && ready_member[MEMBER];
    assign returned_ready_hit = returned_ready_group[GROUP] && returned_member[MEMBER];
    assign returned_done_hit = returned_done_group[GROUP] && returned_member[MEMBER];
    assign hit_hit = hit_group[GROUP] && done_member[MEMBER];
    assign freed_hit = freed_group[GROUP] && freed_member[MEMBER];

    always_ff @(posedge clk) begin
      if (reset) begin
        loading_q[slot] <= 1'b0;
        ready_q[slot] <= 1'b0;
        active_q[slot] <= 1'b0;
        done_q[slot] <= 1'b0;
        sending_q[slot] <= 1'b0;
      end else begin
        loading_q[slot] <= (loading_q[slot] && !loaded_hit) || reserve_hit;
        ready_q[slot] <= (ready_q[slot] && !dispatch_hit) || loaded_hit || returned_ready_hit;
        active_q[slot] <= (active_q[slot] && !returned_ready_hit && !returned_done_hit) || dispatch_hit;
        done_q[slot] <= (done_q[slot] && !hit_hit) || returned_done_hit;
        sending_q[slot] <= (sending_q[slot] && !freed_hit) || hit_hit;
      end
    end
  end

  // Free slot count, for the intake's choice of bank
  logic [8:0] free_count_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_count_q <= 9'(SLOTS);
    end else begin
      free_count_q <= free_count_q - 9'(reserve) + 9'(freed);
    end
  end

  assign free_count = free_count_q;

  // Events only at slots in their source state
  reserve_free: assert property (@(posedge clk) disable iff (reset !== 1'b0) reserve |-> free_found);
  dispatch_ready: assert property (@(posedge clk) disable iff (reset !== 1'b0) dispatch |-> ready_found);
  hit_done: assert property (@(posedge clk) disable iff (reset !== 1'b0) hit_read |-> done_found);
  loaded_loading: assert property (@(posedge clk) disable iff (reset !== 1'b0) loaded |-> loading_q[loaded_slot]);
  returned_active: assert property (@(posedge clk) disable iff (reset !== 1'b0) returned |-> active_q[returned_slot]);
  freed_sending: assert property (@(posedge clk) disable iff (reset !== 1'b0) freed |-> sending_q[freed_slot]);

  // One state per slot, and only the legal transitions. A reset of one cycle
  // leaves the old bitmaps in $past, so the transition checks skip the cycle
  // after a reset.
  single_state: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    ((loading_q & (ready_q | active_q | done_q | sending_q)) | (ready_q & (active_q | done_q | sending_q)) | (active_q & (done_q | sending_q)) | (done_q & sending_q)) == '0);
  enter_loading: assert property (@(posedge clk) disable iff (reset !== 1'b0) !$past(reset) |-> (loading_q & ~$past(loading_q) & ~$past(free_slots)) == '0);
  enter_ready: assert property (@(posedge clk) disable iff (reset !== 1'b0) !$past(reset) |-> (ready_q & ~$past(ready_q) & ~$past(loading_q) & ~$past(active_q)) == '0);
  enter_active: assert property (@(posedge clk) disable iff (reset !== 1'b0) !$past(reset) |-> (active_q & ~$past(active_q) & ~$past(ready_q)) == '0);
  enter_done: assert property (@(posedge clk) disable iff (reset !== 1'b0) !$past(reset) |-> (done_q & ~$past(done_q) & ~$past(active_q)) == '0);
  enter_sending: assert property (@(posedge clk) disable iff (reset !== 1'b0) !$past(reset) |-> (sending_q & ~$past(sending_q) & ~$past(done_q)) == '0);
  enter_free: assert property (@(posedge clk) disable iff (reset !== 1'b0) !$past(reset) |-> (free_slots & ~$past(free_slots) & ~$past(sending_q)) == '0);

endmodule
