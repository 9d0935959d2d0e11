include = ["signoff/wsu_top.limits.toml", "signoff/wsu_top.$variant.toml"]
design = "design.json"
related_clocks = [["clk", "cfg_clk"]]
patience = 3                       # about 115,000 placed cells with the partitions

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

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement"

# PORT BUDGETS
# rst_n takes 40% of the period outside in the functional mode, because it gates the stream readies
# on its way to the ports, and cfg_rst_n and scan take half. Every port keeps 40% outside in the
# shift mode.
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_rst_n"
modes = ["func"]
input_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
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

# UNUSED AXI4-LITE FIELDS
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_bresp[1]", "s_axil_rresp[0]", "s_axil_rresp[1]"]
reason = "every access answers OKAY, unmapped and read-only addresses too"

[[allow]]
what = "unread_input"
names = [
  "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]",
  "s_axil_arprot[0]", "s_axil_arprot[1]", "s_axil_arprot[2]",
  "s_axil_awprot[0]", "s_axil_awprot[1]", "s_axil_awprot[2]",
  "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]",
  "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]",
  "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]",
  "s_axil_wdata[31]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"
]
reason = "registers are word aligned, the protection fields are ignored, and no writable field lies in data bits 31:16 (CTRL uses bits 15:8, 1 and 0, EXPERIMENT bits 15:0), so their strobes 3:2 select nothing"

