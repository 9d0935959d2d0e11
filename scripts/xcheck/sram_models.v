`timescale 1ns/1ps

// Four-state SRAM for the X check, with plain writes and a registered read like the bench models. An
// unknown enable, write or address invalidates the read data or, when a write may happen, every word,
// because the array cannot tell which word was written.
module xcheck_sram (clk, ce_in, we_in, addr_in, wd_in, rd_out);
  parameter WIDTH = 32;

  input clk;
  input ce_in;
  input we_in;
  input [7:0] addr_in;
  input [WIDTH-1:0] wd_in;
  output reg [WIDTH-1:0] rd_out;

  reg [WIDTH-1:0] mem [0:255];
  reg clock_last;
  integer word;

  task invalidate;
    for (word = 0; word < 256; word = word + 1)
      mem[word] <= {WIDTH{1'bx}};
  endtask

  always @(clk) begin
    if (clock_last === 1'b0 && clk === 1'b1) begin
      if (ce_in === 1'b1) begin
        if (we_in === 1'b1 && ^addr_in !== 1'bx)
          mem[addr_in] <= wd_in;
        else if (we_in !== 1'b0)
          invalidate;
        rd_out <= (^addr_in === 1'bx) ? {WIDTH{1'bx}} : mem[addr_in];
      end else if (ce_in !== 1'b0) begin
        if (we_in !== 1'b0)
          invalidate;
        rd_out <= {WIDTH{1'bx}};
      end
    end else if ((clock_last === 1'b0 && clk === 1'bx) || (clock_last === 1'bx && clk === 1'b1)) begin
      if (ce_in !== 1'b0 && we_in !== 1'b0)
        invalidate;
      if (ce_in !== 1'b0)
        rd_out <= {WIDTH{1'bx}};
    end
    clock_last = clk;
  end
endmodule

// MACRO NAMES
module fakeram7_256x32 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [31:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [31:0] wd_in;
  input clk;
  input ce_in;

  xcheck_sram #(.WIDTH(32)) u_array (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in),
    .wd_in(wd_in), .rd_out(rd_out));
endmodule

module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [63:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [63:0] wd_in;
  input clk;
  input ce_in;

  xcheck_sram #(.WIDTH(64)) u_array (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in),
    .wd_in(wd_in), .rd_out(rd_out));
endmodule

module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [127:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [127:0] wd_in;
  input clk;
  input ce_in;

  xcheck_sram #(.WIDTH(128)) u_array (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in),
    .wd_in(wd_in), .rd_out(rd_out));
endmodule
