// Count of the set bits that a group of gated registers holds in the first cycle after a reset.
module reset_probe #(
  parameter int WIDTH = 1
) (
  input logic clk,
  input logic reset_n,
  input logic [WIDTH-1:0] state
);

  logic reset_before = 1'b1;

  always @(posedge clk) begin
    reset_before <= reset_n;
    if (reset_n && !reset_before) $display("RESET_PROBE %m %0d bits set", $countones(state));
  end

endmodule
