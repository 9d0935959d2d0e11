include = "signoff/wsu_ingress.limits.toml"
design = "designs/wsu_ingress.json"

[files]
synth = "build/flow/wsu_ingress/results/asap7/wsu_ingress/base/1_2_yosys.v"
odb = "build/flow/wsu_ingress/results/asap7/wsu_ingress/base/6_final.odb"
gds = "build/flow/wsu_ingress/results/asap7/wsu_ingress/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wsu_ingress.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wsu_ingress.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement"

# PORT BUDGETS
# The correction port keeps the top's 50%, the others leave 75% of the period to the top.
[[timing.port]]
name = "cor_*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# The core reset keeps 50% outside: the top's last reset register stands at the ingress's edge.
[[timing.port]]
name = "rst_n"
input_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
input_pct = [0, 75]
output_pct = [0, 75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
