// Trace of the find, link and merge steps of the four banks, one line per step at its SRAM read.
module find_hop_probe
  import wsu_pkg::*;
  import wsu_bank_pkg::*;
#(
  parameter int DELAY = 0                      // cycles by which the inputs lag the read stage
) (
  input logic clk,
  input logic reset_n,                         // the banks' own reset stage
  input logic [3:0] read_valid,                // read stage of each bank's pipeline
  input pipe_op_t [3:0] read_op,
  input logic [3:0] forward_valid,
  input msg_t [3:0] forward
);

  longint cycle = 0;
  int trace = 0;
  logic reset_before = 1'b0;

  initial begin
    string path;
    if ($value$plusargs("find_hop_trace=%s", path)) begin
      trace = $fopen(path, "w");
      if (trace == 0) $display("find_hop_probe: cannot open %s", path);
    end
  end

  // STEPS
  // The line gives the cycle, bank, step, origin bank and context, vertex read, and the next
  // pointer when the step forwards, else -1. A reset of the banks ends every chain, and its first
  // cycle gives a line of its own.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_before <= !reset_n;
    if (trace != 0 && !reset_n && !reset_before) $fwrite(trace, "%0d reset\n", cycle - DELAY);
    for (int bank = 0; bank < 4; bank++) begin
      msg_t message;
      string step;
      message = read_op[bank].msg;
      step = "";
      if (read_valid[bank] && !read_op[bank].command) begin
        case (message.op)
          REQ_FIND: step = "find";
          REQ_LINK: step = "link";
          REQ_MERGE: step = "merge";
          default: step = "";
        endcase
      end
      if (trace != 0 && step != "") begin
        $fwrite(trace, "%0d %0d %s %0d %0d %0d %0d\n", cycle - DELAY, bank, step, message.org, message.ctx,
                message.va, forward_valid[bank] ? int'(forward[bank].va) : -1);
      end
    end
  end

  final begin
    if (trace != 0) $fclose(trace);
  end

endmodule
