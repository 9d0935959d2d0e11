# A round that swaps no cell writes the base database again, byte for byte. The start is then the
# base's netlist, which holds every cell, connection and clock tree cell to it.
[frozen]
start = "build/flow/wsu_ingress/results/asap7/wsu_ingress/eco/6_final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "a timing ECO of the second stepping: RTL, floorplan, pins, macros, grid and clock tree are frozen"
