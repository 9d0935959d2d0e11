// Four-by-four round-robin crossbar for network messages, with credits on both sides.
module wsu_xbar
  import wsu_pkg::*;
#(
  parameter bit BY_ORIGIN = 1'b0               // route by org instead of va[1:0]
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // FROM THE BANKS
  input  logic [3:0] in_valid,
  input  logic [3:0][MSG_W-1:0] in_data,
  output logic [3:0] in_credit,

  // TO THE BANKS
  output logic [3:0] out_valid,
  output logic [3:0][MSG_W-1:0] out_data,
  input  logic [3:0] out_credit,

  output logic idle
);

  localparam int CREDIT_W = $clog2(NET_DEPTH + 1);

  logic [3:0] head_valid;
  logic [3:0][MSG_W-1:0] head_data;
  logic [3:0] head_taken;
  logic [3:0] buffer_empty;
  logic [3:0][1:0] head_target;
  logic [3:0][3:0] request;                    // [output][input]
  logic [3:0][3:0] grant;                      // [output][input]
  logic [3:0][CREDIT_W-1:0] credits;
  logic [3:0] credits_full;

  // INPUT BUFFERS
  for (genvar i = 0; i < 4; i++) begin : g_input
    msg_t head;

    wsu_top_fifo #(
      .WIDTH(MSG_W),
      .DEPTH(NET_DEPTH)
    ) u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(in_valid[i]),
      .in_data(in_data[i]),
      .head_valid(head_valid[i]),
      .head_data(head_data[i]),
      .head_taken(head_taken[i]),
      .empty(buffer_empty[i])
    );

    assign head = msg_t'(head_data[i]);
    assign head_target[i] = BY_ORIGIN ? head.org : head.va[1:0];
    assign head_taken[i] = grant[0][i] || grant[1][i] || grant[2][i] || grant[3][i];

    // credit return
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_credit[i] <= 1'b0;
      end else begin
        in_credit[i] <= head_taken[i];
      end
    end
  end

  // OUTPUTS
  for (genvar o = 0; o < 4; o++) begin : g_output
    logic [MSG_W-1:0] selected;

    for (genvar i = 0; i < 4; i++) begin : g_request
      assign request[o][i] = head_valid[i] && (head_target[i] == 2'(o)) && (credits[o] != '0);
    end

    wsu_top_rr_arbiter #(
      .PORTS(4)
    ) u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(request[o]),
      .grant(grant[o])
    );

    always_comb begin
      selected = '0;
      for (int i = 0; i < 4; i++) begin
        selected = selected | ({MSG_W{grant[o][i]}} & head_data[i]);
      end
    end

    // crossbar register, cycle 3 of a hop
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid[o] <= 1'b0;
      end else begin
        out_valid[o] <= |grant[o];
      end
    end

    always_ff @(posedge clk) begin
      out_data[o] <= selected;
    end

    // credits toward the bank's input buffer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[o] <= CREDIT_W'(NET_DEPTH);
      end else if (out_credit[o] && !(|grant[o])) begin
        credits[o] <= credits[o] + 1'b1;
      end else if (!out_credit[o] && (|grant[o])) begin
        credits[o] <= credits[o] - 1'b1;
      end
    end

    assign credits_full[o] = (credits[o] == CREDIT_W'(NET_DEPTH));
  end

  // QUIESCENCE
  assign idle = !(|in_valid) && (&buffer_empty) && !(|out_valid) && (&credits_full);

endmodule
