module wsu_ingress (clk, data_in, data_out);
 input clk;
 input data_in;
 output data_out;

 wire captured_n, launched_n;

 DFFHQNx1_ASAP7_75t_R capture_reg (.CLK(clk), .D(data_in), .QN(captured_n));
 DFFHQNx1_ASAP7_75t_R launch_reg (.CLK(clk), .D(captured_n), .QN(launched_n));
 INVx2_ASAP7_75t_R output_driver (.A(launched_n), .Y(data_out));
endmodule
