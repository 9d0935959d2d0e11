// chains 0:u_part:clk 1:u_part:clk 2:top:clk 3:top:cfg_clk
// expect ^FAIL misplaced_chains: 3 chains, the chain layout has 4$
// expect ^misplaced_chains  chain  0  length +1  clk +PASS  in u_part$
// expect ^misplaced_chains  chain  1  length +1  clk +FAIL  holds flops of top, where the layout puts it in u_part$
// expect ^misplaced_chains  chain  2  length +1  cfg_clk +FAIL  shifts on cfg_clk, where the layout puts it on clk$
// expect ^SCAN_SHIFT FAIL misplaced_chains
module part (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input scan_in;
 output scan_out;

 SDFHx1_ASAP7_75t_L p0 (.CLK(clk),
    .D(1'b0),
    .QN(scan_out),
    .SE(scan_en),
    .SI(scan_in));
endmodule

module misplaced_chains (clk,
    cfg_clk,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input cfg_clk;
 input scan_en;
 input test_mode;
 input [2:0] scan_in;
 output [2:0] scan_out;

 // CHAIN 0, IN ITS PARTITION
 part u_part (.clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in[0]),
    .scan_out(scan_out[0]));

 // CHAIN 1, OUTSIDE ITS PARTITION
 SDFHx1_ASAP7_75t_L t0 (.CLK(clk),
    .D(1'b0),
    .QN(scan_out[1]),
    .SE(scan_en),
    .SI(scan_in[1]));

 // CHAIN 2, ON THE OTHER CLOCK
 SDFHx1_ASAP7_75t_L t1 (.CLK(cfg_clk),
    .D(1'b0),
    .QN(scan_out[2]),
    .SE(scan_en),
    .SI(scan_in[2]));
endmodule
