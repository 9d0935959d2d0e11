[files]
synth = "build/flow/wsu_ingress/results/asap7/wsu_ingress/base/1_2_yosys.v"
odb = "build/flow/wsu_ingress/results/asap7/wsu_ingress/eco/6_final.odb"
gds = "build/flow/wsu_ingress/results/asap7/wsu_ingress/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wsu_ingress.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wsu_ingress.sdc"]

# Power and IR drop take their activity from the stress run, release 1.0's workload.
[power]
workload = "test=stress,seed=1"
