// expect ^small_chains  chain  0  length +2  clk +PASS$
// expect ^small_chains  chain  1  length +2  cfg_clk\+clk FAIL  mixes flops of cfg_clk and clk$
// expect ^small_chains  chain  2  length +2  clk +FAIL  ends on r0, the first stage of a reset synchronizer$
// expect ^small_chains  chain  3  length +0  - +FAIL  cannot trace: the chain reaches c_and \(AND2x2_ASAP7_75t_R\) pin Y, 0 flops back from scan_out$
// expect ^FAIL small_chains: scan flop c0 is in no chain$
// expect ^SCAN_SHIFT FAIL small_chains
module small_chains (clk,
    cfg_clk,
    rst_n,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input cfg_clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire gated_clk;
 wire head0;
 wire a0_qn;
 wire a0_inverted;
 wire b0_qn;
 wire reset_buffered;
 wire r0_qn;
 wire \r0.stage_n ;
 wire r1_qn;
 wire c0_qn;

 // CHAIN 0, PASSES
 ICGx1_ASAP7_75t_R gate0 (.CLK(clk),
    .ENA(1'b0),
    .SE(scan_en),
    .GCLK(gated_clk));
 BUFx2_ASAP7_75t_L input0 (.A(scan_in[0]),
    .Y(head0));
 SDFHx1_ASAP7_75t_L a0 (.CLK(clk),
    .D(1'b0),
    .QN(a0_qn),
    .SE(scan_en),
    .SI(head0));
 INVx1_ASAP7_75t_R a0_inverter (.A(a0_qn),
    .Y(a0_inverted));
 SDFHx1_ASAP7_75t_L a1 (.CLK(gated_clk),
    .D(1'b1),
    .QN(scan_out[0]),
    .SE(scan_en),
    .SI(a0_inverted));

 // CHAIN 1, TWO CLOCKS
 SDFHx1_ASAP7_75t_L b0 (.CLK(clk),
    .D(1'b0),
    .QN(b0_qn),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L b1 (.CLK(cfg_clk),
    .D(1'b0),
    .QN(scan_out[1]),
    .SE(scan_en),
    .SI(b0_qn));

 // CHAIN 2, ENDS ON A RESET STAGE
 BUFx2_ASAP7_75t_L input1 (.A(rst_n),
    .Y(reset_buffered));
 SDFHx1_ASAP7_75t_L r1 (.CLK(clk),
    .D(\r0.stage_n ),
    .QN(r1_qn),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L r0 (.CLK(clk),
    .D(reset_buffered),
    .QN(r0_qn),
    .SE(scan_en),
    .SI(r1_qn));
 INVx1_ASAP7_75t_R r0_inverter (.A(r0_qn),
    .Y(\r0.stage_n ));
 assign scan_out[2] = r0_qn;

 // CHAIN 3, THROUGH A GATE
 SDFHx1_ASAP7_75t_L c0 (.CLK(clk),
    .D(1'b0),
    .QN(c0_qn),
    .SE(scan_en),
    .SI(scan_in[3]));
 AND2x2_ASAP7_75t_R c_and (.A(c0_qn),
    .B(test_mode),
    .Y(scan_out[3]));
endmodule
