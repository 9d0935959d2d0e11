// Round-robin grant among the requesters of one output.
module wsu_top_rr_arbiter #(
  parameter int PORTS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [PORTS-1:0] request,
  output logic [PORTS-1:0] grant
);

  logic [PORTS-1:0] after_last;                // requesters after the last grant
  logic [PORTS-1:0] masked;
  logic [PORTS-1:0] masked_first;
  logic [PORTS-1:0] request_first;

  // GRANT
  // The lowest requester after the last grant wins, else the lowest of all.
  assign masked = request & after_last;
  assign masked_first = masked & ~(masked - 1'b1);
  assign request_first = request & ~(request - 1'b1);
  assign grant = (masked != '0) ? masked_first : request_first;

  // PRIORITY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '1;
    end else if (grant != '0) begin
      after_last <= ~((grant << 1) - 1'b1);
    end
  end

endmodule
