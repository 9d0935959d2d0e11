include = "signoff/wsu_top.limits.toml"
design = "design.json"
related_clocks = [["clk", "cfg_clk"]]
patience = 3                       # about 115,000 placed cells with the partitions

[files]
synth = "build/flow/wsu_top/results/asap7/wsu_top/base/1_2_yosys.v"
odb = "build/flow/wsu_top/results/asap7/wsu_top/base/6_final.odb"
gds = "build/flow/wsu_top/results/asap7/wsu_top/base/6_final.gds"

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
lef = "build/flow/wsu_ingress/results/asap7/wsu_ingress/base/wsu_ingress.lef"
gds = "build/flow/wsu_ingress/results/asap7/wsu_ingress/base/6_final.gds"
lib = { slow = "build/flow/wsu_ingress/results/asap7/wsu_ingress/base/wsu_ingress_slow.lib", typical = "build/flow/wsu_ingress/results/asap7/wsu_ingress/base/wsu_ingress_typical.lib", fast = "build/flow/wsu_ingress/results/asap7/wsu_ingress/base/wsu_ingress_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement"

# PORT BUDGETS
# Resets and scan take half of their clock's period outside in the functional mode, and every port
# keeps 40% outside in the shift mode.
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "wsu_sequencer"
text = ["default: begin"]
reason = "the step register resets to STEP_START and every transition names one of the 13 defined steps, so in functional mode no input leads to the three unused codes"
