// Probes of the reset-gated groups, attached without changing the RTL.
bind wsu_top_status reset_probe #(.WIDTH(32)) u_reset_probe (.clk(clk), .reset_n(rst_n), .state(windows));
bind wsu_bank_live_map reset_probe #(.WIDTH(256)) u_reset_probe (.clk(clk), .reset_n(reset_n), .state(map_bits));
bind wsu_ingress_peel reset_probe #(.WIDTH(512)) u_reset_probe (.clk(clk), .reset_n(reset_n),
  .state({pending, boundary}));
bind wsu_ingress_side reset_probe #(.WIDTH(256)) u_reset_probe (.clk(clk), .reset_n(reset_n), .state(seen));
bind wsu_ingress_bitmap reset_probe #(.WIDTH(256)) u_reset_probe (.clk(clk), .reset_n(reset_n),
  .state({g_written[1].written, g_written[0].written}));
bind wsu_bank_faces reset_probe #(.WIDTH(64)) u_reset_probe (.clk(clk), .reset_n(reset_n),
  .state({lower_state, lower_pend, upper_forest}));
