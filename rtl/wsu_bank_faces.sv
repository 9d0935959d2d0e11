// Time faces of the window: face configuration, lower face edges and the face edges left in the forest.
module wsu_bank_faces
  import wsu_pkg::*;
  import wsu_bank_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  // WINDOW START
  input  logic clear,
  input  logic lower_closed,
  input  logic upper_closed,
  output logic upper_open,

  // READ STAGE
  input  logic [WORD_W-1:0] read_word,
  output logic [LANES-1:0] lower_forest,
  output logic [LANES-1:0] lower_pending,

  // RESULT STAGE
  input  logic result_valid,
  input  logic result_command,
  input  logic [3:0] result_op,
  input  logic [WORD_W-1:0] result_word,
  input  word_t result_data,
  output logic grew,

  // RELEASE
  output logic sts_face,
  output logic release_valid,
  output logic [WORD_W-1:0] release_word,
  output logic [1:0] release_lane
);

  localparam int FACE_EDGES = 4 * LANES;       // round-0 or round-63 vertices of the bank

  logic lower_open;
  logic peel;
  logic [FACE_EDGES-1:0][1:0] lower_state;
  logic [FACE_EDGES-1:0] lower_pend;
  logic [FACE_EDGES-1:0] upper_forest;

  logic read_bottom;
  logic bottom;
  logic top;
  logic scan_grow;
  logic scan_union;
  logic scan_prep;
  logic follow;
  logic lower_load;
  logic upper_load;
  logic [LANES-1:0] lower_active;
  logic [2*FACE_EDGES-1:0] in_forest;
  logic [4:0] first;

  // WINDOW CONFIGURATION
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lower_open <= 1'b1;
      upper_open <= 1'b1;
      peel <= 1'b0;
    end else if (clear) begin
      lower_open <= ~lower_closed;
      upper_open <= ~upper_closed;
      peel <= 1'b0;
    end else if (scan_prep) begin
      peel <= 1'b1;
    end
  end

  // READ STAGE
  assign read_bottom = read_word[7:2] == 6'd0;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lower_forest[i] = read_bottom && lower_state[{read_word[1:0], 2'(i)}] == EDGE_FOREST;
      lower_pending[i] = read_bottom && lower_pend[{read_word[1:0], 2'(i)}];
    end
  end

  // RESULT STAGE
  // From the peel preparation on, a flop of each face edge follows its peel bit in every result in
  // rounds 0 and 63, which keeps it equal to the forest without a removal signal from each peel path.
  // The lower face edges keep it in their pending bits, which have no other use in the peel.
  assign bottom = result_word[7:2] == 6'd0;
  assign top = result_word[7:2] == 6'd63;
  assign scan_grow = result_valid && result_command && result_op == CMD_GROW;
  assign scan_union = result_valid && result_command && result_op == CMD_UNION;
  assign scan_prep = result_valid && result_command && result_op == CMD_PREP;
  assign follow = result_valid && (peel || scan_prep);
  assign lower_load = bottom && ((scan_grow && lower_open) || scan_union || follow);
  assign upper_load = top && follow;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lower_active[i] = result_data[i].growth[GRW_ACTIVE];
    end
  end

  always_comb begin
    grew = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      grew = grew | (lower_active[i] & ~lower_state[{result_word[1:0], 2'(i)}][1]);
    end
    grew = grew & scan_grow & bottom & lower_open;
  end

  // FACE EDGE FLOPS, one clock gate per word
  for (genvar w = 0; w < 4; w++) begin : g_word
    logic selected;
    logic lower_gated_clk;
    logic upper_gated_clk;
    logic [LANES-1:0][1:0] lower_state_q;
    logic [LANES-1:0] lower_pend_q;
    logic [LANES-1:0] upper_forest_q;

    assign selected = result_word[1:0] == 2'(w);

    wsu_clock_gate u_lower_gate (
      .clk(clk),
      .enable(!reset_n || clear || (lower_load && selected)),
      .scan_en(scan_en),
      .gated_clk(lower_gated_clk)
    );

    always_ff @(posedge lower_gated_clk) begin
      if (!reset_n || clear) begin
        lower_state_q <= '0;
        lower_pend_q <= '0;
      end else begin
        for (int i = 0; i < LANES; i++) begin
          if (follow) begin
            lower_pend_q[i] <= result_data[i].growth[PEEL_S];
          end else if (scan_union) begin
            if (lower_pend_q[i]) begin
              lower_state_q[i] <= EDGE_FOREST;
              lower_pend_q[i] <= 1'b0;
            end
          end else if (lower_active[i] && !lower_state_q[i][1]) begin
            lower_state_q[i] <= lower_state_q[i][0] ? EDGE_FULL : EDGE_HALF;
            lower_pend_q[i] <= lower_state_q[i][0];
          end
        end
      end
    end

    // upper face edges in the forest, peel phase only
    wsu_clock_gate u_upper_gate (
      .clk(clk),
      .enable(!reset_n || clear || (upper_load && selected)),
      .scan_en(scan_en),
      .gated_clk(upper_gated_clk)
    );

    always_ff @(posedge upper_gated_clk) begin
      if (!reset_n || clear) begin
        upper_forest_q <= '0;
      end else begin
        for (int i = 0; i < LANES; i++) begin
          upper_forest_q[i] <= result_data[i].growth[PEEL_N];
        end
      end
    end

    assign lower_state[w*LANES +: LANES] = lower_state_q;
    assign lower_pend[w*LANES +: LANES] = lower_pend_q;
    assign upper_forest[w*LANES +: LANES] = upper_forest_q;
  end

  // RELEASE, lowest vertex number first
  assign in_forest = {upper_forest, lower_pend};

  always_comb begin
    first = 5'd0;
    for (int e = 2 * FACE_EDGES - 1; e >= 0; e--) begin
      if (in_forest[e]) begin
        first = 5'(e);
      end
    end
  end

  assign release_valid = peel && in_forest != '0;
  assign release_word = {first[4] ? 6'd63 : 6'd0, first[3:2]};
  assign release_lane = first[1:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sts_face <= 1'b0;
    end else begin
      sts_face <= release_valid;
    end
  end

endmodule
