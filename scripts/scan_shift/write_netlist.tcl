read_db $::env(SCAN_SHIFT_DATABASE)
write_verilog $::env(SCAN_SHIFT_NETLIST)
