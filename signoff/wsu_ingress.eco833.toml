# 833 MHZ ECO
# The threshold-voltage swaps of flow/eco833.mk on the signed-off 800 MHz database, timed at 1.2 ns
# with the constraints of eco/833/constraints.patch.
name = "wsu_ingress-eco833"

# The frozen table follows the round's result (-D frozen=layout or netlist, which make takes from
# flow/eco833.mk): a database that equals the base's byte for byte can't be compared with itself.
include = "signoff/wsu_ingress.eco833.$frozen.toml"

[files]
synth = "build/flow/wsu_ingress/results/asap7/wsu_ingress/base/1_2_yosys.v"
odb = "build/flow/wsu_ingress/results/asap7/wsu_ingress/eco833/6_final.odb"
gds = "build/flow/wsu_ingress/results/asap7/wsu_ingress/eco833/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/eco833/constraints/wsu_ingress.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco833/constraints/wsu_ingress.sdc"]

# Power and IR drop take their activity from the stress run, release 1.0's workload, at the ECO's period.
[power]
workload = "test=stress,seed=1 +period_ns=1.2"

[[goal]]
figure = "period_ns"
max = 1.2
