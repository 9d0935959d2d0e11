[files]
synth = "build/flow/wsu_bank/results/asap7/wsu_bank/base/1_2_yosys.v"
odb = "build/flow/wsu_bank/results/asap7/wsu_bank/base/6_final.odb"
gds = "build/flow/wsu_bank/results/asap7/wsu_bank/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wsu_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wsu_bank.sdc"]

# Power and IR drop take their activity from the stress run, release 1.0's workload.
[power]
workload = "test=stress,seed=1"
