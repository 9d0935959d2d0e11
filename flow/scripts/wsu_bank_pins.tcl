source $::env(WSU_SCRIPTS)/pin_rows.tcl

# INNER EDGE
# All ports sit on the east edge, which faces the middle column in u_bank0 and, mirrored, in the
# other copies. They start at the south end, which lies at the die's centre line in every copy,
# with the request and response networks nearest, one M4 track apart.
set network [ports_matching {req_i_* req_o_* rsp_i_* rsp_o_*}]
set next [place_pin_row $network E M4 1.5 1]

set sequencer [ports_matching {cmd_* sts_* upd_o_*}]
set next [place_pin_row $sequencer E M4 [expr {$next + 0.5}] 2]

set control [ports_matching {clk rst_n bank_id* scan_en test_mode scan_in* scan_out*}]
place_pin_row $control E M4 [expr {$next + 0.5}] 2
check_pin_rows
