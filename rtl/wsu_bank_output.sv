// Request and update outputs with their credits, the halving slot and the update queue.
module wsu_bank_output
  import wsu_pkg::*;
  import wsu_bank_pkg::*;
#(
  parameter int UPDATE_ENTRIES = 4
) (
  input  logic clk,
  input  logic reset_n,

  // REQUEST SOURCES, highest priority first
  input  logic forward_valid,
  input  msg_t forward,
  output logic forward_credit,
  input  logic halve_valid,
  input  msg_t halve,
  input  logic context_valid,
  input  msg_t context_request,
  output logic context_grant,
  input  logic emitter_valid,
  input  msg_t emitter_request,
  output logic emitter_grant,

  // REQUEST NETWORK OUTPUT
  output logic req_o_valid,
  output logic [MSG_W-1:0] req_o_data,
  input  logic req_o_credit,

  // UPDATE SOURCES
  input  logic [1:0] pipe_update_valid,
  input  upd_t [1:0] pipe_update,
  input  logic update_reserve,
  input  logic update_release,
  output logic update_space,
  input  logic emitter_update_valid,
  input  upd_t emitter_update,
  output logic emitter_update_ready,

  // UPDATE OUTPUT
  output logic upd_o_valid,
  output logic [UPD_W-1:0] upd_o_data,
  input  logic upd_o_credit,

  output logic busy
);

  localparam int INDEX_W = $clog2(UPDATE_ENTRIES);
  localparam int COUNT_W = $clog2(UPDATE_ENTRIES + 1);

  logic [2:0] request_credits;
  logic spare_credit;
  logic halve_held;
  msg_t halve_slot;
  logic request_send;
  logic halve_send;
  msg_t request_data;

  logic [2:0] update_credits;
  upd_t queue [UPDATE_ENTRIES];
  logic [INDEX_W-1:0] queue_head;
  logic [INDEX_W-1:0] queue_tail;
  logic [COUNT_W-1:0] queue_count;
  logic [COUNT_W:0] reserved;
  logic [COUNT_W+1:0] queue_free;
  logic emitter_push;
  logic [1:0] push_count;
  logic [INDEX_W-1:0] second_slot;
  logic [INDEX_W-1:0] third_slot;
  logic update_send;

  // REQUEST ARBITRATION
  // The pipeline's forward wins whenever a credit is left, and is returned to its origin otherwise.
  // Other sources leave the last credit to forwards, which keeps returns rare under load.
  assign forward_credit = request_credits != 3'd0;
  assign spare_credit = request_credits > 3'd1;
  assign request_send = forward_valid ? forward_credit : spare_credit & (halve_held | context_valid | emitter_valid);
  assign halve_send = spare_credit & ~forward_valid & halve_held;
  assign context_grant = spare_credit & ~forward_valid & ~halve_held & context_valid;
  assign emitter_grant = spare_credit & ~forward_valid & ~halve_held & ~context_valid & emitter_valid;

  always_comb begin
    if (forward_valid) begin
      request_data = forward;
    end else if (halve_held) begin
      request_data = halve_slot;
    end else if (context_valid) begin
      request_data = context_request;
    end else begin
      request_data = emitter_request;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_o_valid <= 1'b0;
      req_o_data <= '0;
      request_credits <= 3'(NET_DEPTH);
    end else begin
      req_o_valid <= request_send;
      if (request_send) begin
        req_o_data <= request_data;
      end
      request_credits <= request_credits - 3'(request_send) + 3'(req_o_credit);
    end
  end

  // HALVING SLOT
  // A halving write that finds the slot taken is dropped, since any ancestor is a valid parent.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      halve_held <= 1'b0;
    end else if (halve_valid && !halve_held) begin
      halve_held <= 1'b1;
    end else if (halve_send) begin
      halve_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (halve_valid && !halve_held) begin
      halve_slot <= halve;
    end
  end

  // UPDATE QUEUE
  // Network peels reserve two entries at issue and release them in the result stage.
  assign queue_free = (COUNT_W+2)'(UPDATE_ENTRIES) - (COUNT_W+2)'(queue_count) - (COUNT_W+2)'(reserved);
  assign update_space = queue_free >= 2;
  assign emitter_update_ready = queue_free >= 3;
  assign emitter_push = emitter_update_valid & emitter_update_ready;
  assign push_count = 2'(pipe_update_valid[0]) + 2'(pipe_update_valid[1]) + 2'(emitter_push);
  assign second_slot = queue_tail + INDEX_W'(pipe_update_valid[0]);
  assign third_slot = second_slot + INDEX_W'(pipe_update_valid[1]);
  assign update_send = update_credits != 3'd0 && queue_count != '0;

  always_ff @(posedge clk) begin
    if (pipe_update_valid[0]) begin
      queue[queue_tail] <= pipe_update[0];
    end
    if (pipe_update_valid[1]) begin
      queue[second_slot] <= pipe_update[1];
    end
    if (emitter_push) begin
      queue[third_slot] <= emitter_update;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      reserved <= '0;
      update_credits <= 3'(UPD_DEPTH);
      upd_o_valid <= 1'b0;
      upd_o_data <= '0;
    end else begin
      queue_tail <= queue_tail + INDEX_W'(push_count);
      queue_count <= queue_count + COUNT_W'(push_count) - COUNT_W'(update_send);
      reserved <= reserved + (update_reserve ? 2 : 0) - (update_release ? 2 : 0);
      update_credits <= update_credits - 3'(update_send) + 3'(upd_o_credit);
      upd_o_valid <= update_send;
      if (update_send) begin
        queue_head <= queue_head + INDEX_W'(1);
        upd_o_data <= queue[queue_head];
      end
    end
  end

  assign busy = req_o_valid | halve_held | upd_o_valid | (queue_count != '0);

endmodule
