// Scan work on one vertex of a word.
module wsu_bank_lane
  import wsu_pkg::*;
  import wsu_bank_pkg::*;
(
  input  logic [3:0] op,
  input  lane_t current,
  input  logic has_east,
  input  logic has_north,
  input  logic has_west,
  input  logic has_south,
  input  logic upper_face,                     // open upper face edge in place of N
  input  logic lower_forest,                   // lower face edge in the forest
  input  logic lower_pending,
  output lane_t updated,
  output logic write,
  output logic [1:0] items,
  output logic face_item,
  output logic [PAYLOAD_W-1:0] payload,
  output logic active,
  output logic grew,
  output logic cluster,
  output logic odd,
  output logic boundary,
  output logic residual
);

  logic root;
  logic [SIZE_W-1:0] field;
  logic answer;
  logic grow_east;
  logic grow_north;
  logic [5:0] edges;
  logic [2:0] leaf_dir;

  assign root = current.record[REC_ROOT];
  assign field = current.record[REC_FIELD_HI:REC_FIELD_LO];
  assign answer = current.growth[GRW_CPAR] & ~current.growth[GRW_CBND];
  assign grow_east = current.growth[GRW_ACTIVE] & has_east & ~current.growth[GRW_E_HI];
  assign grow_north = current.growth[GRW_ACTIVE] & (has_north | upper_face) & ~current.growth[GRW_N_HI];
  assign edges = peel_edges(current);
  assign leaf_dir = edge_index(edges);

  always_comb begin
    updated = current;
    write = 1'b0;
    items = 2'b00;
    face_item = 1'b0;
    payload = '0;
    active = 1'b0;
    grew = 1'b0;
    cluster = 1'b0;
    odd = 1'b0;
    boundary = 1'b0;
    residual = 1'b0;
    case (op)

      // roots answer, other vertices start a find
      CMD_QUERY: begin
        if (root) begin
          updated.growth[GRW_ACTIVE] = answer;
          write = answer != current.growth[GRW_ACTIVE];
          active = answer;
        end else begin
          items[0] = 1'b1;
          payload = {4'd0, field};
        end
      end

      // own edges here, W and S edges at their owners
      CMD_GROW: begin
        if (grow_east) begin
          updated.growth[GRW_E_HI:GRW_E_LO] = current.growth[GRW_E_LO] ? EDGE_FULL : EDGE_HALF;
          updated.record[REC_EPEND] = current.record[REC_EPEND] | current.growth[GRW_E_LO];
        end
        if (grow_north) begin
          updated.growth[GRW_N_HI:GRW_N_LO] = current.growth[GRW_N_LO] ? EDGE_FULL : EDGE_HALF;
          updated.growth[GRW_NPEND] = current.growth[GRW_NPEND] | current.growth[GRW_N_LO];
        end
        write = grow_east | grow_north;
        grew = grow_east | grow_north;
        items = {current.growth[GRW_ACTIVE] & has_south, current.growth[GRW_ACTIVE] & has_west};
      end

      // pending edges become unions, pending face edges forest edges with a merge-add
      CMD_UNION: begin
        updated.record[REC_EPEND] = 1'b0;
        updated.growth[GRW_NPEND] = 1'b0;
        if (current.growth[GRW_NPEND] && !has_north) begin
          updated.growth[GRW_N_HI:GRW_N_LO] = EDGE_FOREST;
        end
        items = {current.growth[GRW_NPEND] & has_north, current.record[REC_EPEND]};
        face_item = (current.growth[GRW_NPEND] & ~has_north) | lower_pending;
        write = current.growth[GRW_NPEND] | current.record[REC_EPEND];
        payload = {3'd0, root, field};
      end

      // peel layout, member edges and cluster counts
      CMD_PREP: begin
        updated.growth = 8'd0;
        updated.growth[PEEL_E] = current.growth[GRW_E_HI:GRW_E_LO] == EDGE_FOREST;
        updated.growth[PEEL_N] = current.growth[GRW_N_HI:GRW_N_LO] == EDGE_FOREST;
        updated.growth[PEEL_S] = lower_forest;
        updated.growth[PEEL_CPAR] = current.growth[GRW_CPAR];
        updated.growth[PEEL_CBND] = current.growth[GRW_CBND];
        write = updated.growth != current.growth;
        items = {current.record[REC_RMEM], current.record[REC_LMEM]};
        payload = {current.record[REC_LID_HI:REC_LID_LO], current.record[REC_RID_HI:REC_RID_LO]};
        cluster = root & ((field > 12'd1) | current.record[REC_LMEM] | current.record[REC_RMEM]);
        odd = cluster & answer;
        boundary = cluster & current.growth[GRW_CBND];
      end

      // W and S at the far ends of forest edges, none across the upper face
      CMD_LINKS: begin
        items = {current.growth[PEEL_N] & has_north, current.growth[PEEL_E]};
      end

      // a leaf sends its charge over its only edge
      CMD_LEAVES: begin
        if (single_edge(edges)) begin
          updated = remove_edge(current, leaf_dir);
          updated.growth[PEEL_CHARGE] = 1'b0;
          write = 1'b1;
          items[1] = 1'b1;
          payload = {4'd0, leaf_dir, current.growth[PEEL_CHARGE], side_rid(current, leaf_dir[0])};
        end
      end

      CMD_CHECK: begin
        residual = current.growth[PEEL_CHARGE];
      end

      default: begin
      end
    endcase
  end

endmodule
