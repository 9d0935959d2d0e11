// Window sequencer: record forwarding, growth rounds, peel and drain commands.
module wsu_sequencer
  import wsu_pkg::*;
#(
  parameter int CYCLES_W = 20
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // CONFIGURATION
  input  logic ctrl_enable,
  input  logic ctrl_close_first,
  input  logic [7:0] ctrl_max_rounds,
  input  logic [15:0] experiment_length,

  // BANKS
  output logic [3:0] cmd_valid,
  output logic [CMD_W-1:0] cmd_data,           // one bus for the four banks
  input  logic [3:0] cmd_credit,
  input  logic [3:0] sts_idle,
  input  logic [3:0] sts_grew,
  input  logic [3:0][10:0] sts_active,
  input  logic [3:0] sts_face,

  // INGRESS
  input  logic rec_valid,
  input  logic [REC_W-1:0] rec_data,
  output logic rec_credit,
  input  logic rec_idle,
  input  logic rec_half_free,
  output logic ctl_valid,
  output logic [CTL_W-1:0] ctl_data,

  // NETWORKS
  input  logic request_idle,
  input  logic response_idle,
  input  logic update_idle,

  // STREAM HANDSHAKES
  input  logic record_beat,                    // a decoder beat taken on either side
  input  logic correction_last,                // the cor_last beat taken

  // WINDOW FIGURES
  output logic window_done,                    // figures of the drained window are valid
  output logic [7:0] window_rounds,
  output logic [CYCLES_W-1:0] window_cycles,
  output logic window_stuck,
  output logic window_round_limit,
  output logic [15:0] window_number,           // window of the latest first beat
  output logic face_lower_closed,              // faces of that window
  output logic face_upper_closed,
  output logic status_busy,
  output logic status_draining
);

  localparam int CREDIT_W = $clog2(CMD_DEPTH + 1);
  localparam logic [2:0] QUIET_CYCLES = 3'd4;

  typedef enum logic [3:0] {
    STEP_START,
    STEP_LOAD,
    STEP_QUERY,
    STEP_GROW,
    STEP_UNION,
    STEP_CTL_PREP,
    STEP_PREP,
    STEP_LINKS,
    STEP_LEAVES,
    STEP_RELEASE,
    STEP_RELEASE_ANSWER,
    STEP_FACE,
    STEP_DRAIN
  } step_t;

  step_t step;
  step_t step_next;
  logic issue_bank;
  logic issue_ctl;
  logic [3:0] issue_banks;
  logic [3:0] bank_op;
  logic [CTL_W-1:0] ctl_op;
  logic set_stuck;
  logic set_round_limit;
  logic window_start;
  logic start_due;
  logic drain;

  logic head_valid;
  logic [REC_W-1:0] head_bits;
  rec_t head;
  logic [3:0] head_command;
  logic head_forward;
  cmd_t command;
  logic head_taken;
  logic forward;
  logic load_end;
  logic released;

  logic [3:0][CREDIT_W-1:0] credits;
  logic [3:0] bank_credit;
  logic [3:0] credits_full;
  logic [3:0] sent;

  logic [2:0] quiet_count;
  logic quiet_now;
  logic quiet;
  logic active_any;
  logic grew_any;

  logic [3:0] face_first;
  logic [15:0] window_following;
  logic lower_closed;
  logic upper_closed;

  logic [7:0] max_rounds;
  logic counting;
  logic [1:0] drains;

  // RECORD BUFFER
  wsu_top_fifo #(
    .WIDTH(REC_W),
    .DEPTH(REC_DEPTH)
  ) u_records (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(rec_valid),
    .in_data(rec_data),
    .head_valid(head_valid),
    .head_data(head_bits),
    .head_taken(head_taken),
    .empty()
  );

  assign head = rec_t'(head_bits);
  assign head_forward = head_valid && (head.op == REC_NEWROOT || head.op == REC_CHILD || head.op == REC_VPEEL);

  // record operation to bank command
  always_comb begin
    case (head.op)
      REC_NEWROOT: head_command = CMD_NEWROOT;
      REC_CHILD: head_command = CMD_CHILD;
      default: head_command = CMD_VPEEL;
    endcase
  end

  // A bank command goes out only while the record buffer is empty, so it
  // never meets a forward on the command bus.
  assign forward = head_forward && bank_credit[head.va[1:0]] && !start_due;

  // Answers and unknown operations leave the buffer at once.
  assign head_taken = forward || (head_valid && !head_forward);
  assign load_end = head_valid && (head.op == REC_LOAD_END);
  assign released = head_valid && (head.op == REC_RELEASED);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_credit <= 1'b0;
    end else begin
      rec_credit <= head_taken;
    end
  end

  // QUIESCENCE
  // A command counts as waiting until its credit is back, so a bank's
  // registered idle cannot hide it. A control command has no credit, and the
  // ingress drops its idle within two cycles of one, inside the quiet window.
  assign active_any = |sts_active;
  assign grew_any = |sts_grew;
  assign quiet_now = (&sts_idle) && request_idle && response_idle && update_idle && rec_idle
                     && !head_valid && !(|cmd_valid) && (&credits_full) && !ctl_valid;
  assign quiet = (quiet_count == QUIET_CYCLES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= '0;
    end else if (issue_bank || issue_ctl || !quiet_now) begin
      quiet_count <= '0;
    end else if (!quiet) begin
      quiet_count <= quiet_count + 1'b1;
    end
  end

  // STEPS
  always_comb begin
    step_next = step;
    issue_bank = 1'b0;
    issue_banks = 4'b1111;
    issue_ctl = 1'b0;
    bank_op = CMD_WIN_START;
    ctl_op = CTL_WIN_START;
    set_stuck = 1'b0;
    set_round_limit = 1'b0;
    case (step)
      STEP_START: begin
        if (ctrl_enable && rec_half_free) begin
          issue_ctl = 1'b1;
          step_next = STEP_LOAD;
        end
      end
      STEP_LOAD: begin
        if (start_due) begin
          issue_bank = 1'b1;
        end
        if (load_end) begin
          step_next = STEP_QUERY;
        end
      end
      STEP_QUERY: begin
        if (quiet) begin
          issue_bank = 1'b1;
          bank_op = CMD_QUERY;
          step_next = STEP_GROW;
        end
      end
      STEP_GROW: begin
        if (quiet) begin
          if (!active_any) begin
            step_next = STEP_CTL_PREP;
          end else if (window_rounds == max_rounds) begin
            set_round_limit = 1'b1;
            step_next = STEP_CTL_PREP;
          end else begin
            issue_bank = 1'b1;
            bank_op = CMD_GROW;
            step_next = STEP_UNION;
          end
        end
      end
      STEP_UNION: begin
        if (quiet) begin
          if (!grew_any) begin
            set_stuck = 1'b1;
            step_next = STEP_CTL_PREP;
          end else begin
            issue_bank = 1'b1;
            bank_op = CMD_UNION;
            step_next = STEP_QUERY;
          end
        end
      end
      STEP_CTL_PREP: begin
        if (quiet) begin
          issue_ctl = 1'b1;
          ctl_op = CTL_PREP;
          step_next = STEP_PREP;
        end
      end
      STEP_PREP: begin
        if (quiet) begin
          issue_bank = 1'b1;
          bank_op = CMD_PREP;
          step_next = STEP_LINKS;
        end
      end
      STEP_LINKS: begin
        if (quiet) begin
          issue_bank = 1'b1;
          bank_op = CMD_LINKS;
          step_next = STEP_LEAVES;
        end
      end
      STEP_LEAVES: begin
        if (quiet) begin
          issue_bank = 1'b1;
          bank_op = CMD_LEAVES;
          issue_ctl = 1'b1;
          ctl_op = CTL_PEEL;
          step_next = STEP_RELEASE;
        end
      end
      STEP_RELEASE: begin
        if (quiet) begin
          issue_ctl = 1'b1;
          ctl_op = CTL_RELEASE;
          step_next = STEP_RELEASE_ANSWER;
        end
      end
      STEP_RELEASE_ANSWER: begin
        if (released && head.par) begin
          step_next = STEP_RELEASE;
        end else if (released) begin
          step_next = STEP_FACE;
        end
      end
      STEP_FACE: begin
        if (quiet && (|sts_face)) begin
          issue_bank = 1'b1;
          issue_banks = face_first;
          bank_op = CMD_RELEASE;
          step_next = STEP_RELEASE;
        end else if (quiet) begin
          issue_bank = 1'b1;
          bank_op = CMD_CHECK;
          step_next = STEP_DRAIN;
        end
      end
      STEP_DRAIN: begin
        if (quiet) begin
          issue_ctl = 1'b1;
          ctl_op = CTL_DRAIN;
          step_next = STEP_START;
        end
      end
      default: begin
        step_next = STEP_START;
      end
    endcase
  end

  // first bank holding a face edge
  assign face_first[0] = sts_face[0];
  assign face_first[1] = sts_face[1] && !sts_face[0];
  assign face_first[2] = sts_face[2] && !(|sts_face[1:0]);
  assign face_first[3] = sts_face[3] && !(|sts_face[2:0]);

  // WINDOW START
  // The ingress opens the window at STEP_START, but the window is numbered and configured only at its
  // first beat, so that the registers written between experiments apply to it however long software
  // takes. CMD_WIN_START goes to the banks the cycle after that beat, ahead of the window's records.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_due <= 1'b0;
    end else begin
      start_due <= record_beat && !counting;
    end
  end

  assign window_start = start_due;
  assign drain = (step == STEP_DRAIN) && issue_ctl;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= STEP_START;
    end else begin
      step <= step_next;
    end
  end

  // COMMAND REGISTERS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign sent[b] = (issue_bank && issue_banks[b]) || (forward && (head.va[1:0] == 2'(b)));
    assign bank_credit[b] = (credits[b] != '0);
    assign credits_full[b] = (credits[b] == CREDIT_W'(CMD_DEPTH));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[b] <= CREDIT_W'(CMD_DEPTH);
      end else if (cmd_credit[b] && !sent[b]) begin
        credits[b] <= credits[b] + 1'b1;
      end else if (!cmd_credit[b] && sent[b]) begin
        credits[b] <= credits[b] - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= '0;
    end else begin
      cmd_valid <= sent;
    end
  end

  // CMD_WIN_START carries the window's closed faces in par (lower) and bnd (upper).
  always_comb begin
    command = '0;
    if (issue_bank) begin
      command.op = bank_op;
      command.par = window_start && lower_closed;
      command.bnd = window_start && upper_closed;
    end else begin
      command.op = head_command;
      command.va = head.va;
      command.vb = head.vb;
      command.side = head.side;
      command.rid = head.rid;
      command.par = head.par;
      command.bnd = head.bnd;
    end
  end

  always_ff @(posedge clk) begin
    cmd_data <= command;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_valid <= 1'b0;
    end else begin
      ctl_valid <= issue_ctl;
    end
  end

  always_ff @(posedge clk) begin
    ctl_data <= ctl_op;
  end

  // WINDOW NUMBER AND FACES
  // The number of the next window is kept beside the count, so that the face
  // compare at window start has no adder in front of it.
  always_ff @(posedge clk) begin
    if (!rst_n || !ctrl_enable) begin
      window_number <= '0;
      window_following <= 16'd1;
    end else if (window_start) begin
      window_number <= window_following;
      if (window_following != '1) begin
        window_following <= window_following + 1'b1;
      end
    end
  end

  assign lower_closed = ctrl_close_first && (window_number == '0);
  assign upper_closed = (experiment_length == window_following);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      face_lower_closed <= 1'b0;
      face_upper_closed <= 1'b0;
    end else if (window_start) begin
      face_lower_closed <= lower_closed;
      face_upper_closed <= upper_closed;
    end
  end

  // WINDOW FIGURES
  // These registers need no reset, because every window starts by loading them.
  always_ff @(posedge clk) begin
    if (window_start) begin
      max_rounds <= ctrl_max_rounds;
      window_rounds <= '0;
      window_stuck <= 1'b0;
      window_round_limit <= 1'b0;
    end else begin
      if (issue_bank && (bank_op == CMD_GROW)) begin
        window_rounds <= window_rounds + 1'b1;
      end
      if (set_stuck) begin
        window_stuck <= 1'b1;
      end
      if (set_round_limit) begin
        window_round_limit <= 1'b1;
      end
    end
  end

  // Cycles run from the first decoder beat taken to CTL_DRAIN, saturating.
  always_ff @(posedge clk) begin
    if (!rst_n || drain) begin
      counting <= 1'b0;
    end else if (record_beat) begin
      counting <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!counting) begin
      window_cycles <= CYCLES_W'(1);
    end else if (window_cycles != '1) begin
      window_cycles <= window_cycles + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_done <= 1'b0;
    end else begin
      window_done <= drain;
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drains <= '0;
    end else if (drain && !correction_last) begin
      drains <= drains + 1'b1;
    end else if (!drain && correction_last) begin
      drains <= drains - 1'b1;
    end
  end

  assign status_busy = (step != STEP_START) || window_done;
  assign status_draining = (drains != '0);

endmodule
