// Find contexts, which run the unions, query finds, merge-adds and peel chains that this bank starts.
module wsu_bank_contexts
  import wsu_pkg::*;
  import wsu_bank_pkg::*;
#(
  parameter int CONTEXTS = 8
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic [1:0] bank_id,

  // STARTS
  input  logic start_valid,
  input  context_t start,
  output logic start_ready,

  // RESPONSES
  input  logic response_valid,
  input  msg_t response,

  // REQUESTS
  output logic send_valid,
  output msg_t send,
  input  logic send_grant,

  output logic busy,
  output logic query_active
);

  logic [CONTEXTS-1:0] active;
  logic [CONTEXTS-1:0] sending;
  context_t state [CONTEXTS];
  logic [CONTEXTS-1:0] gated_clk;

  logic [CONTEXTS-1:0] free_select;
  logic [CONTEXTS-1:0] send_select;
  logic [CTX_W-1:0] send_index;
  logic [CONTEXTS-1:0] start_load;
  logic [CONTEXTS-1:0] response_load;
  logic [CONTEXTS-1:0] granted;
  logic [CONTEXTS-1:0] last_step;
  logic [CONTEXTS-1:0] own_links;
  logic [CONTEXTS-1:0] own_root;
  logic same_root;

  context_t current;
  context_t next;
  logic next_active;
  logic next_sending;
  logic answer;
  logic link_a;

  // FREE CONTEXT AND SENDER, lowest index first
  always_comb begin
    free_select = '0;
    send_select = '0;
    send_index = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (!active[c]) begin
        free_select = '0;
        free_select[c] = 1'b1;
      end
      if (sending[c]) begin
        send_select = '0;
        send_select[c] = 1'b1;
        send_index = CTX_W'(c);
      end
    end
  end

  assign start_ready = ~&active;
  assign start_load = {CONTEXTS{start_valid & start_ready}} & free_select;
  assign granted = {CONTEXTS{send_grant}} & send_select;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      response_load[c] = response_valid && response.ctx == CTX_W'(c);
    end
  end

  // REQUEST OUT
  always_comb begin
    context_t sender;
    sender = state[0];
    for (int c = 0; c < CONTEXTS; c++) begin
      if (send_select[c]) begin
        sender = state[c];
      end
    end
    send = '0;
    send.op = sender.request.op;
    send.org = bank_id;
    send.ctx = send_index;
    send.va = sender.request.va;
    send.vb = sender.request.vb;
    send.num = sender.request.num;
    send.par = sender.request.par;
    send.bnd = sender.request.bnd;
    send.flag = sender.request.flag;
    send.side = sender.side;
    send.rid = sender.rid;
  end

  assign send_valid = |sending;

  // RESPONSE HANDLING
  always_comb begin
    current = state[0];
    for (int c = 0; c < CONTEXTS; c++) begin
      if (response.ctx == CTX_W'(c)) begin
        current = state[c];
      end
    end
  end

  assign answer = response.par & ~response.bnd;

  // Each context compares its own root with the answer, so that no context select precedes the compare.
  always_comb begin
    link_a = 1'b0;
    same_root = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (response.ctx == CTX_W'(c)) begin
        link_a = own_links[c];
        same_root = own_root[c];
      end
    end
  end

  always_comb begin
    next = current;
    next_active = 1'b1;
    next_sending = 1'b1;
    query_active = 1'b0;
    if (response.op[3]) begin

      // returned forward, sent again
      next.request.op = {1'b0, response.op[2:0]};
      next.request.va = response.va;
      next.request.vb = response.vb;
      next.request.num = response.num;
      next.request.par = response.par;
      next.request.bnd = response.bnd;
      next.request.flag = response.flag;
    end else begin
      case (response.op)
        RSP_FOUND: begin
          if (current.kind == KIND_QUERY) begin
            query_active = response_valid & answer;
            next.step = STEP_SET;
            next.request = '0;
            next.request.op = REQ_SETBITS;
            next.request.va = current.a;
            next.request.num = {10'd0, SET_ACTIVE};
            next.request.par = answer;
          end else if (current.step == STEP_FIND_A) begin
            next.root_a = response.va;
            next.size_a = response.num;
            next.step = STEP_FIND_B;
            next.request = '0;
            next.request.op = REQ_FIND;
            next.request.va = current.b;
            next.request.vb = current.b;
          end else if (same_root) begin
            next_active = 1'b0;
            next_sending = 1'b0;
          end else begin
            next.step = STEP_LINK;
            next.request = '0;
            next.request.op = REQ_LINK;
            next.request.va = link_a ? current.root_a : response.va;
            next.request.vb = link_a ? response.va : current.root_a;
            next.request.num = link_a ? current.size_a : response.num;
          end
        end

        // merge the linked root into the other one
        RSP_LINK_OK: begin
          next.step = STEP_MERGE;
          next.request.op = REQ_MERGE;
          next.request.va = current.request.vb;
          next.request.vb = '0;
          next.request.num = response.num;
          next.request.par = response.par;
          next.request.bnd = response.bnd;
        end

        RSP_LINK_FAIL: begin
          next.step = STEP_FIND_A;
          next.request = '0;
          next.request.op = REQ_FIND;
          next.request.va = current.a;
          next.request.vb = current.a;
        end

        RSP_MERGE_OK: begin
          if (current.kind == KIND_UNION) begin
            next.step = STEP_SET;
            next.request = '0;
            next.request.op = REQ_SETBITS;
            next.request.va = current.a;
            next.request.num = {10'd0, current.set_code};
          end else begin
            next_active = 1'b0;
            next_sending = 1'b0;
          end
        end

        default: begin
          next_active = 1'b0;
          next_sending = 1'b0;
        end
      endcase
    end
  end

  // STATUS BITS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= '0;
      sending <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (start_load[c]) begin
          active[c] <= 1'b1;
          sending[c] <= 1'b1;
        end else if (response_load[c]) begin
          active[c] <= next_active;
          sending[c] <= next_sending;
        end else if (granted[c]) begin
          active[c] <= ~last_step[c];
          sending[c] <= 1'b0;
        end
      end
    end
  end

  // CONTEXT STATE
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    wsu_clock_gate u_gate (
      .clk(clk),
      .enable(start_load[c] | response_load[c]),
      .scan_en(scan_en),
      .gated_clk(gated_clk[c])
    );

    context_t state_q;

    always_ff @(posedge gated_clk[c]) begin
      state_q <= start_load[c] ? start : next;
    end

    assign state[c] = state_q;
    assign last_step[c] = state_q.step == STEP_SET;
    assign own_links[c] = state_q.size_a < response.num ||
                          (state_q.size_a == response.num && state_q.root_a < response.va);
    assign own_root[c] = state_q.root_a == response.va;
  end

  assign busy = |active;

endmodule
