// Two-entry skid buffer that registers the correction stream at the top's ports.
module wsu_top_skid #(
  parameter int WIDTH = 129
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // FROM THE INGRESS
  input  logic in_valid,
  output logic in_ready,                       // a register, the skid entry is empty
  input  logic [WIDTH-1:0] in_data,

  // TO THE PORTS
  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] skid_data;
  logic skid_clk;
  logic take;
  logic load;

  // A beat is taken only while the skid entry is empty. It goes to the output
  // register when that register moves, and otherwise into the skid entry.
  assign take = in_valid && in_ready;
  assign load = out_ready || !out_valid;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      in_ready <= 1'b1;
    end else if (load) begin
      out_valid <= take || !in_ready;
      in_ready <= 1'b1;
    end else if (take) begin
      in_ready <= 1'b0;
    end
  end

  // DATA
  // The skid entry follows the input while it is empty, so its gate enable
  // is a register and carries no term of the port.
  wsu_clock_gate u_gate (
    .clk(clk),
    .enable(in_ready),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= in_ready ? in_data : skid_data;
    end
  end

endmodule
