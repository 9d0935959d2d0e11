// Internal formats of a bank, for pipeline operations, follow-up items and context starts.
package wsu_bank_pkg;

  import wsu_pkg::*;

  // WORD LAYOUT
  localparam int LANES = 4;                    // vertices per SRAM word
  localparam int ITEMS = 3 * LANES;            // item bit 2*lane+k, face item bit 2*LANES+lane
  localparam int PAYLOAD_W = 16;               // per-lane data kept for follow-up items
  localparam int PENDING_SETS = 2;             // item sets that the emitter holds

  typedef struct packed {
    logic [31:0] record;
    logic [7:0] growth;
  } lane_t;

  typedef lane_t [LANES-1:0] word_t;

  localparam lane_t LANE_EMPTY = {REC_EMPTY, 8'd0};

  // PIPELINE OPERATION
  typedef struct packed {
    logic command;                             // from the sequencer or a scan, else a network request
    msg_t msg;                                 // CMD_* or REQ_* in op, word address in va[11:4]
  } pipe_op_t;

  // FOLLOW-UP ITEMS OF ONE WORD OPERATION
  typedef struct packed {
    logic [3:0] op;                            // CMD_* that produced them
    logic [VERTEX_W-1:0] va;                   // vertex of a point command, word and bank of a scan
    logic [VERTEX_W-1:0] vb;
    logic side;
    logic [ROOT_ID_W-1:0] rid;
    logic par;
    logic bnd;
    logic [ITEMS-1:0] items;
    logic [LANES-1:0][PAYLOAD_W-1:0] payload;
  } item_set_t;

  // REQUEST HELD BY A CONTEXT
  typedef struct packed {
    logic [3:0] op;
    logic [VERTEX_W-1:0] va;
    logic [VERTEX_W-1:0] vb;
    logic [SIZE_W-1:0] num;
    logic par;
    logic bnd;
    logic flag;
  } request_t;

  // CONTEXT KINDS
  localparam logic [1:0] KIND_QUERY = 2'd0;    // find for a query answer
  localparam logic [1:0] KIND_UNION = 2'd1;
  localparam logic [1:0] KIND_MERGE = 2'd2;    // merge-add of a new root's charge
  localparam logic [1:0] KIND_PEEL = 2'd3;

  // CONTEXT STEPS, named after the request in flight
  localparam logic [2:0] STEP_FIND_A = 3'd0;
  localparam logic [2:0] STEP_FIND_B = 3'd1;
  localparam logic [2:0] STEP_LINK = 3'd2;
  localparam logic [2:0] STEP_MERGE = 3'd3;
  localparam logic [2:0] STEP_SET = 3'd4;      // last request, the context is free once it is sent
  localparam logic [2:0] STEP_CHAIN = 3'd5;    // merge or peel chain of its own

  typedef struct packed {
    logic [1:0] kind;
    logic [2:0] step;
    logic [VERTEX_W-1:0] a;                    // own vertex that takes the result
    logic [VERTEX_W-1:0] b;                    // other end of a union
    logic [VERTEX_W-1:0] root_a;
    logic [SIZE_W-1:0] size_a;
    logic [1:0] set_code;
    logic side;
    logic [ROOT_ID_W-1:0] rid;
    request_t request;
  } context_t;

  // PEEL EDGES, indexed by DIR_*
  function automatic logic [5:0] peel_edges(lane_t lane);
    return {lane.record[REC_RMEM], lane.record[REC_LMEM], lane.growth[PEEL_S], lane.growth[PEEL_W],
            lane.growth[PEEL_N], lane.growth[PEEL_E]};
  endfunction

  function automatic logic single_edge(logic [5:0] edges);
    return (edges != 6'd0) && ((edges & (edges - 6'd1)) == 6'd0);
  endfunction

  function automatic logic [2:0] edge_index(logic [5:0] edges);
    return {edges[4] | edges[5], edges[2] | edges[3], edges[1] | edges[3] | edges[5]};
  endfunction

  function automatic lane_t remove_edge(lane_t lane, logic [2:0] dir);
    lane_t result;
    result = lane;
    case (dir)
      DIR_E: result.growth[PEEL_E] = 1'b0;
      DIR_N: result.growth[PEEL_N] = 1'b0;
      DIR_W: result.growth[PEEL_W] = 1'b0;
      DIR_S: result.growth[PEEL_S] = 1'b0;
      DIR_L: result.record[REC_LMEM] = 1'b0;
      default: result.record[REC_RMEM] = 1'b0;
    endcase
    return result;
  endfunction

  // A peel edge exists, so the step never leaves the row or the column.
  function automatic logic [VERTEX_W-1:0] neighbour(logic [VERTEX_W-1:0] vertex, logic [2:0] dir);
    logic [5:0] row;
    logic [5:0] column;
    row = vertex[11:6];
    column = vertex[5:0];
    case (dir[1:0])
      DIR_E[1:0]: column = column + 6'd1;
      DIR_N[1:0]: row = row + 6'd1;
      DIR_W[1:0]: column = column - 6'd1;
      default: row = row - 6'd1;
    endcase
    return {row, column};
  endfunction

  // TIME FACES
  function automatic logic top_row(logic [5:0] row);
    return &row;
  endfunction

  function automatic logic bottom_row(logic [5:0] row);
    return ~|row;
  endfunction

  // The lower face edge of (0, c) has no bit of its own in the bitmap, so it takes E of (c, 63).
  function automatic upd_t face_toggle(logic [VERTEX_W-1:0] vertex);
    upd_t update;
    update = '0;
    update.op = UPD_TOGGLE;
    if (top_row(vertex[11:6])) begin
      update.vertex = vertex;
      update.edge_code = EDGE_N;
    end else begin
      update.vertex = {vertex[5:0], 6'd63};
      update.edge_code = EDGE_E;
    end
    return update;
  endfunction

  // root number of the crossing edge of a side
  function automatic logic [ROOT_ID_W-1:0] side_rid(lane_t lane, logic side);
    return side ? lane.record[REC_RID_HI:REC_RID_LO] : lane.record[REC_LID_HI:REC_LID_LO];
  endfunction

endpackage
