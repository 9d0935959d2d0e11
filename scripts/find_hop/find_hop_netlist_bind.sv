// Probe of the banks' read stages in the routed bank netlist, where only flop instances keep RTL names.

// BANK TAPS
// The vertex of the read stage is spread over flops that synthesis merged with r_op: va[11:4] is the
// lanes' row and column (r_word), va[3:2] is r_lane, and only va[1:0] keeps the name r_op. The
// forwarded pointer is taken from the result stage (s2_forward, named forward).
bind wsu_bank find_hop_netlist_tap u_find_hop_tap (
  .clk(clk),
  .reset_qn(\reset_n$_DFF_P_ .QN),
  .valid_qn(\u_pipe.r_valid$_SDFF_PN0_ .QN),
  .command_qn(\u_pipe.r_op[64]$_DFFE_PP_ .QN),
  .op_qn({\u_pipe.r_op[63]$_DFFE_PP_ .QN, \u_pipe.r_op[62]$_DFFE_PP_ .QN, \u_pipe.r_op[61]$_DFFE_PP_ .QN,
    \u_pipe.r_op[60]$_DFFE_PP_ .QN}),
  .origin_qn({\u_pipe.r_op[59]$_SDFFCE_PP0P_ .QN, \u_pipe.r_op[58]$_SDFFCE_PP0P_ .QN}),
  .context_qn({\u_pipe.r_op[57]$_SDFFCE_PP0P_ .QN, \u_pipe.r_op[56]$_SDFFCE_PP0P_ .QN,
    \u_pipe.r_op[55]$_SDFFCE_PP0P_ .QN, \u_pipe.r_op[54]$_SDFFCE_PP0P_ .QN}),
  .vertex_qn({\u_pipe.read_word[7]$_DFFE_PP_ .QN, \u_pipe.read_word[6]$_DFFE_PP_ .QN,
    \u_pipe.read_word[5]$_DFFE_PP_ .QN, \u_pipe.read_word[4]$_DFFE_PP_ .QN,
    \u_pipe.read_word[3]$_DFFE_PP_ .QN, \u_pipe.read_word[2]$_DFFE_PP_ .QN,
    \u_pipe.read_word[1]$_DFFE_PP_ .QN, \u_pipe.read_word[0]$_DFFE_PP_ .QN,
    \u_pipe.r_lane[1]$_DFFE_PP_ .QN, \u_pipe.r_lane[0]$_DFFE_PP_ .QN, \u_pipe.r_op[43]$_DFFE_PP_ .QN,
    \u_pipe.r_op[42]$_DFFE_PP_ .QN}),
  .forward_valid_qn(\u_pipe.s2_forward_valid$_SDFFCE_PP0P_ .QN),
  .forward_qn({\u_pipe.forward[53]$_DFFE_PP_ .QN, \u_pipe.forward[52]$_DFFE_PP_ .QN,
    \u_pipe.forward[51]$_DFFE_PP_ .QN, \u_pipe.forward[50]$_DFFE_PP_ .QN, \u_pipe.forward[49]$_DFFE_PP_ .QN,
    \u_pipe.forward[48]$_DFFE_PP_ .QN, \u_pipe.forward[47]$_DFFE_PP_ .QN, \u_pipe.forward[46]$_DFFE_PP_ .QN,
    \u_pipe.forward[45]$_DFFE_PP_ .QN, \u_pipe.forward[44]$_DFFE_PP_ .QN, \u_pipe.forward[43]$_DFFE_PP_ .QN,
    \u_pipe.forward[42]$_DFFE_PP_ .QN})
);

// PROBE
bind wsu_top find_hop_probe #(
  .DELAY(1)
) u_find_hop_probe (
  .clk(clk),
  .reset_n(u_bank0.u_find_hop_tap.reset_n),
  .read_valid({u_bank3.u_find_hop_tap.read_valid, u_bank2.u_find_hop_tap.read_valid,
    u_bank1.u_find_hop_tap.read_valid, u_bank0.u_find_hop_tap.read_valid}),
  .read_op({u_bank3.u_find_hop_tap.read_op, u_bank2.u_find_hop_tap.read_op, u_bank1.u_find_hop_tap.read_op,
    u_bank0.u_find_hop_tap.read_op}),
  .forward_valid({u_bank3.u_find_hop_tap.forward_valid, u_bank2.u_find_hop_tap.forward_valid,
    u_bank1.u_find_hop_tap.forward_valid, u_bank0.u_find_hop_tap.forward_valid}),
  .forward({u_bank3.u_find_hop_tap.forward, u_bank2.u_find_hop_tap.forward, u_bank1.u_find_hop_tap.forward,
    u_bank0.u_find_hop_tap.forward})
);
