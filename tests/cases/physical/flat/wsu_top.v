module wsu_top (clk, data_in, data_out);
 input clk;
 input data_in;
 output data_out;

 wire entry_n, to_bank1, to_bank2, to_bank3, to_ingress, from_ingress, exit_n;

 DFFHQNx1_ASAP7_75t_R entry_reg (.CLK(clk), .D(data_in), .QN(entry_n));
 wsu_bank u_bank0 (.clk(clk), .data_in(entry_n), .data_out(to_bank1));
 wsu_bank u_bank1 (.clk(clk), .data_in(to_bank1), .data_out(to_bank2));
 wsu_bank u_bank2 (.clk(clk), .data_in(to_bank2), .data_out(to_bank3));
 wsu_bank u_bank3 (.clk(clk), .data_in(to_bank3), .data_out(to_ingress));
 wsu_ingress u_ingress (.clk(clk), .data_in(to_ingress), .data_out(from_ingress));
 DFFHQNx1_ASAP7_75t_R exit_reg (.CLK(clk), .D(from_ingress), .QN(exit_n));
 INVx2_ASAP7_75t_R output_driver (.A(exit_n), .Y(data_out));
endmodule
