include = ["signoff/wsu_bank.limits.toml", "signoff/wsu_bank.$variant.toml"]
design = "designs/wsu_bank.json"

# VARIANTS
# base is the 800 MHz database; eco833 is the 833 MHz timing ECO on it (-D variant=eco833), whose
# frozen table is layout or netlist (-D frozen=netlist).
[vars]
variant = "base"
frozen = "layout"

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

# UNUSED FIELDS
# The network message format is shared by every level, and a bank reads only the fields that its
# operations use. The command and update formats have no spare or constant bit left.
[[allow]]
what = "unread_input"
names = [
  "rsp_i_data[0]", "rsp_i_data[1]", "rsp_i_data[2]", "rsp_i_data[3]", "rsp_i_data[4]", "rsp_i_data[5]",
  "rsp_i_data[6]", "rsp_i_data[7]", "rsp_i_data[8]", "rsp_i_data[9]", "rsp_i_data[10]",
  "rsp_i_data[11]", "rsp_i_data[12]", "rsp_i_data[13]", "rsp_i_data[14]", "rsp_i_data[58]",
  "rsp_i_data[59]", "test_mode"
]
reason = "a response needs neither its side and root number (bits 14:6) and spare bits (5:0) nor its origin bank (bits 59:58), which is the bank that receives it; test_mode is a declared scan port, and the clock gates take their test enable from scan_en"
