# A round that swaps cells changes only their flavors, so placement, clock tree and every wire stay
# as they were.
[frozen]
start = "build/flow/wsu_bank/results/asap7/wsu_bank/base/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "V1", "V2", "V3", "V4"]
reason = "a timing ECO of the second stepping: RTL, floorplan, pins, macros, grid and clock tree are frozen"
