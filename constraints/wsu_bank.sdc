# MODE
# func and shift are the sign-off modes. The place-and-route flow reads this file with mode impl,
# the functional clock with scan_en and test_mode left free, so that shift paths get hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(WSU_SDC_MODE)]} {
  set mode $::env(WSU_SDC_MODE)
} else {
  set mode func
}
source /opt/signoff/sdc.tcl

# CLOCK
set period [expr {$mode eq "shift" ? 10000.0 : 1250.0}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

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

# The SRAM Liberty is typical only, so its arcs carry 10% either way in place of the cells' 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# DRIVERS AND LOADS
# The partition's timing views are written without it, because write_timing_model would count the
# driving cell into every arc that the top reads.
if {![info exists ::wsu_writing_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
set outside [at_mean_arrival clk]
set top_share [expr {0.75 * $period}] ;# 75%, 937.5 ps in func: each port is one register and at most one gate from the edge
set hold_share 0.0

# REQUEST NETWORK
set_input_delay {*}$outside -max $top_share [get_ports {req_i_valid req_i_data[*] req_o_credit}]
set_input_delay {*}$outside -min $hold_share [get_ports {req_i_valid req_i_data[*] req_o_credit}]
set_output_delay {*}$outside -max $top_share [get_ports {req_o_valid req_o_data[*] req_i_credit}]
set_output_delay {*}$outside -min $hold_share [get_ports {req_o_valid req_o_data[*] req_i_credit}]

# RESPONSE NETWORK
set_input_delay {*}$outside -max $top_share [get_ports {rsp_i_valid rsp_i_data[*] rsp_o_credit}]
set_input_delay {*}$outside -min $hold_share [get_ports {rsp_i_valid rsp_i_data[*] rsp_o_credit}]
set_output_delay {*}$outside -max $top_share [get_ports {rsp_o_valid rsp_o_data[*] rsp_i_credit}]
set_output_delay {*}$outside -min $hold_share [get_ports {rsp_o_valid rsp_o_data[*] rsp_i_credit}]

# SEQUENCER
set_input_delay {*}$outside -max $top_share [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$outside -min $hold_share [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$outside -max $top_share [get_ports {cmd_credit sts_*}]
set_output_delay {*}$outside -min $hold_share [get_ports {cmd_credit sts_*}]

# CORRECTION UPDATES
set_input_delay {*}$outside -max $top_share [get_ports upd_o_credit]
set_input_delay {*}$outside -min $hold_share [get_ports upd_o_credit]
set_output_delay {*}$outside -max $top_share [get_ports {upd_o_valid upd_o_data[*]}]
set_output_delay {*}$outside -min $hold_share [get_ports {upd_o_valid upd_o_data[*]}]

# RESET AND BANK NUMBER
# rst_n reaches the logic through registers of its own, so it takes the ports' budget.
set_input_delay {*}$outside -max $top_share [get_ports rst_n]
set_input_delay {*}$outside -min $hold_share [get_ports rst_n]
# Each copy ties bank_id to its own constant at the top, so no transition ever starts on it. Its paths
# through the request decode are bounded by one period from the pin instead of taking a port budget,
# and have no hold check.
set_input_delay {*}$outside 0.0 [get_ports {bank_id[*]}]
set_max_delay -ignore_clock_latency -from [get_ports {bank_id[*]}] $period
set_false_path -hold -from [get_ports {bank_id[*]}]

# SCAN
set_input_delay {*}$outside -max $top_share [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $hold_share [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $top_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $hold_share [get_ports {scan_out[*]}]
set test_share 0.0 ;# scan_en and test_mode change only between shift and capture, so their trees get the whole period
set_input_delay {*}$outside -max $test_share [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min $hold_share [get_ports {scan_en test_mode}]
