module wsu_bank (clk, data_in, data_out);
 input clk;
 input data_in;
 output data_out;

 wire captured, selected, inverted, buffered, mixed, staged, zero, one;
 wire [1:0] pair;

 // Four of the ten counted cells are SLVT, and the tie cells are left out.
 TIELOx1_ASAP7_75t_L zero_tie (.L(zero));
 TIEHIx1_ASAP7_75t_L one_tie (.H(one));
 DFFHQNx1_ASAP7_75t_L capture_reg (.CLK(clk), .D(data_in), .QN(captured));
 DFFHQNx1_ASAP7_75t_L stage_reg (.CLK(clk), .D(mixed), .QN(staged));
 INVx1_ASAP7_75t_SL invert (.A(captured), .Y(inverted));
 BUFx2_ASAP7_75t_SL drive (.A(inverted), .Y(buffered));
 NAND2xp5_ASAP7_75t_SL select (.A(buffered), .B(one), .Y(selected));
 NOR2xp33_ASAP7_75t_SL mix (.A(selected), .B(zero), .Y(mixed));
 INVx2_ASAP7_75t_R output_driver (.A(staged), .Y(data_out));
 BUFx2_ASAP7_75t_R spare_0 (.A(zero), .Y(pair[0]));
 BUFx2_ASAP7_75t_R spare_1 (.A(zero), .Y(pair[1]));
 AND2x2_ASAP7_75t_R spare_2 (.A(pair[0]), .B(pair[1]), .Y());
 fakeram7_256x32 u_macro (.clk(clk), .ce_in(zero), .we_in(zero));
endmodule
