[files]
synth = "build/flow/wsu_top/results/asap7/wsu_top/base/1_2_yosys.v"
odb = "build/flow/wsu_top/results/asap7/wsu_top/eco/6_final.odb"
gds = "build/flow/wsu_top/results/asap7/wsu_top/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wsu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wsu_top.sdc"]

[[macro]]
name = "wsu_bank"
lef = "build/flow/wsu_bank/results/asap7/wsu_bank/base/wsu_bank.lef"
gds = "build/flow/wsu_bank/results/asap7/wsu_bank/base/6_final.gds"
lib = { slow = "build/flow/wsu_bank/results/asap7/wsu_bank/base/wsu_bank_slow.lib", typical = "build/flow/wsu_bank/results/asap7/wsu_bank/base/wsu_bank_typical.lib", fast = "build/flow/wsu_bank/results/asap7/wsu_bank/base/wsu_bank_fast.lib" }

[[macro]]
name = "wsu_ingress"
lef = "build/flow/wsu_ingress/results/asap7/wsu_ingress/eco/wsu_ingress.lef"
gds = "build/flow/wsu_ingress/results/asap7/wsu_ingress/eco/6_final.gds"
lib = { slow = "build/flow/wsu_ingress/results/asap7/wsu_ingress/eco/wsu_ingress_slow.lib", typical = "build/flow/wsu_ingress/results/asap7/wsu_ingress/eco/wsu_ingress_typical.lib", fast = "build/flow/wsu_ingress/results/asap7/wsu_ingress/eco/wsu_ingress_fast.lib" }

# Power and IR drop take their activity from the stress run, release 1.0's workload.
[power]
workload = "test=stress,seed=1"
