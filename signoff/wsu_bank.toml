include = "signoff/wsu_bank.limits.toml"
design = "designs/wsu_bank.json"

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

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement"

# PORT BUDGETS
# Every port is a register or one gate from one, so the top keeps 75% of the period.
[[timing.port]]
name = "*"
input_pct = [0, 75]
output_pct = [0, 75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# STATIC INPUTS
[[crossing]]
scheme = "static"
from = ["bank_id"]
reason = "each copy of the bank has bank_id tied to its own constant at the top"
