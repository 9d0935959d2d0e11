// Issue, read and result stages of the bank's SRAM pipeline, with the response output.
module wsu_bank_pipe
  import wsu_pkg::*;
  import wsu_bank_pkg::*;
#(
  parameter int BUFFER_ENTRIES = 4
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic [1:0] bank_id,

  // ISSUE SOURCES
  input  logic request_valid,
  input  msg_t request,
  output logic request_take,
  input  logic command_valid,
  input  msg_t command,
  output logic command_take,
  input  logic [1:0] emitter_sets,

  // LIVE-WORD MAP
  output logic [WORD_W-1:0] live_word,
  input  logic live,
  output logic live_set,
  output logic [WORD_W-1:0] live_set_word,

  // SRAMS
  output logic sram_enable,
  output logic sram_write,
  output logic [WORD_W-1:0] sram_address,
  output word_t sram_write_data,
  input  word_t sram_read_data,

  // RESULTS
  output logic forward_valid,
  output msg_t forward,
  input  logic forward_credit,
  output logic halve_valid,
  output msg_t halve,
  output logic [1:0] update_valid,
  output upd_t [1:0] update,
  input  logic update_space,
  output logic update_reserve,
  output logic update_release,
  output logic items_valid,
  output item_set_t items,

  // TIME FACES
  input  logic upper_open,
  input  logic [LANES-1:0] lower_forest,       // of the word in the read stage
  input  logic [LANES-1:0] lower_pending,
  output logic [WORD_W-1:0] read_word,
  output logic result_valid,
  output logic result_command,
  output logic [3:0] result_op,
  output logic [WORD_W-1:0] result_word,
  output word_t result_data,

  // RESPONSE NETWORK OUTPUT
  output logic rsp_o_valid,
  output logic [MSG_W-1:0] rsp_o_data,
  input  logic rsp_o_credit,

  // COUNTS
  output logic count_link,
  output logic count_grew,
  output logic [2:0] count_active,
  output logic [2:0] count_cluster,
  output logic [2:0] count_odd,
  output logic [2:0] count_boundary,
  output logic [2:0] count_residual,
  output logic busy
);

  localparam int COUNT_W = $clog2(BUFFER_ENTRIES + 1);

  // ISSUE STAGE
  logic request_response;
  logic request_updates;
  logic [2:0] response_credits;
  logic [COUNT_W-1:0] buffer_count;
  logic [COUNT_W:0] buffer_demand;
  logic buffer_room;
  logic [2:0] emitter_demand;
  logic emitter_room;
  logic request_ready;
  logic command_ready;
  logic prefer_command;
  logic issue;
  logic [BUFFER_ENTRIES-1:0] request_entries;
  logic [BUFFER_ENTRIES-1:0] command_entries;
  logic [BUFFER_ENTRIES-1:0] issue_entries;
  logic [BUFFER_ENTRIES-1:0] drain_select;
  logic issue_hit;
  logic drain;
  logic request_writes;
  logic command_writes;
  logic r_writes;
  pipe_op_t issue_op;
  logic [WORD_W-1:0] drain_word;
  word_t drain_data;

  // READ STAGE
  logic r_valid;
  pipe_op_t r_op;
  logic r_response;
  logic r_updates;
  logic [WORD_W-1:0] r_word;
  logic [1:0] r_lane;
  logic [WORD_W-1:0] issue_word;
  logic [BUFFER_ENTRIES-1:0] r_entries;
  logic r_ahead;
  logic r_live;
  logic s2_hit;
  word_t buffer_data;
  word_t merged;
  logic point;
  logic [3:0] scan_op;
  lane_t point_updated;
  logic point_write;
  logic point_forward_valid;
  msg_t point_forward;
  logic point_halve_valid;
  msg_t point_halve;
  logic point_response_valid;
  msg_t point_response;
  logic [1:0] point_update_valid;
  upd_t [1:0] point_update;
  logic point_face_update;
  logic [1:0] point_items;
  logic [PAYLOAD_W-1:0] point_payload;
  logic point_linked;
  logic point_grew;
  word_t lane_updated;
  logic [LANES-1:0] lane_write;
  logic [LANES-1:0][1:0] lane_items;
  logic [LANES-1:0] lane_face_items;
  logic [LANES-1:0][PAYLOAD_W-1:0] lane_payload;
  logic [LANES-1:0] lane_active;
  logic [LANES-1:0] lane_grew;
  logic [LANES-1:0] lane_cluster;
  logic [LANES-1:0] lane_odd;
  logic [LANES-1:0] lane_boundary;
  logic [LANES-1:0] lane_residual;
  word_t result;
  item_set_t result_items;
  logic [ITEMS-1:0] result_vector;
  logic [LANES-1:0][PAYLOAD_W-1:0] result_payload;

  // RESULT STAGE
  logic s2_valid;
  logic s2_command;
  logic s2_response;
  logic s2_updates;
  logic [WORD_W-1:0] s2_word;
  logic s2_write;
  word_t s2_data;
  logic s2_forward_valid;
  msg_t s2_forward;
  logic s2_halve_valid;
  msg_t s2_halve;
  logic s2_response_valid;
  msg_t s2_response_msg;
  logic [1:0] s2_update_valid;
  upd_t [1:0] s2_update;
  logic s2_face_update;
  item_set_t s2_items;
  logic s2_linked;
  logic s2_grew;
  logic [2:0] s2_active;
  logic [2:0] s2_cluster;
  logic [2:0] s2_odd;
  logic [2:0] s2_boundary;
  logic [2:0] s2_residual;
  logic returned;
  msg_t returned_msg;
  logic response_used;
  logic response_release;

  // ISSUE
  // Requests that may answer take a response credit now, so that a forward that
  // finds no request credit can always go back to its origin.
  assign request_response = request.op == REQ_FIND || request.op == REQ_LINK ||
                            request.op == REQ_MERGE || request.op == REQ_PEEL;
  assign request_updates = request.op == REQ_PEEL;
  assign request_writes = request.op != REQ_FIND;
  assign command_writes = command.op != CMD_LINKS && command.op != CMD_CHECK && command.op != CMD_CHILD;
  assign buffer_demand = (COUNT_W+1)'(buffer_count) + (COUNT_W+1)'(r_valid & r_writes) + (COUNT_W+1)'(s2_valid & s2_write);
  assign buffer_room = buffer_demand < (COUNT_W+1)'(BUFFER_ENTRIES);
  assign emitter_demand = 3'(emitter_sets) + 3'(r_valid & r_op.command) + 3'(s2_valid & (s2_items.items != '0));
  assign emitter_room = emitter_demand < 3'(PENDING_SETS);
  assign request_ready = request_valid && buffer_room && (!request_response || response_credits != 3'd0) &&
                         (!request_updates || update_space);
  assign command_ready = command_valid && buffer_room && emitter_room;
  assign request_take = request_ready && (!command_ready || !prefer_command);
  assign command_take = command_ready && (!request_ready || prefer_command);
  assign issue = request_take | command_take;
  // An operation whose word is buffered reads no SRAM, so the drain candidate can go beside it
  // unless it holds that word.
  assign issue_entries = command_take ? command_entries : request_entries;
  assign issue_hit = |issue_entries;
  assign drain = (drain_select != '0) && (!issue || (issue_hit && (issue_entries & drain_select) == '0));
  assign update_reserve = request_take & request_updates;

  always_comb begin
    issue_op.command = command_take;
    issue_op.msg = command_take ? command : request;
  end

  assign sram_enable = (issue & ~issue_hit) | drain;
  assign sram_write = drain;
  assign issue_word = issue_op.msg.va[11:4];
  assign sram_address = drain ? drain_word : issue_word;
  assign sram_write_data = drain_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prefer_command <= 1'b0;
    end else if (issue) begin
      prefer_command <= request_take;
    end
  end

  // RESPONSE CREDITS, net of reservations
  assign returned = s2_valid & s2_forward_valid & ~forward_credit;
  assign response_used = s2_response_valid | returned;
  assign response_release = s2_valid & s2_response & ~response_used;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_credits <= 3'(NET_DEPTH);
    end else begin
      response_credits <= response_credits - 3'(request_take & request_response) + 3'(rsp_o_credit) +
                          3'(response_release);
    end
  end

  // READ STAGE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      r_op <= issue_op;
      r_response <= request_take & request_response;
      r_updates <= update_reserve;
      r_writes <= command_take ? command_writes : request_writes;
      r_ahead <= r_valid && r_word == issue_word;
      r_entries <= issue_entries;
      r_live <= live;
    end
  end

  assign r_word = r_op.msg.va[11:4];
  assign r_lane = r_op.msg.va[3:2];
  assign live_word = issue_word;

  wsu_bank_write_buffer #(
    .ENTRIES(BUFFER_ENTRIES)
  ) u_write_buffer (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .request_word(request.va[11:4]),
    .command_word(command.va[11:4]),
    .request_entries(request_entries),
    .command_entries(command_entries),
    .lookup_select(r_entries),
    .lookup_data(buffer_data),
    .write_valid(s2_valid & s2_write),
    .write_word(s2_word),
    .write_data(s2_data),
    .drain(drain),
    .drain_select(drain_select),
    .drain_word(drain_word),
    .drain_data(drain_data),
    .count(buffer_count)
  );

  // newest value first, from the result ahead, the buffer, or the SRAM of a live word
  // The word compares ran at issue, which keeps them out of the SRAM read cycle.
  assign s2_hit = r_ahead & s2_write;

  always_comb begin
    if (s2_hit) begin
      merged = s2_data;
    end else if (r_entries != '0) begin
      merged = buffer_data;
    end else if (r_live) begin
      merged = sram_read_data;
    end else begin
      merged = {LANES{LANE_EMPTY}};
    end
  end

  // POINT OPERATION
  assign point = !r_op.command || r_op.msg.op == CMD_NEWROOT || r_op.msg.op == CMD_CHILD ||
                 r_op.msg.op == CMD_VPEEL || r_op.msg.op == CMD_RELEASE;
  assign scan_op = r_op.command ? r_op.msg.op : 4'd0;

  wsu_bank_vertex_op u_vertex_op (
    .op(r_op),
    .current(merged[r_lane]),
    .updated(point_updated),
    .write(point_write),
    .forward_valid(point_forward_valid),
    .forward(point_forward),
    .halve_valid(point_halve_valid),
    .halve(point_halve),
    .response_valid(point_response_valid),
    .response(point_response),
    .update_valid(point_update_valid),
    .update(point_update),
    .face_update(point_face_update),
    .items(point_items),
    .payload(point_payload),
    .linked(point_linked),
    .grew(point_grew)
  );

  // SCAN LANES
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [5:0] column;
    logic [5:0] row;

    assign column = {r_word[1:0], 2'(i), bank_id};
    assign row = r_word[7:2];

    wsu_bank_lane u_lane (
      .op(scan_op),
      .current(merged[i]),
      .has_east(column != 6'd63),
      .has_north(row != 6'd63),
      .has_west(column != 6'd0),
      .has_south(row != 6'd0),
      .upper_face(row == 6'd63 && upper_open),
      .lower_forest(lower_forest[i]),
      .lower_pending(lower_pending[i]),
      .updated(lane_updated[i]),
      .write(lane_write[i]),
      .items(lane_items[i]),
      .face_item(lane_face_items[i]),
      .payload(lane_payload[i]),
      .active(lane_active[i]),
      .grew(lane_grew[i]),
      .cluster(lane_cluster[i]),
      .odd(lane_odd[i]),
      .boundary(lane_boundary[i]),
      .residual(lane_residual[i])
    );
  end

  // RESULT
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      result[i] = (point && r_lane == 2'(i)) ? point_updated : lane_updated[i];
    end
  end

  always_comb begin
    result_items.op = r_op.msg.op;
    result_items.va = point ? r_op.msg.va : {r_word, 2'b00, bank_id};
    result_items.vb = r_op.msg.vb;
    result_items.side = r_op.msg.side;
    result_items.rid = r_op.msg.rid;
    result_items.par = r_op.msg.par;
    result_items.bnd = r_op.msg.bnd;
    result_items.items = result_vector;
    result_items.payload = result_payload;
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      result_payload[i] = point ? point_payload : lane_payload[i];
      if (point) begin
        result_vector[2*i +: 2] = (r_op.command && r_lane == 2'(i)) ? point_items : 2'b00;
        result_vector[2*LANES + i] = 1'b0;
      end else begin
        result_vector[2*i +: 2] = lane_items[i];
        result_vector[2*LANES + i] = lane_face_items[i];
      end
    end
  end

  // RESULT STAGE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid) begin
      s2_command <= r_op.command;
      s2_response <= r_response;
      s2_updates <= r_updates;
      s2_word <= r_word;
      s2_write <= point ? point_write : |lane_write;
      s2_data <= result;
      s2_forward_valid <= point_forward_valid;
      s2_forward <= point_forward;
      s2_halve_valid <= point_halve_valid;
      s2_halve <= point_halve;
      s2_response_valid <= point_response_valid;
      s2_response_msg <= point_response;
      s2_update_valid <= point_update_valid;
      s2_update <= point_update;
      s2_face_update <= point_face_update;
      s2_items <= result_items;
      s2_linked <= point_linked;
      s2_grew <= point ? point_grew : |lane_grew;
      s2_active <= 3'($countones(lane_active));
      s2_cluster <= 3'($countones(lane_cluster));
      s2_odd <= 3'($countones(lane_odd));
      s2_boundary <= 3'($countones(lane_boundary));
      s2_residual <= 3'($countones(lane_residual));
    end
  end

  // WRITES AND FOLLOW-UPS
  assign live_set = s2_valid & s2_write;
  assign live_set_word = s2_word;
  assign forward_valid = s2_valid & s2_forward_valid & forward_credit;
  assign forward = s2_forward;
  assign halve_valid = s2_valid & s2_halve_valid;
  assign halve = s2_halve;
  assign update_valid = {2{s2_valid}} & s2_update_valid;

  // The face toggle replaces the decoder-root update here, behind the result register.
  always_comb begin
    update = s2_update;
    if (s2_face_update) begin
      update[1] = face_toggle(s2_update[1].vertex);
    end
  end

  assign update_release = s2_valid & s2_updates;
  assign items_valid = s2_valid & s2_command & (s2_items.items != '0);
  assign items = s2_items;
  assign count_link = s2_valid & s2_linked;
  assign count_grew = s2_valid & s2_grew;
  assign count_active = s2_valid ? s2_active : 3'd0;
  assign count_cluster = s2_valid ? s2_cluster : 3'd0;
  assign count_odd = s2_valid ? s2_odd : 3'd0;
  assign count_boundary = s2_valid ? s2_boundary : 3'd0;
  assign count_residual = s2_valid ? s2_residual : 3'd0;

  // FACE TRACKING
  assign read_word = r_word;
  assign result_valid = s2_valid;
  assign result_command = s2_command;
  assign result_op = s2_items.op;
  assign result_word = s2_word;
  assign result_data = s2_data;

  // RESPONSE OUTPUT
  // A forward without a request credit goes back whole to its origin, op RSP_RET_*.
  always_comb begin
    returned_msg = s2_forward;
    returned_msg.op = {1'b1, s2_forward.op[2:0]};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_o_valid <= 1'b0;
      rsp_o_data <= '0;
    end else begin
      rsp_o_valid <= s2_valid & response_used;
      if (s2_valid & response_used) begin
        rsp_o_data <= returned ? returned_msg : s2_response_msg;
      end
    end
  end

  assign busy = r_valid | s2_valid | (buffer_count != '0) | rsp_o_valid;

endmodule
