// One decoder side with its stream, root-seen map, root map and the pipeline of root-map operations.
module wsu_ingress_side
  import wsu_pkg::*;
#(
  parameter logic SIDE = 1'b0
) (
  input  logic clk,
  input  logic reset_n,
  input  logic port_reset_n,
  input  logic scan_en,

  // DECODER STREAM
  input  logic stream_valid,
  output logic stream_ready,
  input  logic [255:0] stream_data,
  input  logic stream_last,

  // WINDOW CONTROL
  input  logic window_open,
  input  logic peel_clear,
  input  logic peel_armed,
  input  logic release_start,
  output logic release_done,
  output logic release_sent,
  output logic record_taken,
  output logic record_ignored,
  output logic load_busy,
  output logic busy,
  output logic boundary_any,

  // ROOT UPDATES
  input  logic update_valid,
  input  logic update_peel,
  input  logic [ROOT_ID_W-1:0] update_root,
  input  logic [VERTEX_W-1:0] update_vertex,
  input  logic update_charge,
  output logic update_pop,

  // CROSSING TOGGLES
  output logic cross_valid,
  output logic [VERTEX_W-1:0] cross_vertex,
  input  logic cross_pop,

  // RECORD OPERATIONS
  output logic record_valid,
  output logic [REC_W-1:0] record_data,
  input  logic record_pop
);

  localparam int RECORD_DEPTH = 4;
  localparam int CROSS_DEPTH = 2;
  localparam int DEGREE_W = 13;
  localparam int QUEUED_W = 2 + 2 * VERTEX_W + ROOT_ID_W + 2;

  // STREAM
  logic slot_room;
  logic slot_room_next;
  logic slot_take;
  logic slot_valid;
  logic slot_full;
  logic [VERTEX_W-1:0] slot_vertex;
  logic [ROOT_ID_W-1:0] slot_root;
  logic slot_parity;
  logic slot_boundary;
  logic stream_busy;

  wsu_ingress_stream u_stream (
    .clk(clk),
    .reset_n(reset_n),
    .port_reset_n(port_reset_n),
    .scan_en(scan_en),
    .window_open(window_open),
    .stream_valid(stream_valid),
    .stream_ready(stream_ready),
    .stream_data(stream_data),
    .stream_last(stream_last),
    .slot_room(slot_room),
    .slot_room_next(slot_room_next),
    .slot_take(slot_take),
    .slot_valid(slot_valid),
    .slot_full(slot_full),
    .slot_vertex(slot_vertex),
    .slot_root(slot_root),
    .slot_parity(slot_parity),
    .slot_boundary(slot_boundary),
    .busy(stream_busy)
  );

  assign record_taken = slot_take & slot_valid & slot_full;
  assign record_ignored = slot_take & slot_valid & !slot_full;

  // ROOT-SEEN MAP
  logic [255:0] seen;
  logic seen_enable;
  logic seen_clk;

  assign seen_enable = record_taken | window_open | !reset_n;

  wsu_clock_gate u_seen_gate (
    .clk(clk),
    .enable(seen_enable),
    .scan_en(scan_en),
    .gated_clk(seen_clk)
  );

  always_ff @(posedge seen_clk) begin
    if (!reset_n || window_open) begin
      seen <= '0;
    end else begin
      seen[slot_root] <= 1'b1;
    end
  end

  // LOAD STAGE
  logic load_valid;
  logic load_new;
  logic [ROOT_ID_W-1:0] load_root;
  logic [VERTEX_W-1:0] load_vertex;
  logic load_parity;
  logic load_boundary;
  logic [31:0] load_entry;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= record_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (record_taken) begin
      load_new <= !seen[slot_root];
      load_root <= slot_root;
      load_vertex <= slot_vertex;
      load_parity <= slot_parity;
      load_boundary <= slot_boundary;
    end
  end

  // new root entry, peel fields zero
  assign load_entry = {5'd0, load_boundary, load_parity, {DEGREE_W{1'b0}}, load_vertex};

  // PIPELINE REGISTERS
  logic compute_load;
  logic compute_new;
  logic compute_rmw;
  logic compute_degree;
  logic compute_peel;
  logic compute_send;
  logic compute_release;
  logic compute_from_write;
  logic compute_from_retire;
  logic [ROOT_ID_W-1:0] compute_root;
  logic [VERTEX_W-1:0] compute_vertex;
  logic compute_charge;
  logic compute_parity;
  logic compute_boundary;

  logic write_valid;
  logic write_enable;
  logic write_pick;
  logic write_release;
  logic write_send;
  logic write_cross;
  logic write_pending;
  logic write_boundary;
  logic [ROOT_ID_W-1:0] write_root;
  logic [26:0] write_entry;                    // the result before a leaf send clears it
  logic [26:0] write_result;
  logic [VERTEX_W-1:0] write_vertex;
  logic [VERTEX_W-1:0] write_sum;
  logic write_charge;

  logic retire_valid;
  logic [26:0] retire_entry;

  // ISSUE
  logic pick_valid;
  logic [ROOT_ID_W-1:0] pick_root;
  logic pick_release;
  logic pending_any;
  logic load_active;
  logic [ROOT_ID_W-1:0] candidate_root;
  logic hit_compute;
  logic hit_write;
  logic candidate_ok;
  logic update_cross;
  logic update_go;
  logic pick_go;
  logic issue_rmw;
  logic issue_read;
  logic record_room;
  logic cross_room;

  // Root-map operations wait while a load is active, so a load record never meets a write-back on the port.
  assign load_active = stream_busy | load_valid;
  assign candidate_root = update_valid ? update_root : pick_root;
  assign hit_compute = compute_rmw & (candidate_root == compute_root);
  assign hit_write = write_valid & (candidate_root == write_root);
  assign candidate_ok = !load_active & (hit_compute | hit_write | !write_enable);
  assign update_cross = update_peel & update_charge;
  assign update_go = update_valid & candidate_ok & (!update_cross | cross_room);
  assign pick_go = !update_valid & pick_valid & candidate_ok & record_room;
  assign issue_rmw = update_go | pick_go;
  assign issue_read = issue_rmw & !hit_compute & !hit_write;
  assign update_pop = update_go;

  // ROOT MAP
  logic map_enable;
  logic map_write;
  logic [ROOT_ID_W-1:0] map_address;
  logic [31:0] map_write_data;
  logic [31:0] map_read_data;

  assign map_enable = write_enable | load_valid | issue_read;
  assign map_write = write_enable | (load_valid & load_new);
  assign map_address = write_enable ? write_root : (load_valid ? load_root : candidate_root);
  assign map_write_data = write_enable ? {5'd0, write_result} : load_entry;

  wsu_sram_256x32 u_root_map (
    .clk(clk),
    .enable(map_enable),
    .write(map_write),
    .address(map_address),
    .write_data(map_write_data),
    .read_data(map_read_data)
  );

  // COMPUTE STAGE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compute_load <= 1'b0;
      compute_rmw <= 1'b0;
    end else begin
      compute_load <= load_valid;
      compute_rmw <= issue_rmw;
    end
  end

  // The operand registers load every cycle, and the valid bits above qualify them.
  always_ff @(posedge clk) begin
    if (load_valid) begin
      compute_new <= load_new;
      compute_parity <= load_parity;
      compute_boundary <= load_boundary;
    end
    compute_root <= load_valid ? load_root : candidate_root;
    compute_vertex <= load_valid ? load_vertex : update_vertex;
    compute_degree <= update_valid & !update_peel;
    compute_peel <= update_valid & update_peel;
    compute_send <= !update_valid;
    compute_release <= pick_release;
    compute_charge <= update_charge;
    compute_from_write <= hit_compute;
    compute_from_retire <= !hit_compute & hit_write;
  end

  // FORWARDING AND ENTRY UPDATE
  // The entry that the previous operation is writing back, or the one written the cycle before, is newer than the
  // SRAM.
  logic [26:0] old_entry;
  logic [VERTEX_W-1:0] old_sum;
  logic [DEGREE_W-1:0] old_degree;
  logic old_charge;
  logic old_boundary;
  logic degree_zero;
  logic degree_one;
  logic degree_two;
  logic [DEGREE_W-1:0] degree_step;
  logic send;
  logic [VERTEX_W-1:0] new_sum;
  logic [DEGREE_W-1:0] new_degree;
  logic new_charge;
  logic new_one;

  assign old_entry = compute_from_write ? write_result
    : (compute_from_retire ? retire_entry : map_read_data[26:0]);
  assign old_sum = old_entry[11:0];
  assign old_degree = old_entry[24:12];
  assign old_charge = old_entry[25];
  assign old_boundary = old_entry[26];
  assign degree_zero = old_degree == 13'd0;
  assign degree_one = old_degree == 13'd1;
  assign degree_two = old_degree == 13'd2;
  assign degree_step = compute_peel ? old_degree - 1'b1 : old_degree + 1'b1;
  assign send = compute_send & degree_one & (old_boundary == compute_release);

  // A first member replaces the mapped vertex, since the member sum of a root of degree 0 is 0.
  // A peel message for a root of degree 0 crossed the root's own, so the root applies its toggle and keeps its charge.
  // A root that has sent its leaf has degree 0, so no separate sent bit is kept in the entry.
  always_comb begin
    new_sum = old_sum;
    new_degree = old_degree;
    new_charge = old_charge;
    new_one = degree_one;
    if (compute_degree) begin
      new_sum = degree_zero ? compute_vertex : old_sum ^ compute_vertex;
      new_degree = degree_step;
      new_one = degree_zero;
    end
    if (compute_peel && !degree_zero) begin
      new_sum = old_sum ^ compute_vertex;
      new_degree = degree_step;
      new_charge = old_charge ^ compute_charge;
      new_one = degree_two;
    end
  end

  // WRITE STAGE
  // A write-back is dropped when the next operation works on the same root, because that one writes the newer entry.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      write_enable <= 1'b0;
      retire_valid <= 1'b0;
    end else begin
      write_valid <= compute_rmw;
      write_enable <= compute_rmw & !(issue_rmw & hit_compute);
      retire_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (compute_rmw) begin
      write_root <= compute_root;
      write_entry <= {old_boundary, new_charge, new_degree, new_sum};
      write_pending <= new_one & !old_boundary & !(compute_send & !compute_release);
      write_boundary <= new_one & old_boundary & !(compute_send & compute_release);
      write_pick <= compute_send;
      write_release <= compute_release;
      write_send <= send;
      write_cross <= compute_peel & compute_charge;
      write_vertex <= compute_vertex;
      write_sum <= old_sum;
      write_charge <= old_charge;
    end
    if (write_valid) begin
      retire_entry <= write_result;
    end
  end

  // A leaf send leaves the boundary bit alone and clears the rest. It is applied here rather than in the compute
  // stage, to keep the logic after the SRAM read short.
  assign write_result = {write_entry[26], write_send ? 26'd0 : write_entry[25:0]};

  assign release_done = write_valid & write_pick & write_release;
  assign release_sent = write_send;

  // LEAF MAPS
  wsu_ingress_peel u_peel (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .clear(peel_clear),
    .armed(peel_armed),
    .release_start(release_start),
    .update_valid(write_valid),
    .update_root(write_root),
    .update_pending(write_pending),
    .update_boundary(write_boundary),
    .pick_take(pick_go),
    .pick_valid(pick_valid),
    .pick_root(pick_root),
    .pick_release(pick_release),
    .pending_any(pending_any),
    .boundary_any(boundary_any)
  );

  // RECORD QUEUE
  // Load records enter from the compute stage and leaf records from the write stage. The two never meet, because
  // loads and leaves belong to different phases of a window.
  logic [2:0] record_reserved;
  logic [2:0] record_reserved_next;
  logic record_push;
  logic [QUEUED_W-1:0] record_push_data;
  logic [QUEUED_W-1:0] record_head;
  logic head_vpeel;
  logic head_child;
  logic [VERTEX_W-1:0] head_va;
  logic [VERTEX_W-1:0] head_vb;
  logic [ROOT_ID_W-1:0] head_root;
  logic head_parity;
  logic head_boundary;
  rec_t record;

  assign record_push = compute_load | (write_valid & write_send);
  assign record_push_data = compute_load
    ? {1'b0, !compute_new, compute_vertex, compute_new ? compute_vertex : map_read_data[11:0], compute_root,
       compute_parity, compute_boundary}
    : {1'b1, 1'b0, write_sum, {VERTEX_W{1'b0}}, write_root, write_charge, 1'b0};

  wsu_ingress_fifo #(
    .WIDTH(QUEUED_W),
    .DEPTH(RECORD_DEPTH)
  ) u_records (
    .clk(clk),
    .reset_n(reset_n),
    .push(record_push),
    .push_data(record_push_data),
    .pop(record_pop),
    .head_valid(record_valid),
    .head_data(record_head)
  );

  assign {head_vpeel, head_child, head_va, head_vb, head_root, head_parity, head_boundary} = record_head;

  always_comb begin
    record = '0;
    record.op = head_vpeel ? REC_VPEEL : (head_child ? REC_CHILD : REC_NEWROOT);
    record.va = head_va;
    record.vb = head_vb;
    record.side = SIDE;
    record.rid = head_root;
    record.par = head_parity;
    record.bnd = head_boundary;
  end

  assign record_data = record;

  // Every record in flight holds a place in the queue, so the pipeline never waits on the sequencer once started.
  assign record_reserved_next = record_reserved + {2'd0, record_taken | pick_go} - {2'd0, record_pop}
    - {2'd0, write_valid & write_pick & !write_send};
  assign record_room = record_reserved != 3'(RECORD_DEPTH);
  assign slot_room_next = (record_reserved_next != 3'(RECORD_DEPTH)) & !issue_rmw;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_reserved <= 3'd0;
      slot_room <= 1'b0;
    end else begin
      record_reserved <= record_reserved_next;
      slot_room <= slot_room_next;
    end
  end

  // CROSSING QUEUE
  logic [1:0] cross_reserved;

  assign cross_room = cross_reserved != 2'(CROSS_DEPTH);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cross_reserved <= 2'd0;
    end else begin
      cross_reserved <= cross_reserved + {1'b0, update_go & update_cross} - {1'b0, cross_pop};
    end
  end

  wsu_ingress_fifo #(
    .WIDTH(VERTEX_W),
    .DEPTH(CROSS_DEPTH)
  ) u_crossings (
    .clk(clk),
    .reset_n(reset_n),
    .push(write_valid & write_cross),
    .push_data(write_vertex),
    .pop(cross_pop),
    .head_valid(cross_valid),
    .head_data(cross_vertex)
  );

  // STATUS
  assign load_busy = stream_busy | load_valid | compute_load;
  assign busy = load_busy | compute_rmw | write_valid | retire_valid | record_valid | cross_valid | pick_valid
    | (peel_armed & pending_any);

endmodule
