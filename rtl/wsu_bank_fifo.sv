// Input buffer of a credited port, a port register with a queue behind it that it bypasses when empty.
module wsu_bank_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic reset_n,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic valid,
  output logic [WIDTH-1:0] data
);

  localparam int INDEX_W = $clog2(DEPTH);

  logic port_valid;
  logic [WIDTH-1:0] port_data;
  logic [WIDTH-1:0] entry [DEPTH];
  logic [INDEX_W-1:0] head;
  logic [INDEX_W-1:0] tail;
  logic [INDEX_W:0] count;
  logic queued;

  // PORT REGISTER
  // The port register has no reset, because the logic behind leaves reset one cycle after the port
  // and a transfer in the first cycle after the reset must still be taken.
  always_ff @(posedge clk) begin
    port_valid <= push;
    port_data <= push_data;
  end

  // QUEUE
  // Every port entry is written to the queue, and one taken in its first cycle is skipped at once,
  // which keeps the take out of the entries' enables. Credits bound the entries to DEPTH.
  assign queued = count != '0;
  assign valid = queued | port_valid;
  assign data = queued ? entry[head] : port_data;

  always_ff @(posedge clk) begin
    if (port_valid) begin
      entry[tail] <= port_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (port_valid) begin
        tail <= tail + INDEX_W'(1);
      end
      if (pop) begin
        head <= head + INDEX_W'(1);
      end
      count <= count + (INDEX_W+1)'(port_valid) - (INDEX_W+1)'(pop);
    end
  end

endmodule
