// Decoder streams, root maps, correction bitmap and correction stream.
module wsu_ingress
  import wsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [2:0] scan_in,
  output logic [2:0] scan_out,

  // LEFT DECODER
  input  logic lft_valid,
  output logic lft_ready,
  input  logic [255:0] lft_data,
  input  logic lft_last,

  // RIGHT DECODER
  input  logic rgt_valid,
  output logic rgt_ready,
  input  logic [255:0] rgt_data,
  input  logic rgt_last,

  // CORRECTIONS
  output logic cor_valid,
  input  logic cor_ready,
  output logic [127:0] cor_data,
  output logic cor_last,

  // SEQUENCER
  output logic rec_o_valid,
  output logic [REC_W-1:0] rec_o_data,
  input  logic rec_o_credit,
  output logic rec_o_idle,
  output logic rec_o_half_free,
  output logic [13:0] rec_o_records,
  output logic [13:0] rec_o_ignored,
  input  logic ctl_valid,
  input  logic [CTL_W-1:0] ctl_data,

  // CORRECTION UPDATES
  input  logic upd_i_valid,
  input  logic [UPD_W-1:0] upd_i_data,
  output logic upd_i_credit
);


  // RESET
  // The logic takes a local copy of the reset. Only the decoder and correction stream handshakes take the pin.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // SCAN
  assign scan_out = 3'b000;

  // SEQUENCER COMMANDS
  logic command_valid;
  logic [CTL_W-1:0] command_op;
  logic window_open;
  logic peel_start;
  logic release_command;
  logic drain_request;
  logic peel_clear;
  logic peel_armed;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= ctl_valid;
    end
  end

  always_ff @(posedge clk) begin
    command_op <= ctl_data;
  end

  assign window_open = command_valid & (command_op == CTL_WIN_START);
  assign peel_start = command_valid & (command_op == CTL_PEEL);
  assign release_command = command_valid & (command_op == CTL_RELEASE);
  assign drain_request = command_valid & (command_op == CTL_DRAIN);
  assign peel_clear = command_valid & (command_op == CTL_PREP);

  always_ff @(posedge clk) begin
    if (!reset_n || peel_clear) begin
      peel_armed <= 1'b0;
    end else if (peel_start) begin
      peel_armed <= 1'b1;
    end
  end

  // UPDATE INPUT
  localparam int ROOT_UPDATE_W = 2 + ROOT_ID_W + VERTEX_W;
  localparam int TOGGLE_W = VERTEX_W + 2;

  logic update_in_valid;
  upd_t update_in;
  logic update_is_toggle;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_in_valid <= 1'b0;
    end else begin
      update_in_valid <= upd_i_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_in <= upd_t'(upd_i_data);
  end

  assign update_is_toggle = update_in.op == UPD_TOGGLE;

  // UPDATE QUEUES
  // One queue per target, so a busy side never holds up the other side or the bitmap. UPD_VDEG and UPD_VPEEL go to
  // the side of their decoder root.
  logic [ROOT_UPDATE_W-1:0] root_update;
  logic left_update_valid;
  logic [ROOT_UPDATE_W-1:0] left_update;
  logic left_update_pop;
  logic right_update_valid;
  logic [ROOT_UPDATE_W-1:0] right_update;
  logic right_update_pop;
  logic toggle_valid;
  logic [TOGGLE_W-1:0] toggle;
  logic toggle_pop;

  assign root_update = {update_in.op == UPD_VPEEL, update_in.charge, update_in.rid, update_in.vertex};

  wsu_ingress_fifo #(
    .WIDTH(ROOT_UPDATE_W),
    .DEPTH(UPD_DEPTH)
  ) u_left_updates (
    .clk(clk),
    .reset_n(reset_n),
    .push(update_in_valid & !update_is_toggle & !update_in.side),
    .push_data(root_update),
    .pop(left_update_pop),
    .head_valid(left_update_valid),
    .head_data(left_update)
  );

  wsu_ingress_fifo #(
    .WIDTH(ROOT_UPDATE_W),
    .DEPTH(UPD_DEPTH)
  ) u_right_updates (
    .clk(clk),
    .reset_n(reset_n),
    .push(update_in_valid & !update_is_toggle & update_in.side),
    .push_data(root_update),
    .pop(right_update_pop),
    .head_valid(right_update_valid),
    .head_data(right_update)
  );

  wsu_ingress_fifo #(
    .WIDTH(TOGGLE_W),
    .DEPTH(UPD_DEPTH)
  ) u_toggles (
    .clk(clk),
    .reset_n(reset_n),
    .push(update_in_valid & update_is_toggle),
    .push_data({update_in.vertex, update_in.edge_code}),
    .pop(toggle_pop),
    .head_valid(toggle_valid),
    .head_data(toggle)
  );

  // UPDATE CREDITS
  // Up to three entries leave in one cycle, and the credits owed go back one a cycle.
  logic [1:0] credit_returns;
  logic [1:0] credits_owed;                    // at most 2, since the sender holds the other credits
  logic credit_pulse;

  assign credit_returns = {1'b0, left_update_pop} + {1'b0, right_update_pop} + {1'b0, toggle_pop};
  assign credit_pulse = (credits_owed != 2'd0) | (credit_returns != 2'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits_owed <= 2'd0;
      upd_i_credit <= 1'b0;
    end else begin
      credits_owed <= credits_owed + credit_returns - {1'b0, credit_pulse};
      upd_i_credit <= credit_pulse;
    end
  end

  // SIDES
  logic left_release_start;
  logic left_release_done;
  logic left_release_sent;
  logic left_taken;
  logic left_ignored;
  logic left_load_busy;
  logic left_busy;
  logic left_boundary_any;
  logic left_cross_valid;
  logic [VERTEX_W-1:0] left_cross_vertex;
  logic left_cross_pop;
  logic left_record_valid;
  logic [REC_W-1:0] left_record;
  logic left_record_pop;

  logic right_release_start;
  logic right_release_done;
  logic right_release_sent;
  logic right_taken;
  logic right_ignored;
  logic right_load_busy;
  logic right_busy;
  logic right_boundary_any;
  logic right_cross_valid;
  logic [VERTEX_W-1:0] right_cross_vertex;
  logic right_cross_pop;
  logic right_record_valid;
  logic [REC_W-1:0] right_record;
  logic right_record_pop;

  wsu_ingress_side #(
    .SIDE(1'b0)
  ) u_left (
    .clk(clk),
    .reset_n(reset_n),
    .port_reset_n(rst_n),
    .scan_en(scan_en),
    .stream_valid(lft_valid),
    .stream_ready(lft_ready),
    .stream_data(lft_data),
    .stream_last(lft_last),
    .window_open(window_open),
    .peel_clear(peel_clear),
    .peel_armed(peel_armed),
    .release_start(left_release_start),
    .release_done(left_release_done),
    .release_sent(left_release_sent),
    .record_taken(left_taken),
    .record_ignored(left_ignored),
    .load_busy(left_load_busy),
    .busy(left_busy),
    .boundary_any(left_boundary_any),
    .update_valid(left_update_valid),
    .update_peel(left_update[ROOT_UPDATE_W-1]),
    .update_charge(left_update[ROOT_UPDATE_W-2]),
    .update_root(left_update[VERTEX_W +: ROOT_ID_W]),
    .update_vertex(left_update[VERTEX_W-1:0]),
    .update_pop(left_update_pop),
    .cross_valid(left_cross_valid),
    .cross_vertex(left_cross_vertex),
    .cross_pop(left_cross_pop),
    .record_valid(left_record_valid),
    .record_data(left_record),
    .record_pop(left_record_pop)
  );

  wsu_ingress_side #(
    .SIDE(1'b1)
  ) u_right (
    .clk(clk),
    .reset_n(reset_n),
    .port_reset_n(rst_n),
    .scan_en(scan_en),
    .stream_valid(rgt_valid),
    .stream_ready(rgt_ready),
    .stream_data(rgt_data),
    .stream_last(rgt_last),
    .window_open(window_open),
    .peel_clear(peel_clear),
    .peel_armed(peel_armed),
    .release_start(right_release_start),
    .release_done(right_release_done),
    .release_sent(right_release_sent),
    .record_taken(right_taken),
    .record_ignored(right_ignored),
    .load_busy(right_load_busy),
    .busy(right_busy),
    .boundary_any(right_boundary_any),
    .update_valid(right_update_valid),
    .update_peel(right_update[ROOT_UPDATE_W-1]),
    .update_charge(right_update[ROOT_UPDATE_W-2]),
    .update_root(right_update[VERTEX_W +: ROOT_ID_W]),
    .update_vertex(right_update[VERTEX_W-1:0]),
    .update_pop(right_update_pop),
    .cross_valid(right_cross_valid),
    .cross_vertex(right_cross_vertex),
    .cross_pop(right_cross_pop),
    .record_valid(right_record_valid),
    .record_data(right_record),
    .record_pop(right_record_pop)
  );

  // WINDOW COUNTS
  always_ff @(posedge clk) begin
    if (!reset_n || window_open) begin
      rec_o_records <= 14'd0;
      rec_o_ignored <= 14'd0;
    end else begin
      rec_o_records <= rec_o_records + {13'd0, left_taken} + {13'd0, right_taken};
      rec_o_ignored <= rec_o_ignored + {13'd0, left_ignored} + {13'd0, right_ignored};
    end
  end

  // BITMAP AND DRAIN
  logic bitmap_busy;

  wsu_ingress_bitmap u_bitmap (
    .clk(clk),
    .reset_n(reset_n),
    .port_reset_n(rst_n),
    .scan_en(scan_en),
    .window_open(window_open),
    .drain_request(drain_request),
    .half_free(rec_o_half_free),
    .busy(bitmap_busy),
    .left_valid(left_cross_valid),
    .left_vertex(left_cross_vertex),
    .left_pop(left_cross_pop),
    .right_valid(right_cross_valid),
    .right_vertex(right_cross_vertex),
    .right_pop(right_cross_pop),
    .toggle_valid(toggle_valid),
    .toggle_vertex(toggle[TOGGLE_W-1:2]),
    .toggle_edge(toggle[1:0]),
    .toggle_pop(toggle_pop),
    .cor_valid(cor_valid),
    .cor_ready(cor_ready),
    .cor_data(cor_data),
    .cor_last(cor_last)
  );

  // LOAD END AND RELEASE ANSWERS
  // Both wait until the sides' record queues are empty, so they reach the sequencer after the records they follow.
  // Readiness is registered, which is safe because no further record of the window can appear once it holds.
  localparam logic [1:0] RELEASE_IDLE = 2'd0;
  localparam logic [1:0] RELEASE_WAIT = 2'd1;
  localparam logic [1:0] RELEASE_ANSWER = 2'd2;

  logic load_end_wait;
  logic [1:0] release_state;
  logic answer_par;
  logic records_empty;
  logic control_ready;
  logic send_control;
  rec_t control_record;

  assign records_empty = !left_record_valid & !right_record_valid;
  assign left_release_start = release_command & (release_state == RELEASE_IDLE) & left_boundary_any;
  assign right_release_start = release_command & (release_state == RELEASE_IDLE) & !left_boundary_any
    & right_boundary_any;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_end_wait <= 1'b0;
      release_state <= RELEASE_IDLE;
      answer_par <= 1'b0;
      control_ready <= 1'b0;
    end else begin
      if (window_open) begin
        load_end_wait <= 1'b1;
      end else if (send_control) begin
        load_end_wait <= 1'b0;
      end
      case (release_state)
        RELEASE_IDLE: begin
          if (release_command) begin
            release_state <= (left_boundary_any | right_boundary_any) ? RELEASE_WAIT : RELEASE_ANSWER;
            answer_par <= 1'b0;
          end
        end
        RELEASE_WAIT: begin
          if (left_release_done || right_release_done) begin
            release_state <= RELEASE_ANSWER;
            answer_par <= left_release_done ? left_release_sent : right_release_sent;
          end
        end
        default: begin
          if (send_control && !load_end_wait) begin
            release_state <= RELEASE_IDLE;
          end
        end
      endcase
      control_ready <= !send_control & records_empty
        & ((load_end_wait & !left_load_busy & !right_load_busy) | (release_state == RELEASE_ANSWER));
    end
  end

  always_comb begin
    control_record = '0;
    control_record.op = load_end_wait ? REC_LOAD_END : REC_RELEASED;
    control_record.par = !load_end_wait & answer_par;
  end

  // RECORD OUTPUT
  // Control answers first, then the two sides in turn, each while a credit is held. The data register follows the
  // chosen source every cycle and is read only with rec_o_valid, so credits gate the valid bit and the pops alone.
  logic [2:0] credits;
  logic credit_in;
  logic can_send;
  logic choose_left;
  logic source_valid;
  logic send_any;
  logic prefer_right;

  // A credit in its register counts at once, so four credits cover the four-cycle loop through the sequencer.
  assign can_send = (credits != 3'd0) | credit_in;
  assign choose_left = left_record_valid & (!right_record_valid | !prefer_right);
  assign source_valid = control_ready | left_record_valid | right_record_valid;
  assign send_any = can_send & source_valid;
  assign send_control = can_send & control_ready;
  assign left_record_pop = can_send & !control_ready & choose_left;
  assign right_record_pop = can_send & !control_ready & !choose_left & right_record_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_in <= 1'b0;
      credits <= 3'(REC_DEPTH);
      prefer_right <= 1'b0;
      rec_o_valid <= 1'b0;
    end else begin
      credit_in <= rec_o_credit;
      credits <= credits - {2'd0, send_any} + {2'd0, credit_in};
      if (left_record_pop) begin
        prefer_right <= 1'b1;
      end else if (right_record_pop) begin
        prefer_right <= 1'b0;
      end
      rec_o_valid <= send_any;
    end
  end

  always_ff @(posedge clk) begin
    rec_o_data <= control_ready ? control_record : (choose_left ? left_record : right_record);
  end

  // IDLE
  // A draining half is not counted, so back-pressure on the correction stream never holds up the next window.
  logic busy;

  assign busy = command_valid | update_in_valid | left_update_valid | right_update_valid | toggle_valid
    | left_busy | right_busy | bitmap_busy | load_end_wait | (release_state != RELEASE_IDLE) | rec_o_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rec_o_idle <= 1'b0;
    end else begin
      rec_o_idle <= !busy;
    end
  end

endmodule
