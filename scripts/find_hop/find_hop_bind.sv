// Probe of the banks' read stages, attached to the top without changing it.
bind wsu_top find_hop_probe u_find_hop_probe (
  .clk(clk),
  .reset_n(u_bank0.reset_n),
  .read_valid({u_bank3.u_pipe.r_valid, u_bank2.u_pipe.r_valid, u_bank1.u_pipe.r_valid, u_bank0.u_pipe.r_valid}),
  .read_op({u_bank3.u_pipe.r_op, u_bank2.u_pipe.r_op, u_bank1.u_pipe.r_op, u_bank0.u_pipe.r_op}),
  .forward_valid({u_bank3.u_pipe.point_forward_valid, u_bank2.u_pipe.point_forward_valid,
                  u_bank1.u_pipe.point_forward_valid, u_bank0.u_pipe.point_forward_valid}),
  .forward({u_bank3.u_pipe.point_forward, u_bank2.u_pipe.point_forward, u_bank1.u_pipe.point_forward,
            u_bank0.u_pipe.point_forward})
);
