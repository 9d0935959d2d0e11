// Read stage of one bank, rebuilt from the flops of the routed bank netlist.
module find_hop_netlist_tap
  import wsu_pkg::*;
  import wsu_bank_pkg::*;
(
  input  logic clk,
  input  logic reset_qn,
  input  logic valid_qn,
  input  logic command_qn,
  input  logic [3:0] op_qn,
  input  logic [1:0] origin_qn,
  input  logic [CTX_W-1:0] context_qn,
  input  logic [VERTEX_W-1:0] vertex_qn,
  input  logic forward_valid_qn,
  input  logic [VERTEX_W-1:0] forward_qn,
  output logic reset_n,
  output logic read_valid,
  output pipe_op_t read_op,
  output logic forward_valid,
  output msg_t forward
);

  // The delayed reset starts inactive, because no cycle comes before the first.
  logic reset_delayed_n = 1'b1;
  pipe_op_t read_op_now;

  // REGISTER VALUES
  // Every register is held in a scan flop that drives only QN, so its value is the inverse of QN.
  always_comb begin
    read_op_now = '0;
    read_op_now.command = !command_qn;
    read_op_now.msg.op = ~op_qn;
    read_op_now.msg.org = ~origin_qn;
    read_op_now.msg.ctx = ~context_qn;
    read_op_now.msg.va = ~vertex_qn;
  end

  // READ STAGE, ONE CYCLE LATE
  // The forwarded pointer is combinational in the read stage and reaches a flop only in the result
  // stage, so the read stage and the reset are held one cycle to line up with it.
  always_ff @(posedge clk) begin
    reset_delayed_n <= !reset_qn;
    read_valid <= !valid_qn;
    read_op <= read_op_now;
  end

  assign reset_n = reset_delayed_n;

  // RESULT STAGE
  assign forward_valid = !forward_valid_qn;

  always_comb begin
    forward = '0;
    forward.va = ~forward_qn;
  end

endmodule
