// Sequencer commands, the live-word scans and the bank's status figures.
module wsu_bank_command
  import wsu_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic [1:0] bank_id,

  // COMMAND BUFFER HEAD
  input  logic command_valid,
  input  cmd_t command,
  output logic command_pop,

  // OPERATIONS TO THE PIPELINE
  output logic op_valid,
  output msg_t op,
  input  logic op_take,
  input  logic quiet,
  output logic scanning,
  output logic clear,

  // FACE RELEASE
  input  logic release_valid,
  input  logic [WORD_W-1:0] release_word,
  input  logic [1:0] release_lane,

  // LIVE-WORD MAP
  input  logic live_set,
  input  logic [WORD_W-1:0] live_set_word,
  input  logic [WORD_W-1:0] live_word,
  output logic live,

  // FIGURES
  input  logic count_link,
  input  logic count_grew,
  input  logic [2:0] count_active,
  input  logic query_active,
  input  logic [2:0] count_cluster,
  input  logic [2:0] count_odd,
  input  logic [2:0] count_boundary,
  input  logic [2:0] count_residual,
  output logic sts_grew,
  output logic [10:0] sts_active,
  output logic [11:0] sts_links,
  output logic [10:0] sts_clusters,
  output logic [10:0] sts_odd,
  output logic [10:0] sts_boundary,
  output logic [10:0] sts_residual
);

  logic point;
  logic scan;
  logic window_start;
  logic face_release;
  logic start_scan;
  logic start_release;
  logic [3:0] scan_op;
  logic [WORD_W-1:0] scan_word;
  logic [1:0] scan_lane;
  logic found;
  logic [WORD_W-1:0] found_word;

  // COMMAND DECODE
  assign point = command.op == CMD_NEWROOT || command.op == CMD_CHILD || command.op == CMD_VPEEL;
  assign scan = command.op == CMD_QUERY || command.op == CMD_GROW || command.op == CMD_UNION ||
                command.op == CMD_PREP || command.op == CMD_LINKS || command.op == CMD_LEAVES ||
                command.op == CMD_CHECK;
  assign window_start = command.op == CMD_WIN_START;
  assign face_release = command.op == CMD_RELEASE;

  // A new window waits until the bank is empty, since its map clear drops every word.
  assign start_scan = !scanning && command_valid && scan;
  assign start_release = !scanning && command_valid && face_release;
  assign clear = !scanning && command_valid && window_start && quiet;
  assign command_pop = !scanning && command_valid &&
                       (point ? op_take : (window_start ? quiet : 1'b1));

  // OPERATION
  // A release runs as a scan of one vertex, which keeps the face search out of the SRAM address path.
  always_comb begin
    op = '0;
    if (scanning) begin
      op.op = scan_op;
      op.va = {scan_word, scan_lane, bank_id};
    end else begin
      op.op = command.op;
      op.va = command.va;
      op.vb = command.vb;
      op.side = command.side;
      op.rid = command.rid;
      op.par = command.par;
      op.bnd = command.bnd;
    end
  end

  assign op_valid = scanning || (command_valid && point);

  // SCAN
  wsu_bank_live_map u_live_map (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .clear(clear),
    .set(live_set),
    .set_word(live_set_word),
    .lookup_word(live_word),
    .lookup(live),
    .search_first(!scanning),
    .search_word(scan_word),
    .found(found),
    .found_word(found_word)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scanning <= 1'b0;
      scan_op <= '0;
      scan_word <= '0;
      scan_lane <= '0;
    end else if (start_scan) begin
      scanning <= found;
      scan_op <= command.op;
      scan_word <= found_word;
      scan_lane <= '0;
    end else if (start_release) begin
      scanning <= release_valid;
      scan_op <= CMD_RELEASE;
      scan_word <= release_word;
      scan_lane <= release_lane;
    end else if (scanning && op_take) begin
      scanning <= found && scan_op != CMD_RELEASE;
      scan_word <= found_word;
    end
  end

  // FIGURES
  // grew clears with the query pass, so that grow requests from a bank that started first still count.
  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      sts_grew <= 1'b0;
      sts_active <= '0;
      sts_links <= '0;
      sts_clusters <= '0;
      sts_odd <= '0;
      sts_boundary <= '0;
      sts_residual <= '0;
    end else begin
      if (start_scan && command.op == CMD_QUERY) begin
        sts_grew <= 1'b0;
        sts_active <= '0;
      end else begin
        sts_grew <= sts_grew | count_grew;
        sts_active <= sts_active + 11'(count_active) + 11'(query_active);
      end
      sts_links <= sts_links + 12'(count_link);
      if (start_scan && command.op == CMD_PREP) begin
        sts_clusters <= '0;
        sts_odd <= '0;
        sts_boundary <= '0;
      end else begin
        sts_clusters <= sts_clusters + 11'(count_cluster);
        sts_odd <= sts_odd + 11'(count_odd);
        sts_boundary <= sts_boundary + 11'(count_boundary);
      end
      if (start_scan && command.op == CMD_CHECK) begin
        sts_residual <= '0;
      end else begin
        sts_residual <= sts_residual + 11'(count_residual);
      end
    end
  end

endmodule
