// Round-robin merge of the four banks' correction updates onto the ingress's update input.
module wsu_upd_arbiter
  import wsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // FROM THE BANKS
  input  logic [3:0] in_valid,
  input  logic [3:0][UPD_W-1:0] in_data,
  output logic [3:0] in_credit,

  // TO THE INGRESS
  output logic out_valid,
  output logic [UPD_W-1:0] out_data,
  input  logic out_credit,

  output logic idle
);

  localparam int CREDIT_W = $clog2(UPD_DEPTH + 1);

  logic [3:0] head_valid;
  logic [3:0][UPD_W-1:0] head_data;
  logic [3:0] buffer_empty;
  logic [3:0] request;
  logic [3:0] grant;
  logic [UPD_W-1:0] selected;
  logic [CREDIT_W-1:0] credits;

  // INPUT BUFFERS
  for (genvar i = 0; i < 4; i++) begin : g_input
    wsu_top_fifo #(
      .WIDTH(UPD_W),
      .DEPTH(UPD_DEPTH)
    ) u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(in_valid[i]),
      .in_data(in_data[i]),
      .head_valid(head_valid[i]),
      .head_data(head_data[i]),
      .head_taken(grant[i]),
      .empty(buffer_empty[i])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit <= '0;
    end else begin
      in_credit <= grant;
    end
  end

  // ARBITRATION
  assign request = (credits != '0) ? head_valid : '0;

  wsu_top_rr_arbiter #(
    .PORTS(4)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(request),
    .grant(grant)
  );

  always_comb begin
    selected = '0;
    for (int i = 0; i < 4; i++) begin
      selected = selected | ({UPD_W{grant[i]}} & head_data[i]);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= |grant;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= selected;
  end

  // CREDITS TOWARD THE INGRESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(UPD_DEPTH);
    end else if (out_credit && !(|grant)) begin
      credits <= credits + 1'b1;
    end else if (!out_credit && (|grant)) begin
      credits <= credits - 1'b1;
    end
  end

  // QUIESCENCE
  assign idle = !(|in_valid) && (&buffer_empty) && !out_valid && (credits == CREDIT_W'(UPD_DEPTH));

endmodule
