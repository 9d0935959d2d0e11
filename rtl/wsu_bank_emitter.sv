// Follow-up items of command and scan operations, handed out one per cycle.
module wsu_bank_emitter
  import wsu_pkg::*;
  import wsu_bank_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic [1:0] bank_id,

  // ITEM SETS FROM THE PIPELINE
  input  logic push,
  input  item_set_t push_set,
  output logic [1:0] sets,

  // REQUESTS WITHOUT A CONTEXT
  output logic request_valid,
  output msg_t request,
  input  logic request_grant,

  // UPDATES TO THE INGRESS
  output logic update_valid,
  output upd_t update,
  input  logic update_ready,

  // CONTEXT STARTS
  output logic start_valid,
  output context_t start,
  input  logic start_ready
);

  item_set_t slot [PENDING_SETS];
  logic [ITEMS-1:0] pending [PENDING_SETS];
  logic [PENDING_SETS-1:0] slot_valid;
  logic head;
  logic tail;
  logic [PENDING_SETS-1:0] gated_clk;

  item_set_t set;
  logic [ITEMS-1:0] mask;
  logic [3:0] index;
  logic face_item;
  logic [1:0] lane;
  logic k;
  logic [VERTEX_W-1:0] vertex;
  logic [LANES-1:0][PAYLOAD_W-1:0] payloads;
  logic [PAYLOAD_W-1:0] payload;
  logic payload_root;
  logic [SIZE_W-1:0] payload_field;
  logic [2:0] leaf_dir;
  logic leaf_charge;
  logic [ROOT_ID_W-1:0] leaf_rid;
  logic is_leaf;
  logic face_leaf;
  logic drop;
  logic to_request;
  logic to_update;
  logic to_start;
  logic taken;
  logic [ITEMS-1:0] remaining;

  // HEAD ITEM
  assign set = slot[head];
  assign mask = pending[head];

  always_comb begin
    index = 4'd0;
    for (int j = ITEMS - 1; j >= 0; j--) begin
      if (mask[j]) begin
        index = 4'(j);
      end
    end
  end

  assign face_item = index[3];
  assign lane = face_item ? index[1:0] : index[2:1];
  assign k = index[0] & ~face_item;
  assign vertex = {set.va[11:4], lane, set.va[1:0]};
  assign payloads = set.payload;
  assign payload = payloads[lane];
  assign payload_root = payload[SIZE_W];
  assign payload_field = payload[SIZE_W-1:0];
  assign leaf_dir = payload[11:9];
  assign leaf_charge = payload[8];
  assign leaf_rid = payload[7:0];

  // DESTINATIONS
  // A leaf whose only edge is a face edge ends at the face node, with a toggle if it carries charge.
  assign is_leaf = k && (set.op == CMD_LEAVES || set.op == CMD_VPEEL || set.op == CMD_RELEASE);
  assign face_leaf = is_leaf && ((leaf_dir == DIR_N && top_row(vertex[11:6])) ||
                                 (leaf_dir == DIR_S && bottom_row(vertex[11:6])));
  assign drop = face_leaf & ~leaf_charge;
  assign to_request = set.op == CMD_GROW || set.op == CMD_LINKS;
  assign to_update = set.op == CMD_PREP || (set.op == CMD_VPEEL && !k) || (is_leaf && leaf_dir[2]) ||
                     (face_leaf && leaf_charge);
  assign to_start = set.op == CMD_QUERY || set.op == CMD_UNION || set.op == CMD_CHILD ||
                    set.op == CMD_NEWROOT || (is_leaf && !leaf_dir[2] && !face_leaf);

  assign request_valid = slot_valid[head] & to_request;
  assign update_valid = slot_valid[head] & to_update;
  assign start_valid = slot_valid[head] & to_start;
  assign taken = (request_valid & request_grant) | (update_valid & update_ready) | (start_valid & start_ready) |
                 (slot_valid[head] & drop);

  // GROW AND SETWS REQUESTS
  always_comb begin
    request = '0;
    request.op = set.op == CMD_GROW ? REQ_GROW : REQ_SETWS;
    request.org = bank_id;
    request.flag = k;
    if (set.op == CMD_GROW) begin
      request.va = neighbour(vertex, k ? DIR_S : DIR_W);
    end else begin
      request.va = neighbour(vertex, k ? DIR_N : DIR_E);
    end
  end

  // MEMBER DEGREES, TOGGLES AND LEAVES AT A DECODER ROOT
  always_comb begin
    update = '0;
    update.vertex = vertex;
    if (set.op == CMD_PREP) begin
      update.op = UPD_VDEG;
      update.edge_code = k ? EDGE_R : EDGE_L;
      update.side = k;
      update.rid = k ? payload[7:0] : payload[15:8];
    end else if (face_leaf) begin
      update = face_toggle(vertex);
    end else if (is_leaf) begin
      update.op = UPD_VPEEL;
      update.edge_code = leaf_dir[0] ? EDGE_R : EDGE_L;
      update.side = leaf_dir[0];
      update.rid = leaf_rid;
      update.charge = leaf_charge;
    end else begin
      update.op = UPD_TOGGLE;
      update.edge_code = set.side ? EDGE_R : EDGE_L;
      update.side = set.side;
      update.rid = set.rid;
    end
  end

  // CONTEXT STARTS
  // A union whose own end was read as a root starts with the find of the other end.
  always_comb begin
    start = '0;
    start.a = vertex;
    start.b = set.op == CMD_CHILD ? set.vb : neighbour(vertex, k ? DIR_N : DIR_E);
    start.root_a = vertex;
    start.size_a = payload_field;
    start.set_code = set.op == CMD_CHILD ? SET_MEMBER : (k ? SET_N_FOREST : SET_E_FOREST);
    start.side = set.side;
    start.rid = set.rid;
    start.request.op = REQ_FIND;
    start.request.va = payload_field;
    start.request.vb = vertex;
    start.request.flag = 1'b1;
    case (set.op)
      CMD_QUERY: begin
        start.kind = KIND_QUERY;
        start.step = STEP_FIND_A;
      end
      CMD_UNION, CMD_CHILD: begin
        start.kind = KIND_UNION;
        start.step = STEP_FIND_A;
        if (face_item) begin
          start.kind = KIND_MERGE;
          start.step = STEP_CHAIN;
          start.request.op = REQ_MERGE;
          start.request.va = vertex;
          start.request.vb = '0;
          start.request.flag = 1'b0;
          start.request.bnd = 1'b1;
        end else if (payload_root) begin
          start.step = STEP_FIND_B;
          start.request.va = start.b;
          start.request.vb = start.b;
          start.request.flag = 1'b0;
        end
      end
      CMD_NEWROOT: begin
        start.kind = KIND_MERGE;
        start.step = STEP_CHAIN;
        start.request.op = REQ_MERGE;
        start.request.vb = '0;
        start.request.flag = 1'b0;
        start.request.par = set.par;
        start.request.bnd = set.bnd;
      end
      default: begin
        start.kind = KIND_PEEL;
        start.step = STEP_CHAIN;
        start.request.op = REQ_PEEL;
        start.request.va = neighbour(vertex, leaf_dir);
        start.request.num = {9'd0, leaf_dir ^ 3'd2};
        start.request.par = leaf_charge;
        start.request.flag = 1'b0;
      end
    endcase
  end

  // SLOTS
  assign remaining = mask & ~(ITEMS'(taken) << index);
  assign tail = slot_valid[head] ? ~head : head;
  assign sets = 2'(slot_valid[0]) + 2'(slot_valid[1]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= '0;
      head <= 1'b0;
    end else begin
      if (taken && remaining == '0) begin
        slot_valid[head] <= 1'b0;
        head <= ~head;
      end
      if (push) begin
        slot_valid[tail] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < PENDING_SETS; s++) begin
      if (push && tail == 1'(s)) begin
        pending[s] <= push_set.items;
      end else if (taken && head == 1'(s)) begin
        pending[s] <= remaining;
      end
    end
  end

  for (genvar s = 0; s < PENDING_SETS; s++) begin : g_slot
    wsu_clock_gate u_gate (
      .clk(clk),
      .enable(push && tail == 1'(s)),
      .scan_en(scan_en),
      .gated_clk(gated_clk[s])
    );

    item_set_t slot_q;

    always_ff @(posedge gated_clk[s]) begin
      slot_q <= push_set;
    end

    assign slot[s] = slot_q;
  end

endmodule
