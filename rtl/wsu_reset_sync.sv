// Two-register stage that a synchronous reset passes before it reaches its domain.
module wsu_reset_sync (
  input  logic clk,
  input  logic reset_n,                        // reset port, synchronous to clk
  output logic sync_reset_n
);

  logic stage_n;

  always_ff @(posedge clk) begin
    stage_n <= reset_n;
    sync_reset_n <= stage_n;
  end

endmodule
