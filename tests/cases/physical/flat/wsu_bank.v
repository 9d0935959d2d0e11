module wsu_bank (clk, data_in, data_out);
 input clk;
 input data_in;
 output data_out;

 wire clk_late, clk_1, clk_2, clk_3, clk_4, clk_5, captured_n, launched_n;

 // Six buffers on the clock of the input register only
 BUFx2_ASAP7_75t_R clock_delay_0 (.A(clk), .Y(clk_1));
 BUFx2_ASAP7_75t_R clock_delay_1 (.A(clk_1), .Y(clk_2));
 BUFx2_ASAP7_75t_R clock_delay_2 (.A(clk_2), .Y(clk_3));
 BUFx2_ASAP7_75t_R clock_delay_3 (.A(clk_3), .Y(clk_4));
 BUFx2_ASAP7_75t_R clock_delay_4 (.A(clk_4), .Y(clk_5));
 BUFx2_ASAP7_75t_R clock_delay_5 (.A(clk_5), .Y(clk_late));
 DFFHQNx1_ASAP7_75t_R capture_reg (.CLK(clk_late), .D(data_in), .QN(captured_n));
 DFFHQNx1_ASAP7_75t_R launch_reg (.CLK(clk), .D(captured_n), .QN(launched_n));
 INVx2_ASAP7_75t_R output_driver (.A(launched_n), .Y(data_out));
endmodule