# POWER FEED
# VDD and VSS bumps, 16 um pads in rows 43.2 um apart on every other M9 strap of their rail. The
# points lie on the straps under each pad. Written by 'make bump-sources'
# (flow/scripts/bump_sources.tcl) from the top's database.
[power]
sources.VDD = [
  ["M9", 6.480, 15.600], ["M9", 6.480, 19.600], ["M9", 6.480, 23.600], ["M9", 6.480, 27.600],
  ["M9", 6.480, 58.800], ["M9", 6.480, 62.800], ["M9", 6.480, 66.800], ["M9", 6.480, 70.800],
  ["M9", 6.480, 102.000], ["M9", 6.480, 106.000], ["M9", 6.480, 110.000], ["M9", 6.480, 114.000],
  ["M9", 6.480, 145.200], ["M9", 6.480, 149.200], ["M9", 6.480, 153.200], ["M9", 6.480, 157.200],
  ["M9", 6.480, 188.400], ["M9", 6.480, 192.400], ["M9", 6.480, 196.400], ["M9", 6.480, 200.400],
  ["M9", 49.680, 15.600], ["M9", 49.680, 19.600], ["M9", 49.680, 23.600], ["M9", 49.680, 27.600],
  ["M9", 49.680, 58.800], ["M9", 49.680, 62.800], ["M9", 49.680, 66.800], ["M9", 49.680, 70.800],
  ["M9", 49.680, 102.000], ["M9", 49.680, 106.000], ["M9", 49.680, 110.000], ["M9", 49.680, 114.000],
  ["M9", 49.680, 145.200], ["M9", 49.680, 149.200], ["M9", 49.680, 153.200], ["M9", 49.680, 157.200],
  ["M9", 49.680, 188.400], ["M9", 49.680, 192.400], ["M9", 49.680, 196.400], ["M9", 49.680, 200.400],
  ["M9", 92.880, 15.600], ["M9", 92.880, 19.600], ["M9", 92.880, 23.600], ["M9", 92.880, 27.600],
  ["M9", 92.880, 58.800], ["M9", 92.880, 62.800], ["M9", 92.880, 66.800], ["M9", 92.880, 70.800],
  ["M9", 92.880, 102.000], ["M9", 92.880, 106.000], ["M9", 92.880, 110.000], ["M9", 92.880, 114.000],
  ["M9", 92.880, 145.200], ["M9", 92.880, 149.200], ["M9", 92.880, 153.200], ["M9", 92.880, 157.200],
  ["M9", 92.880, 188.400], ["M9", 92.880, 192.400], ["M9", 92.880, 196.400], ["M9", 92.880, 200.400],
  ["M9", 136.080, 15.600], ["M9", 136.080, 19.600], ["M9", 136.080, 23.600], ["M9", 136.080, 27.600],
  ["M9", 136.080, 58.800], ["M9", 136.080, 62.800], ["M9", 136.080, 66.800], ["M9", 136.080, 70.800],
  ["M9", 136.080, 102.000], ["M9", 136.080, 106.000], ["M9", 136.080, 110.000], ["M9", 136.080, 114.000],
  ["M9", 136.080, 145.200], ["M9", 136.080, 149.200], ["M9", 136.080, 153.200], ["M9", 136.080, 157.200],
  ["M9", 136.080, 188.400], ["M9", 136.080, 192.400], ["M9", 136.080, 196.400], ["M9", 136.080, 200.400],
  ["M9", 179.280, 15.600], ["M9", 179.280, 19.600], ["M9", 179.280, 23.600], ["M9", 179.280, 27.600],
  ["M9", 179.280, 58.800], ["M9", 179.280, 62.800], ["M9", 179.280, 66.800], ["M9", 179.280, 70.800],
  ["M9", 179.280, 102.000], ["M9", 179.280, 106.000], ["M9", 179.280, 110.000], ["M9", 179.280, 114.000],
  ["M9", 179.280, 145.200], ["M9", 179.280, 149.200], ["M9", 179.280, 153.200], ["M9", 179.280, 157.200],
  ["M9", 179.280, 188.400], ["M9", 179.280, 192.400], ["M9", 179.280, 196.400], ["M9", 179.280, 200.400],
  ["M9", 222.480, 15.600], ["M9", 222.480, 19.600], ["M9", 222.480, 23.600], ["M9", 222.480, 27.600],
  ["M9", 222.480, 58.800], ["M9", 222.480, 62.800], ["M9", 222.480, 66.800], ["M9", 222.480, 70.800],
  ["M9", 222.480, 102.000], ["M9", 222.480, 106.000], ["M9", 222.480, 110.000], ["M9", 222.480, 114.000],
  ["M9", 222.480, 145.200], ["M9", 222.480, 149.200], ["M9", 222.480, 153.200], ["M9", 222.480, 157.200],
  ["M9", 222.480, 188.400], ["M9", 222.480, 192.400], ["M9", 222.480, 196.400], ["M9", 222.480, 200.400],
  ["M9", 265.680, 15.600], ["M9", 265.680, 19.600], ["M9", 265.680, 23.600], ["M9", 265.680, 27.600],
  ["M9", 265.680, 58.800], ["M9", 265.680, 62.800], ["M9", 265.680, 66.800], ["M9", 265.680, 70.800],
  ["M9", 265.680, 102.000], ["M9", 265.680, 106.000], ["M9", 265.680, 110.000], ["M9", 265.680, 114.000],
  ["M9", 265.680, 145.200], ["M9", 265.680, 149.200], ["M9", 265.680, 153.200], ["M9", 265.680, 157.200],
  ["M9", 265.680, 188.400], ["M9", 265.680, 192.400], ["M9", 265.680, 196.400], ["M9", 265.680, 200.400]
]
sources.VSS = [
  ["M9", 25.680, 15.600], ["M9", 25.680, 19.600], ["M9", 25.680, 23.600], ["M9", 25.680, 27.600],
  ["M9", 25.680, 58.800], ["M9", 25.680, 62.800], ["M9", 25.680, 66.800], ["M9", 25.680, 70.800],
  ["M9", 25.680, 102.000], ["M9", 25.680, 106.000], ["M9", 25.680, 110.000], ["M9", 25.680, 114.000],
  ["M9", 25.680, 145.200], ["M9", 25.680, 149.200], ["M9", 25.680, 153.200], ["M9", 25.680, 157.200],
  ["M9", 25.680, 188.400], ["M9", 25.680, 192.400], ["M9", 25.680, 196.400], ["M9", 25.680, 200.400],
  ["M9", 68.880, 15.600], ["M9", 68.880, 19.600], ["M9", 68.880, 23.600], ["M9", 68.880, 27.600],
  ["M9", 68.880, 58.800], ["M9", 68.880, 62.800], ["M9", 68.880, 66.800], ["M9", 68.880, 70.800],
  ["M9", 68.880, 102.000], ["M9", 68.880, 106.000], ["M9", 68.880, 110.000], ["M9", 68.880, 114.000],
  ["M9", 68.880, 145.200], ["M9", 68.880, 149.200], ["M9", 68.880, 153.200], ["M9", 68.880, 157.200],
  ["M9", 68.880, 188.400], ["M9", 68.880, 192.400], ["M9", 68.880, 196.400], ["M9", 68.880, 200.400],
  ["M9", 112.080, 15.600], ["M9", 112.080, 19.600], ["M9", 112.080, 23.600], ["M9", 112.080, 27.600],
  ["M9", 112.080, 58.800], ["M9", 112.080, 62.800], ["M9", 112.080, 66.800], ["M9", 112.080, 70.800],
  ["M9", 112.080, 102.000], ["M9", 112.080, 106.000], ["M9", 112.080, 110.000], ["M9", 112.080, 114.000],
  ["M9", 112.080, 145.200], ["M9", 112.080, 149.200], ["M9", 112.080, 153.200], ["M9", 112.080, 157.200],
  ["M9", 112.080, 188.400], ["M9", 112.080, 192.400], ["M9", 112.080, 196.400], ["M9", 112.080, 200.400],
  ["M9", 155.280, 15.600], ["M9", 155.280, 19.600], ["M9", 155.280, 23.600], ["M9", 155.280, 27.600],
  ["M9", 155.280, 58.800], ["M9", 155.280, 62.800], ["M9", 155.280, 66.800], ["M9", 155.280, 70.800],
  ["M9", 155.280, 102.000], ["M9", 155.280, 106.000], ["M9", 155.280, 110.000], ["M9", 155.280, 114.000],
  ["M9", 155.280, 145.200], ["M9", 155.280, 149.200], ["M9", 155.280, 153.200], ["M9", 155.280, 157.200],
  ["M9", 155.280, 188.400], ["M9", 155.280, 192.400], ["M9", 155.280, 196.400], ["M9", 155.280, 200.400],
  ["M9", 198.480, 15.600], ["M9", 198.480, 19.600], ["M9", 198.480, 23.600], ["M9", 198.480, 27.600],
  ["M9", 198.480, 58.800], ["M9", 198.480, 62.800], ["M9", 198.480, 66.800], ["M9", 198.480, 70.800],
  ["M9", 198.480, 102.000], ["M9", 198.480, 106.000], ["M9", 198.480, 110.000], ["M9", 198.480, 114.000],
  ["M9", 198.480, 145.200], ["M9", 198.480, 149.200], ["M9", 198.480, 153.200], ["M9", 198.480, 157.200],
  ["M9", 198.480, 188.400], ["M9", 198.480, 192.400], ["M9", 198.480, 196.400], ["M9", 198.480, 200.400],
  ["M9", 241.680, 15.600], ["M9", 241.680, 19.600], ["M9", 241.680, 23.600], ["M9", 241.680, 27.600],
  ["M9", 241.680, 58.800], ["M9", 241.680, 62.800], ["M9", 241.680, 66.800], ["M9", 241.680, 70.800],
  ["M9", 241.680, 102.000], ["M9", 241.680, 106.000], ["M9", 241.680, 110.000], ["M9", 241.680, 114.000],
  ["M9", 241.680, 145.200], ["M9", 241.680, 149.200], ["M9", 241.680, 153.200], ["M9", 241.680, 157.200],
  ["M9", 241.680, 188.400], ["M9", 241.680, 192.400], ["M9", 241.680, 196.400], ["M9", 241.680, 200.400],
  ["M9", 284.880, 15.600], ["M9", 284.880, 19.600], ["M9", 284.880, 23.600], ["M9", 284.880, 27.600],
  ["M9", 284.880, 58.800], ["M9", 284.880, 62.800], ["M9", 284.880, 66.800], ["M9", 284.880, 70.800],
  ["M9", 284.880, 102.000], ["M9", 284.880, 106.000], ["M9", 284.880, 110.000], ["M9", 284.880, 114.000],
  ["M9", 284.880, 145.200], ["M9", 284.880, 149.200], ["M9", 284.880, 153.200], ["M9", 284.880, 157.200],
  ["M9", 284.880, 188.400], ["M9", 284.880, 192.400], ["M9", 284.880, 196.400], ["M9", 284.880, 200.400]
]

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "wsu_sequencer"
text = ["default: begin"]
reason = "the step register resets to STEP_START and every transition names one of the 13 defined steps, so in functional mode no input leads to the three unused codes"
