// One of four banks of the seam's union-find forest, with its find contexts and scans.
module wsu_bank
  import wsu_pkg::*;
  import wsu_bank_pkg::*;
#(
  parameter int FIND_CONTEXTS = 9
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [2:0] scan_in,
  output logic [2:0] scan_out,
  input  logic [1:0] bank_id,

  // REQUEST NETWORK
  output logic req_o_valid,
  output logic [MSG_W-1:0] req_o_data,
  input  logic req_o_credit,
  input  logic req_i_valid,
  input  logic [MSG_W-1:0] req_i_data,
  output logic req_i_credit,

  // RESPONSE NETWORK
  output logic rsp_o_valid,
  output logic [MSG_W-1:0] rsp_o_data,
  input  logic rsp_o_credit,
  input  logic rsp_i_valid,
  input  logic [MSG_W-1:0] rsp_i_data,
  output logic rsp_i_credit,

  // SEQUENCER
  input  logic cmd_valid,
  input  logic [CMD_W-1:0] cmd_data,
  output logic cmd_credit,
  output logic sts_idle,
  output logic sts_grew,
  output logic sts_face,
  output logic [10:0] sts_active,
  output logic [11:0] sts_links,
  output logic [10:0] sts_clusters,
  output logic [10:0] sts_odd,
  output logic [10:0] sts_boundary,
  output logic [10:0] sts_residual,

  // CORRECTION UPDATES
  output logic upd_o_valid,
  output logic [UPD_W-1:0] upd_o_data,
  input  logic upd_o_credit
);

  logic reset_n;

  // port registers
  logic req_o_credit_q;
  logic rsp_o_credit_q;
  logic upd_o_credit_q;
  logic rsp_valid_q;
  msg_t rsp_data_q;

  // command buffer and scans
  logic command_valid;
  cmd_t command;
  logic command_pop;
  logic command_op_valid;
  msg_t command_op;
  logic command_take;
  logic scanning;
  logic quiet;
  logic clear;

  // request buffer
  logic request_valid;
  msg_t request;
  logic request_take;

  // live-word map
  logic [WORD_W-1:0] live_word;
  logic live;
  logic live_set;
  logic [WORD_W-1:0] live_set_word;

  // SRAMs
  logic sram_enable;
  logic sram_write;
  logic [WORD_W-1:0] sram_address;
  word_t sram_write_data;
  word_t sram_read_data;
  logic [63:0] record_write [2];
  logic [63:0] record_read [2];
  logic [31:0] growth_write;
  logic [31:0] growth_read;

  // pipeline results
  logic forward_valid;
  msg_t forward;
  logic forward_credit;
  logic halve_valid;
  msg_t halve;
  logic [1:0] pipe_update_valid;
  upd_t [1:0] pipe_update;
  logic update_space;
  logic update_reserve;
  logic update_release;
  logic items_valid;
  item_set_t items;
  logic pipe_busy;
  logic count_link;
  logic count_grew;
  logic [2:0] count_active;
  logic [2:0] count_cluster;
  logic [2:0] count_odd;
  logic [2:0] count_boundary;
  logic [2:0] count_residual;

  // emitter
  logic [1:0] emitter_sets;
  logic emitter_request_valid;
  msg_t emitter_request;
  logic emitter_grant;
  logic emitter_update_valid;
  upd_t emitter_update;
  logic emitter_update_ready;
  logic start_valid;
  context_t start;
  logic start_ready;

  // contexts and outputs
  logic context_valid;
  msg_t context_request;
  logic context_grant;
  logic contexts_busy;
  logic query_active;
  logic output_busy;

  // time faces
  logic upper_open;
  logic [LANES-1:0] lower_forest;
  logic [LANES-1:0] lower_pending;
  logic [WORD_W-1:0] read_word;
  logic result_valid;
  logic result_command;
  logic [3:0] result_op;
  logic [WORD_W-1:0] result_word;
  word_t result_data;
  logic face_grew;
  logic release_valid;
  logic [WORD_W-1:0] release_word;
  logic [1:0] release_lane;

  // RESET AND PORT REGISTERS
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Input port registers have no reset, so that a transfer in the first cycle after the reset,
  // which the logic behind sees one cycle later, is not lost.
  always_ff @(posedge clk) begin
    req_o_credit_q <= req_o_credit;
    rsp_o_credit_q <= rsp_o_credit;
    upd_o_credit_q <= upd_o_credit;
    rsp_valid_q <= rsp_i_valid;
    rsp_data_q <= rsp_i_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_i_credit <= 1'b0;
      req_i_credit <= 1'b0;
      cmd_credit <= 1'b0;
    end else begin
      rsp_i_credit <= rsp_valid_q;
      req_i_credit <= request_take;
      cmd_credit <= command_pop;
    end
  end

  assign scan_out = 3'b000;

  // INPUT BUFFERS
  wsu_bank_fifo #(
    .WIDTH(CMD_W),
    .DEPTH(CMD_DEPTH)
  ) u_command_fifo (
    .clk(clk),
    .reset_n(reset_n),
    .push(cmd_valid),
    .push_data(cmd_data),
    .pop(command_pop),
    .valid(command_valid),
    .data(command)
  );

  wsu_bank_fifo #(
    .WIDTH(MSG_W),
    .DEPTH(NET_DEPTH)
  ) u_request_fifo (
    .clk(clk),
    .reset_n(reset_n),
    .push(req_i_valid),
    .push_data(req_i_data),
    .pop(request_take),
    .valid(request_valid),
    .data(request)
  );

  // COMMANDS, SCANS AND FIGURES
  wsu_bank_command u_command (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .bank_id(bank_id),
    .command_valid(command_valid),
    .command(command),
    .command_pop(command_pop),
    .op_valid(command_op_valid),
    .op(command_op),
    .op_take(command_take),
    .quiet(quiet),
    .scanning(scanning),
    .clear(clear),
    .release_valid(release_valid),
    .release_word(release_word),
    .release_lane(release_lane),
    .live_set(live_set),
    .live_set_word(live_set_word),
    .live_word(live_word),
    .live(live),
    .count_link(count_link),
    .count_grew(count_grew | face_grew),
    .count_active(count_active),
    .query_active(query_active),
    .count_cluster(count_cluster),
    .count_odd(count_odd),
    .count_boundary(count_boundary),
    .count_residual(count_residual),
    .sts_grew(sts_grew),
    .sts_active(sts_active),
    .sts_links(sts_links),
    .sts_clusters(sts_clusters),
    .sts_odd(sts_odd),
    .sts_boundary(sts_boundary),
    .sts_residual(sts_residual)
  );

  // SRAM PIPELINE
  wsu_bank_pipe u_pipe (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .bank_id(bank_id),
    .request_valid(request_valid),
    .request(request),
    .request_take(request_take),
    .command_valid(command_op_valid),
    .command(command_op),
    .command_take(command_take),
    .emitter_sets(emitter_sets),
    .live_word(live_word),
    .live(live),
    .live_set(live_set),
    .live_set_word(live_set_word),
    .sram_enable(sram_enable),
    .sram_write(sram_write),
    .sram_address(sram_address),
    .sram_write_data(sram_write_data),
    .sram_read_data(sram_read_data),
    .forward_valid(forward_valid),
    .forward(forward),
    .forward_credit(forward_credit),
    .halve_valid(halve_valid),
    .halve(halve),
    .update_valid(pipe_update_valid),
    .update(pipe_update),
    .update_space(update_space),
    .update_reserve(update_reserve),
    .update_release(update_release),
    .items_valid(items_valid),
    .items(items),
    .upper_open(upper_open),
    .lower_forest(lower_forest),
    .lower_pending(lower_pending),
    .read_word(read_word),
    .result_valid(result_valid),
    .result_command(result_command),
    .result_op(result_op),
    .result_word(result_word),
    .result_data(result_data),
    .rsp_o_valid(rsp_o_valid),
    .rsp_o_data(rsp_o_data),
    .rsp_o_credit(rsp_o_credit_q),
    .count_link(count_link),
    .count_grew(count_grew),
    .count_active(count_active),
    .count_cluster(count_cluster),
    .count_odd(count_odd),
    .count_boundary(count_boundary),
    .count_residual(count_residual),
    .busy(pipe_busy)
  );

  // RECORD AND GROWTH SRAMS
  // Record SRAM local[0] holds lanes 0 and 2 or 1 and 3 in its halves local[1], the growth SRAM a byte per lane.
  always_comb begin
    record_write[0] = {sram_write_data[2].record, sram_write_data[0].record};
    record_write[1] = {sram_write_data[3].record, sram_write_data[1].record};
    growth_write = {sram_write_data[3].growth, sram_write_data[2].growth,
                    sram_write_data[1].growth, sram_write_data[0].growth};
    sram_read_data[0] = {record_read[0][31:0], growth_read[7:0]};
    sram_read_data[1] = {record_read[1][31:0], growth_read[15:8]};
    sram_read_data[2] = {record_read[0][63:32], growth_read[23:16]};
    sram_read_data[3] = {record_read[1][63:32], growth_read[31:24]};
  end

  for (genvar s = 0; s < 2; s++) begin : g_record
    wsu_sram_256x64 u_record (
      .clk(clk),
      .enable(sram_enable),
      .write(sram_write),
      .address(sram_address),
      .write_data(record_write[s]),
      .read_data(record_read[s])
    );
  end

  wsu_sram_256x32 u_growth (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(growth_write),
    .read_data(growth_read)
  );

  // FOLLOW-UP ITEMS
  wsu_bank_emitter u_emitter (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .bank_id(bank_id),
    .push(items_valid),
    .push_set(items),
    .sets(emitter_sets),
    .request_valid(emitter_request_valid),
    .request(emitter_request),
    .request_grant(emitter_grant),
    .update_valid(emitter_update_valid),
    .update(emitter_update),
    .update_ready(emitter_update_ready),
    .start_valid(start_valid),
    .start(start),
    .start_ready(start_ready)
  );

  // TIME FACES
  wsu_bank_faces u_faces (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .clear(clear),
    .lower_closed(command.par),
    .upper_closed(command.bnd),
    .upper_open(upper_open),
    .read_word(read_word),
    .lower_forest(lower_forest),
    .lower_pending(lower_pending),
    .result_valid(result_valid),
    .result_command(result_command),
    .result_op(result_op),
    .result_word(result_word),
    .result_data(result_data),
    .grew(face_grew),
    .sts_face(sts_face),
    .release_valid(release_valid),
    .release_word(release_word),
    .release_lane(release_lane)
  );

  // CONTEXTS
  wsu_bank_contexts #(
    .CONTEXTS(FIND_CONTEXTS)
  ) u_contexts (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .bank_id(bank_id),
    .start_valid(start_valid),
    .start(start),
    .start_ready(start_ready),
    .response_valid(rsp_valid_q),
    .response(rsp_data_q),
    .send_valid(context_valid),
    .send(context_request),
    .send_grant(context_grant),
    .busy(contexts_busy),
    .query_active(query_active)
  );

  // OUTPUTS
  wsu_bank_output u_output (
    .clk(clk),
    .reset_n(reset_n),
    .forward_valid(forward_valid),
    .forward(forward),
    .forward_credit(forward_credit),
    .halve_valid(halve_valid),
    .halve(halve),
    .context_valid(context_valid),
    .context_request(context_request),
    .context_grant(context_grant),
    .emitter_valid(emitter_request_valid),
    .emitter_request(emitter_request),
    .emitter_grant(emitter_grant),
    .req_o_valid(req_o_valid),
    .req_o_data(req_o_data),
    .req_o_credit(req_o_credit_q),
    .pipe_update_valid(pipe_update_valid),
    .pipe_update(pipe_update),
    .update_reserve(update_reserve),
    .update_release(update_release),
    .update_space(update_space),
    .emitter_update_valid(emitter_update_valid),
    .emitter_update(emitter_update),
    .emitter_update_ready(emitter_update_ready),
    .upd_o_valid(upd_o_valid),
    .upd_o_data(upd_o_data),
    .upd_o_credit(upd_o_credit_q),
    .busy(output_busy)
  );

  // STATUS
  assign quiet = !scanning && !pipe_busy && emitter_sets == 2'd0 && !contexts_busy && !output_busy &&
                 !request_valid && !rsp_valid_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sts_idle <= 1'b0;
    end else begin
      sts_idle <= quiet && !command_valid;
    end
  end

endmodule
