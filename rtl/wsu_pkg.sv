// Shared widths, message formats and record layouts of the seam-window stitching unit.
package wsu_pkg;

  // SIZES
  localparam int VERTEX_W = 12;                // {row[5:0], col[5:0]}
  localparam int LOCAL_W = 10;                 // vertex[11:2] inside a bank
  localparam int WORD_W = 8;                   // SRAM word address
  localparam int ROOT_ID_W = 8;                // decoder root number, per side and window
  localparam int SIZE_W = 12;                  // cluster size, saturating at 4095
  localparam int CTX_W = 4;                    // find contexts, up to 12 per bank
  localparam int MSG_W = 64;                   // request and response networks
  localparam int CMD_W = 39;                   // sequencer to bank
  localparam int UPD_W = 26;                   // bank to ingress
  localparam int REC_W = 38;                   // ingress to sequencer
  localparam int CTL_W = 3;                    // sequencer to ingress

  // RECEIVER BUFFER DEPTHS, the senders' credits after reset
  localparam int NET_DEPTH = 4;                // bank and crossbar network inputs
  localparam int CMD_DEPTH = 4;
  localparam int UPD_DEPTH = 4;
  localparam int REC_DEPTH = 4;

  // RECORD (32 bits, one per vertex)
  localparam int REC_ROOT = 31;                // 1: root
  localparam int REC_FIELD_HI = 30;            // parent (non-root) or cluster size (root)
  localparam int REC_FIELD_LO = 19;
  localparam int REC_LID_HI = 18;              // left decoder root number
  localparam int REC_LID_LO = 11;
  localparam int REC_RID_HI = 10;              // right decoder root number
  localparam int REC_RID_LO = 3;
  localparam int REC_LMEM = 2;                 // forest edge to the left decoder root
  localparam int REC_RMEM = 1;                 // forest edge to the right decoder root
  localparam int REC_EPEND = 0;                // union pending on the col+1 edge

  // empty record: a singleton root of size 1
  localparam logic [31:0] REC_EMPTY = {1'b1, 12'd1, 19'd0};

  // GROWTH BYTE, GROW AND UNION PHASES
  localparam int GRW_E_HI = 7;                 // col+1 edge state
  localparam int GRW_E_LO = 6;
  localparam int GRW_N_HI = 5;                 // row+1 edge state
  localparam int GRW_N_LO = 4;
  localparam int GRW_ACTIVE = 3;               // latched query answer
  localparam int GRW_CPAR = 2;                 // cluster parity, root only
  localparam int GRW_CBND = 1;                 // cluster boundary, root only
  localparam int GRW_NPEND = 0;                // union pending on the row+1 edge

  // GROWTH BYTE, PEEL PHASE
  localparam int PEEL_E = 7;                   // forest edge to col+1
  localparam int PEEL_N = 6;                   // forest edge to row+1
  localparam int PEEL_W = 5;                   // forest edge to col-1
  localparam int PEEL_S = 4;                   // forest edge to row-1
  localparam int PEEL_CHARGE = 3;              // charge still to be moved
  localparam int PEEL_CPAR = 2;                // kept from the grow phase
  localparam int PEEL_CBND = 1;
  localparam int PEEL_DONE = 0;                // leaf already sent

  // EDGE STATES
  localparam logic [1:0] EDGE_EMPTY = 2'd0;
  localparam logic [1:0] EDGE_HALF = 2'd1;
  localparam logic [1:0] EDGE_FULL = 2'd2;
  localparam logic [1:0] EDGE_FOREST = 2'd3;

  // EDGE CODES, also the bit order of a correction beat
  localparam logic [1:0] EDGE_E = 2'd0;        // to col+1
  localparam logic [1:0] EDGE_N = 2'd1;        // to row+1
  localparam logic [1:0] EDGE_L = 2'd2;        // left crossing
  localparam logic [1:0] EDGE_R = 2'd3;        // right crossing

  // PEEL DIRECTIONS, as seen from the vertex that loses the edge
  localparam logic [2:0] DIR_E = 3'd0;
  localparam logic [2:0] DIR_N = 3'd1;
  localparam logic [2:0] DIR_W = 3'd2;
  localparam logic [2:0] DIR_S = 3'd3;
  localparam logic [2:0] DIR_L = 3'd4;
  localparam logic [2:0] DIR_R = 3'd5;

  // NETWORK MESSAGE (request and response, 64 bits)
  typedef struct packed {
    logic [3:0] op;
    logic [1:0] org;                           // origin bank
    logic [CTX_W-1:0] ctx;                     // origin context
    logic [VERTEX_W-1:0] va;                   // target vertex, bank = va[1:0]
    logic [VERTEX_W-1:0] vb;                   // second vertex
    logic [SIZE_W-1:0] num;                    // size, or direction in num[2:0]
    logic par;
    logic bnd;
    logic flag;                                // halve (FIND), edge N (GROW), bit S (SETWS)
    logic side;                                // 0 left, 1 right
    logic [ROOT_ID_W-1:0] rid;
    logic [5:0] spare;
  } msg_t;

  // request network
  localparam logic [3:0] REQ_FIND = 4'd1;
  localparam logic [3:0] REQ_HALVE = 4'd2;
  localparam logic [3:0] REQ_LINK = 4'd3;
  localparam logic [3:0] REQ_MERGE = 4'd4;
  localparam logic [3:0] REQ_GROW = 4'd5;
  localparam logic [3:0] REQ_SETWS = 4'd6;
  localparam logic [3:0] REQ_PEEL = 4'd7;
  localparam logic [3:0] REQ_SETBITS = 4'd8;  // local bit update, selected by num[1:0]

  // REQ_SETBITS selections
  localparam logic [1:0] SET_ACTIVE = 2'd0;    // active latch := par
  localparam logic [1:0] SET_E_FOREST = 2'd1;  // col+1 edge := forest
  localparam logic [1:0] SET_N_FOREST = 2'd2;  // row+1 edge := forest
  localparam logic [1:0] SET_MEMBER = 2'd3;    // member bit of side := 1, root number := rid

  // response network
  localparam logic [3:0] RSP_FOUND = 4'd1;
  localparam logic [3:0] RSP_LINK_OK = 4'd2;
  localparam logic [3:0] RSP_LINK_FAIL = 4'd3;
  localparam logic [3:0] RSP_MERGE_OK = 4'd4;
  localparam logic [3:0] RSP_PEEL_END = 4'd5;
  localparam logic [3:0] RSP_RET_FIND = 4'd9;  // request returned whole to its origin
  localparam logic [3:0] RSP_RET_MERGE = 4'd12;
  localparam logic [3:0] RSP_RET_PEEL = 4'd15;

  // SEQUENCER TO BANK (39 bits)
  typedef struct packed {
    logic [3:0] op;
    logic [VERTEX_W-1:0] va;
    logic [VERTEX_W-1:0] vb;
    logic side;
    logic [ROOT_ID_W-1:0] rid;
    logic par;                                 // charge; lower face closed (CMD_WIN_START)
    logic bnd;                                 // boundary; upper face closed (CMD_WIN_START)
  } cmd_t;

  localparam logic [3:0] CMD_WIN_START = 4'd1; // clear live-word map and counters
  localparam logic [3:0] CMD_NEWROOT = 4'd2;   // va first vertex of root (side, rid), par, bnd
  localparam logic [3:0] CMD_CHILD = 4'd3;     // va joins the root whose mapped vertex is vb
  localparam logic [3:0] CMD_QUERY = 4'd4;     // query pass
  localparam logic [3:0] CMD_GROW = 4'd5;      // grow pass
  localparam logic [3:0] CMD_UNION = 4'd6;     // union pass
  localparam logic [3:0] CMD_PREP = 4'd7;      // peel preparation, first pass
  localparam logic [3:0] CMD_LINKS = 4'd8;     // peel preparation, second pass
  localparam logic [3:0] CMD_LEAVES = 4'd9;    // peel leaf scan
  localparam logic [3:0] CMD_VPEEL = 4'd10;    // va loses its edge to decoder root (side), charge in par
  localparam logic [3:0] CMD_CHECK = 4'd11;    // residual-charge scan
  localparam logic [3:0] CMD_RELEASE = 4'd12;  // release the bank's first face edge still in the forest

  // BANK TO INGRESS (26 bits)
  typedef struct packed {
    logic [1:0] op;
    logic [VERTEX_W-1:0] vertex;
    logic [1:0] edge_code;
    logic side;
    logic [ROOT_ID_W-1:0] rid;
    logic charge;
  } upd_t;

  localparam logic [1:0] UPD_TOGGLE = 2'd1;    // correction bit (vertex, edge_code)
  localparam logic [1:0] UPD_VDEG = 2'd2;      // decoder root (side, rid) gains forest edge to vertex
  localparam logic [1:0] UPD_VPEEL = 2'd3;     // decoder root loses that edge, charge added

  // INGRESS TO SEQUENCER (38 bits)
  typedef struct packed {
    logic [2:0] op;
    logic [VERTEX_W-1:0] va;
    logic [VERTEX_W-1:0] vb;
    logic side;
    logic [ROOT_ID_W-1:0] rid;
    logic par;
    logic bnd;
  } rec_t;

  localparam logic [2:0] REC_NEWROOT = 3'd1;   // becomes CMD_NEWROOT
  localparam logic [2:0] REC_CHILD = 3'd2;     // becomes CMD_CHILD
  localparam logic [2:0] REC_VPEEL = 3'd3;     // becomes CMD_VPEEL
  localparam logic [2:0] REC_LOAD_END = 3'd4;  // both streams have delivered their last beat
  localparam logic [2:0] REC_RELEASED = 3'd5;  // answer to CTL_RELEASE, par = 1 if a root was released

  // SEQUENCER TO INGRESS
  localparam logic [2:0] CTL_WIN_START = 3'd1; // open a window on the free bitmap half
  localparam logic [2:0] CTL_PEEL = 3'd2;      // decoder-root leaf scan
  localparam logic [2:0] CTL_RELEASE = 3'd3;   // release one boundary root of degree 1
  localparam logic [2:0] CTL_DRAIN = 3'd4;     // drain the window's bitmap half
  localparam logic [2:0] CTL_PREP = 3'd5;      // clear degree and member sums of the seen roots

endpackage
