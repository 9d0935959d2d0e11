# MODE
# func and shift are the sign-off modes. The place-and-route flow reads this file with mode impl,
# the functional clocks with scan_en and test_mode left free, so that shift paths get hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(WSU_SDC_MODE)]} {
  set mode $::env(WSU_SDC_MODE)
} else {
  set mode func
}
source /opt/signoff/sdc.tcl

# CLOCKS
# cfg_clk is clk divided by two outside the unit, rising with every other clk edge. Both are created
# in phase on their own ports, so paths between them are timed as one synchronous family.
set clk_period [expr {$mode eq "shift" ? 10000.0 : 1250.0}]
set cfg_period [expr {$mode eq "shift" ? 10000.0 : 2500.0}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period -waveform [list 0 [expr {$cfg_period / 2}]] [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk cfg_clk}]

# TEST CONTROLS
if {$mode eq "func"} {
  # Functional operation: the scan multiplexers and clock-gate test enables are held off.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
  # Scan shift: the tester holds scan_en and test_mode high while the chains shift.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
# The unit's own timing views are written without it, because write_timing_model would count the
# driving cell into every arc.
if {![info exists ::wsu_writing_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]
set hold_share 0.0

# LEFT DECODER STREAM, clk
set stream_share [expr {0.40 * $clk_period}]
set_input_delay {*}$core -max $stream_share [get_ports {lft_valid lft_data[*] lft_last}]
set_input_delay {*}$core -min $hold_share [get_ports {lft_valid lft_data[*] lft_last}]
set_output_delay {*}$core -max $stream_share [get_ports lft_ready]
set_output_delay {*}$core -min $hold_share [get_ports lft_ready]

# RIGHT DECODER STREAM, clk
set_input_delay {*}$core -max $stream_share [get_ports {rgt_valid rgt_data[*] rgt_last}]
set_input_delay {*}$core -min $hold_share [get_ports {rgt_valid rgt_data[*] rgt_last}]
set_output_delay {*}$core -max $stream_share [get_ports rgt_ready]
set_output_delay {*}$core -min $hold_share [get_ports rgt_ready]

# CORRECTION STREAM, clk
# These ports meet only the skid buffer's registers, except that cor_ready also feeds the
# sequencer's count of drains in progress.
set correction_share [expr {0.50 * $clk_period}]
set_input_delay {*}$core -max $correction_share [get_ports cor_ready]
set_input_delay {*}$core -min $hold_share [get_ports cor_ready]
set_output_delay {*}$core -max $correction_share [get_ports {cor_valid cor_data[*] cor_last}]
set_output_delay {*}$core -min $hold_share [get_ports {cor_valid cor_data[*] cor_last}]

# AXI4-LITE, cfg_clk
set axi_share [expr {0.50 * $cfg_period}]
set axi_inputs [get_ports {s_axil_awaddr[*] s_axil_awprot[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arprot[*] s_axil_arvalid s_axil_rready}]
set axi_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$config -max $axi_share $axi_inputs
set_input_delay {*}$config -min $hold_share $axi_inputs
set_output_delay {*}$config -max $axi_share $axi_outputs
set_output_delay {*}$config -min $hold_share $axi_outputs

# RESETS
# Both resets are registered in their own domain before they reach the logic. rst_n also gates the
# stream readies on its way to the ports, so it takes the streams' 40%, which leaves that path 20%.
set reset_share [expr {0.40 * $clk_period}]
set_input_delay {*}$core -max $reset_share [get_ports rst_n]
set_input_delay {*}$core -min $hold_share [get_ports rst_n]
set cfg_reset_share [expr {0.50 * $cfg_period}] ;# half of cfg_clk, like the AXI4-Lite ports
set_input_delay {*}$config -max $cfg_reset_share [get_ports cfg_rst_n]
set_input_delay {*}$config -min $hold_share [get_ports cfg_rst_n]

# SCAN
# Chains 0 to 17 shift on clk registers (the banks, the ingress and the top) and chain 18 on the
# top's cfg_clk registers.
set scan_share [expr {0.50 * $clk_period}] ;# half the period: scan pins meet only the first and last flop of a chain
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max $scan_share $core_scan_in
set_input_delay {*}$core -min $hold_share $core_scan_in
set_output_delay {*}$core -max $scan_share $core_scan_out
set_output_delay {*}$core -min $hold_share $core_scan_out
set cfg_scan_share [expr {0.50 * $cfg_period}]
set_input_delay {*}$config -max $cfg_scan_share [get_ports {scan_in[18]}]
set_input_delay {*}$config -min $hold_share [get_ports {scan_in[18]}]
set_output_delay {*}$config -max $cfg_scan_share [get_ports {scan_out[18]}]
set_output_delay {*}$config -min $hold_share [get_ports {scan_out[18]}]
set test_share 0.0 ;# scan_en and test_mode change only between shift and capture, so their trees get the whole period
set_input_delay {*}$core -max $test_share [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min $hold_share [get_ports {scan_en test_mode}]
