// Network request or sequencer command on one vertex.
module wsu_bank_vertex_op
  import wsu_pkg::*;
  import wsu_bank_pkg::*;
(
  input  pipe_op_t op,
  input  lane_t current,
  output lane_t updated,
  output logic write,
  output logic forward_valid,
  output msg_t forward,
  output logic halve_valid,
  output msg_t halve,
  output logic response_valid,
  output msg_t response,
  output logic [1:0] update_valid,
  output upd_t [1:0] update,
  output logic face_update,                    // update 1 is the face edge's toggle
  output logic [1:0] items,
  output logic [PAYLOAD_W-1:0] payload,
  output logic linked,
  output logic grew
);

  msg_t message;
  logic root;
  logic [SIZE_W-1:0] field;
  logic [SIZE_W:0] size_sum;
  logic [SIZE_W-1:0] merged_size;
  logic cluster_parity;
  logic cluster_boundary;
  logic [1:0] edge_state;
  logic [1:0] grown_state;

  // peel receive
  logic [2:0] in_dir;
  logic [5:0] edges;
  logic present;
  lane_t removed;
  logic charge;
  logic [5:0] remaining;
  logic leaf;
  logic [2:0] leaf_dir;
  logic face_leaf;
  lane_t sent;
  upd_t toggle;
  upd_t vpeel;

  assign message = op.msg;
  assign root = current.record[REC_ROOT];
  assign field = current.record[REC_FIELD_HI:REC_FIELD_LO];
  assign size_sum = {1'b0, field} + {1'b0, message.num};
  assign merged_size = size_sum[SIZE_W] ? {SIZE_W{1'b1}} : size_sum[SIZE_W-1:0];
  assign cluster_parity = current.growth[GRW_CPAR];
  assign cluster_boundary = current.growth[GRW_CBND];
  assign edge_state = message.flag ? current.growth[GRW_N_HI:GRW_N_LO] : current.growth[GRW_E_HI:GRW_E_LO];
  assign grown_state = edge_state[1] ? edge_state : (edge_state[0] ? EDGE_FULL : EDGE_HALF);

  // A release takes the face edge away as a peel from the face node, S in round 0 and N in round 63.
  always_comb begin
    if (!op.command) begin
      in_dir = message.num[2:0];
    end else if (message.op == CMD_RELEASE) begin
      in_dir = bottom_row(message.va[11:6]) ? DIR_S : DIR_N;
    end else begin
      in_dir = {2'b10, message.side};
    end
  end

  assign edges = peel_edges(current);
  assign present = edges[in_dir];
  assign removed = remove_edge(current, in_dir);
  assign charge = current.growth[PEEL_CHARGE] ^ message.par;
  assign remaining = peel_edges(removed);
  assign leaf = single_edge(remaining);
  assign leaf_dir = edge_index(remaining);
  assign face_leaf = (top_row(message.va[11:6]) & remaining[DIR_N]) |
                     (bottom_row(message.va[11:6]) & remaining[DIR_S]);

  always_comb begin
    sent = remove_edge(removed, leaf_dir);
    sent.growth[PEEL_CHARGE] = 1'b0;
  end

  // crossing edges toggle at their own vertex, in-plane edges at the owner
  always_comb begin
    toggle = '0;
    toggle.op = UPD_TOGGLE;
    if (op.command) begin
      toggle.vertex = message.va;
      toggle.edge_code = message.side ? EDGE_R : EDGE_L;
    end else begin
      toggle.vertex = in_dir[1] ? message.vb : message.va;
      toggle.edge_code = {1'b0, in_dir[0]};
    end
  end

  always_comb begin
    vpeel = '0;
    vpeel.op = UPD_VPEEL;
    vpeel.vertex = message.va;
    vpeel.edge_code = leaf_dir[0] ? EDGE_R : EDGE_L;
    vpeel.side = leaf_dir[0];
    vpeel.rid = side_rid(current, leaf_dir[0]);
    vpeel.charge = charge;
  end

  always_comb begin
    updated = current;
    write = 1'b0;
    forward_valid = 1'b0;
    forward = message;
    halve_valid = 1'b0;
    halve = '0;
    response_valid = 1'b0;
    response = message;
    update_valid = 2'b00;
    update = {vpeel, toggle};
    face_update = 1'b0;
    items = 2'b00;
    payload = '0;
    linked = 1'b0;
    grew = 1'b0;

    if (op.command) begin
      case (message.op)

        // member bit of a new decoder root, then its charge to the cluster
        CMD_NEWROOT: begin
          write = 1'b1;
          if (message.side) begin
            updated.record[REC_RMEM] = 1'b1;
            updated.record[REC_RID_HI:REC_RID_LO] = message.rid;
          end else begin
            updated.record[REC_LMEM] = 1'b1;
            updated.record[REC_LID_HI:REC_LID_LO] = message.rid;
          end
          if (root) begin
            updated.growth[GRW_CPAR] = cluster_parity ^ message.par;
            updated.growth[GRW_CBND] = cluster_boundary | message.bnd;
          end else begin
            items[0] = 1'b1;
            payload = {4'd0, field};
          end
        end

        // a child record is a union with the mapped vertex
        CMD_CHILD: begin
          items[0] = 1'b1;
          payload = {3'd0, root, field};
        end

        // decoder root or face node peeled its edge to this vertex
        CMD_VPEEL, CMD_RELEASE: begin
          if (present) begin
            write = 1'b1;
            updated = removed;
            updated.growth[PEEL_CHARGE] = charge;
            items[0] = message.par;
            if (leaf) begin
              updated = sent;
              items[1] = 1'b1;
              payload = {4'd0, leaf_dir, charge, side_rid(current, leaf_dir[0])};
            end
          end
        end

        default: begin
        end
      endcase
    end else begin
      case (message.op)

        // find hop with path halving
        REQ_FIND: begin
          if (root) begin
            response_valid = 1'b1;
            response.op = RSP_FOUND;
            response.num = field;
            response.par = cluster_parity;
            response.bnd = cluster_boundary;
          end else begin
            forward_valid = 1'b1;
            forward.va = field;
            forward.vb = message.flag ? field : message.va;
            forward.flag = ~message.flag;
            halve_valid = message.flag;
            halve.op = REQ_HALVE;
            halve.va = message.vb;
            halve.vb = field;
          end
        end

        REQ_HALVE: begin
          if (!root) begin
            write = 1'b1;
            updated.record[REC_FIELD_HI:REC_FIELD_LO] = message.vb;
          end
        end

        // compare-and-set link
        REQ_LINK: begin
          response_valid = 1'b1;
          response.num = field;
          response.par = cluster_parity;
          response.bnd = cluster_boundary;
          if (root && field == message.num) begin
            write = 1'b1;
            linked = 1'b1;
            updated.record[REC_ROOT] = 1'b0;
            updated.record[REC_FIELD_HI:REC_FIELD_LO] = message.vb;
            response.op = RSP_LINK_OK;
          end else begin
            response.op = RSP_LINK_FAIL;
          end
        end

        // merge-add, following parents
        REQ_MERGE: begin
          if (root) begin
            write = 1'b1;
            updated.record[REC_FIELD_HI:REC_FIELD_LO] = merged_size;
            updated.growth[GRW_CPAR] = cluster_parity ^ message.par;
            updated.growth[GRW_CBND] = cluster_boundary | message.bnd;
            response_valid = 1'b1;
            response.op = RSP_MERGE_OK;
          end else begin
            forward_valid = 1'b1;
            forward.va = field;
          end
        end

        REQ_GROW: begin
          write = 1'b1;
          grew = ~edge_state[1];
          if (message.flag) begin
            updated.growth[GRW_N_HI:GRW_N_LO] = grown_state;
            updated.growth[GRW_NPEND] = current.growth[GRW_NPEND] | (edge_state == EDGE_HALF);
          end else begin
            updated.growth[GRW_E_HI:GRW_E_LO] = grown_state;
            updated.record[REC_EPEND] = current.record[REC_EPEND] | (edge_state == EDGE_HALF);
          end
        end

        REQ_SETWS: begin
          write = 1'b1;
          if (message.flag) begin
            updated.growth[PEEL_S] = 1'b1;
          end else begin
            updated.growth[PEEL_W] = 1'b1;
          end
        end

        // peel receive, then forward as a leaf or end the chain
        REQ_PEEL: begin
          response_valid = 1'b1;
          response.op = RSP_PEEL_END;
          if (present) begin
            write = 1'b1;
            updated = removed;
            updated.growth[PEEL_CHARGE] = charge;
            update_valid[0] = message.par;
            if (leaf) begin
              updated = sent;
              if (leaf_dir[2]) begin
                update_valid[1] = 1'b1;
              end else if (face_leaf) begin
                update_valid[1] = charge;
                face_update = 1'b1;
              end else begin
                response_valid = 1'b0;
                forward_valid = 1'b1;
                forward.va = neighbour(message.va, leaf_dir);
                forward.vb = message.va;
                forward.num = {9'd0, leaf_dir ^ 3'd2};
                forward.par = charge;
              end
            end
          end else begin
            update_valid[0] = message.par & (message.va < message.vb);
          end
        end

        REQ_SETBITS: begin
          write = 1'b1;
          case (message.num[1:0])
            SET_ACTIVE: updated.growth[GRW_ACTIVE] = message.par;
            SET_E_FOREST: updated.growth[GRW_E_HI:GRW_E_LO] = EDGE_FOREST;
            SET_N_FOREST: updated.growth[GRW_N_HI:GRW_N_LO] = EDGE_FOREST;
            default: begin
              if (message.side) begin
                updated.record[REC_RMEM] = 1'b1;
                updated.record[REC_RID_HI:REC_RID_LO] = message.rid;
              end else begin
                updated.record[REC_LMEM] = 1'b1;
                updated.record[REC_LID_HI:REC_LID_LO] = message.rid;
              end
            end
          endcase
        end

        default: begin
        end
      endcase
    end
  end

endmodule
