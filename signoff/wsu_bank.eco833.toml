# 833 MHZ ECO
# The threshold-voltage swaps of flow/eco833.mk on the signed-off 800 MHz database, timed at 1.2 ns
# with the constraints of eco/833/constraints.patch.
name = "wsu_bank-eco833"

[files]
synth = "build/flow/wsu_bank/results/asap7/wsu_bank/base/1_2_yosys.v"
odb = "build/flow/wsu_bank/results/asap7/wsu_bank/eco833/6_final.odb"
gds = "build/flow/wsu_bank/results/asap7/wsu_bank/eco833/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/eco833/constraints/wsu_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco833/constraints/wsu_bank.sdc"]

# The bank meets 1.2 ns as it stands, so its round swaps no cell and writes the base database again,
# byte for byte. A layout can't be compared with itself, so the start is the base's netlist, which
# holds every cell, connection and clock tree cell to it.
[frozen]
start = "build/flow/wsu_bank/results/asap7/wsu_bank/base/6_final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "a timing ECO of the second stepping: RTL, floorplan, pins, macros, grid and clock tree are frozen"

# Power and IR drop take their activity from the stress run, release 1.0's workload, at the ECO's period.
[power]
workload = "test=stress,seed=1 +period_ns=1.2"

[[goal]]
figure = "period_ns"
max = 1.2
