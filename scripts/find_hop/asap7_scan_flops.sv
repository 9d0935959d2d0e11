// Scan flops of the ASAP7 kit, with the function of the kit's models.

// The kit's own models of these cells cannot run in Verilator. Their state is a UDP, and their data
// reaches it only through the delayed copies that $setuphold drives, which Verilator ignores.
module SDFHx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);
  always_ff @(posedge CLK) QN <= SE ? !SI : !D;
endmodule

module SDFHx2_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);
  always_ff @(posedge CLK) QN <= SE ? !SI : !D;
endmodule

module SDFHx3_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);
  always_ff @(posedge CLK) QN <= SE ? !SI : !D;
endmodule

module SDFHx4_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);
  always_ff @(posedge CLK) QN <= SE ? !SI : !D;
endmodule
