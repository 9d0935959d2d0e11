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
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128}]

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

# DECODER STREAMS
# The top gives these ports 40% outside the unit, which leaves it 35% of the period to cross u_bank2 and u_bank3.
set_input_delay {*}$outside -max $top_share [get_ports {lft_valid lft_data[*] lft_last rgt_valid rgt_data[*] rgt_last}]
set_input_delay {*}$outside -min $hold_share [get_ports {lft_valid lft_data[*] lft_last rgt_valid rgt_data[*] rgt_last}]
set_output_delay {*}$outside -max $top_share [get_ports {lft_ready rgt_ready}]
set_output_delay {*}$outside -min $hold_share [get_ports {lft_ready rgt_ready}]

# CORRECTION STREAM
# These pins face the top's skid buffer in the 6.48 um south strip: cor_valid, cor_data and cor_last
# end at its registers through one gate, and cor_ready comes from a register of its own. They keep
# the 50% plus 40 ps that they had when they faced the top's ports, which more than covers that
# gate and the strip wire. cor_ready fans out to the 128 drain registers.
set correction_share [expr {0.50 * $period + 40.0}]
set_input_delay {*}$outside -max $correction_share [get_ports cor_ready]
set_input_delay {*}$outside -min $hold_share [get_ports cor_ready]
set_output_delay {*}$outside -max $correction_share [get_ports {cor_valid cor_data[*] cor_last}]
set_output_delay {*}$outside -min $hold_share [get_ports {cor_valid cor_data[*] cor_last}]

# SEQUENCER
set_input_delay {*}$outside -max $top_share [get_ports {rec_o_credit ctl_valid ctl_data[*]}]
set_input_delay {*}$outside -min $hold_share [get_ports {rec_o_credit ctl_valid ctl_data[*]}]
set_output_delay {*}$outside -max $top_share [get_ports {rec_o_valid rec_o_data[*] rec_o_idle rec_o_half_free rec_o_records[*] rec_o_ignored[*]}]
set_output_delay {*}$outside -min $hold_share [get_ports {rec_o_valid rec_o_data[*] rec_o_idle rec_o_half_free rec_o_records[*] rec_o_ignored[*]}]

# CORRECTION UPDATES
set_input_delay {*}$outside -max $top_share [get_ports {upd_i_valid upd_i_data[*]}]
set_input_delay {*}$outside -min $hold_share [get_ports {upd_i_valid upd_i_data[*]}]
set_output_delay {*}$outside -max $top_share [get_ports upd_i_credit]
set_output_delay {*}$outside -min $hold_share [get_ports upd_i_credit]

# RESET
# rst_n also clears the stream readies directly, so that no beat is taken once a reset has passed
# the top's two registers. The top's last reset register sits at the ingress's north edge, so the
# top keeps 50% here and the readies get the rest.
set reset_share [expr {0.50 * $period}]
set_input_delay {*}$outside -max $reset_share [get_ports rst_n]
set_input_delay {*}$outside -min $hold_share [get_ports rst_n]

# SCAN
set_input_delay {*}$outside -max $top_share [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $hold_share [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $top_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $hold_share [get_ports {scan_out[*]}]
set test_share 0.0 ;# scan_en and test_mode change only between shift and capture, so their trees get the whole period
set_input_delay {*}$outside -max $test_share [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min $hold_share [get_ports {scan_en test_mode}]
