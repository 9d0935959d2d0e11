// Input buffer of a credit port, bypassed while it holds no entry.
module wsu_top_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic head_taken,
  output logic empty
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0] count;
  logic stored;                                // the buffer holds an entry
  logic push;
  logic pop;

  // HEAD
  assign empty = !stored;
  assign head_valid = in_valid || !empty;
  assign head_data = empty ? in_data : entry[read_ptr];

  // An arriving entry that is taken at once never enters the buffer.
  assign push = in_valid && !(empty && head_taken);
  assign pop = head_taken && !empty;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      stored <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
        stored <= 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
        stored <= (count != (PTR_W + 1)'(1));
      end
    end
  end

  // STORAGE
  // Each entry sits behind its own clock gate, opened on every arrival at
  // write_ptr. That slot is free whenever an entry can arrive, because the
  // sender holds no more credits than there are slots, and writing it even
  // when the entry is taken at once keeps the grant out of the gate enables.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic gated_clk;
    logic [WIDTH-1:0] value;

    wsu_clock_gate u_gate (
      .clk(clk),
      .enable(in_valid && (write_ptr == PTR_W'(k))),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= in_data;
    end

    assign entry[k] = value;
  end

endmodule
