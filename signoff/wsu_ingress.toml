include = ["signoff/wsu_ingress.limits.toml", "signoff/wsu_ingress.$variant.toml"]
design = "designs/wsu_ingress.json"

# VARIANTS
# base is the 800 MHz database; eco833 is the 833 MHz timing ECO on it (-D variant=eco833), whose
# frozen table is layout or netlist (-D frozen=netlist).
[vars]
variant = "base"
frozen = "layout"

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

# UNUSED FIELDS
# The decoder record slots carry reserved bits. The control, update and record formats have no spare
# or constant bit left.
[[allow]]
what = "unread_input"
names = [
  "lft_data[0]", "lft_data[1]", "lft_data[2]", "lft_data[3]", "lft_data[4]", "lft_data[5]",
  "lft_data[6]", "lft_data[7]", "lft_data[8]", "lft_data[9]", "lft_data[10]", "lft_data[11]",
  "lft_data[12]", "lft_data[13]", "lft_data[14]", "lft_data[15]", "lft_data[16]", "lft_data[17]",
  "lft_data[18]", "lft_data[19]", "lft_data[20]", "lft_data[21]", "lft_data[22]", "lft_data[23]",
  "lft_data[24]", "lft_data[25]", "lft_data[26]", "lft_data[27]", "lft_data[28]", "lft_data[29]",
  "lft_data[30]", "lft_data[31]", "lft_data[32]", "lft_data[33]", "lft_data[34]", "lft_data[35]",
  "lft_data[36]", "lft_data[37]", "lft_data[38]", "lft_data[39]", "lft_data[64]", "lft_data[65]",
  "lft_data[66]", "lft_data[67]", "lft_data[68]", "lft_data[69]", "lft_data[70]", "lft_data[71]",
  "lft_data[72]", "lft_data[73]", "lft_data[74]", "lft_data[75]", "lft_data[76]", "lft_data[77]",
  "lft_data[78]", "lft_data[79]", "lft_data[80]", "lft_data[81]", "lft_data[82]", "lft_data[83]",
  "lft_data[84]", "lft_data[85]", "lft_data[86]", "lft_data[87]", "lft_data[88]", "lft_data[89]",
  "lft_data[90]", "lft_data[91]", "lft_data[92]", "lft_data[93]", "lft_data[94]", "lft_data[95]",
  "lft_data[96]", "lft_data[97]", "lft_data[98]", "lft_data[99]", "lft_data[100]", "lft_data[101]",
  "lft_data[102]", "lft_data[103]", "lft_data[128]", "lft_data[129]", "lft_data[130]",
  "lft_data[131]", "lft_data[132]", "lft_data[133]", "lft_data[134]", "lft_data[135]",
  "lft_data[136]", "lft_data[137]", "lft_data[138]", "lft_data[139]", "lft_data[140]",
  "lft_data[141]", "lft_data[142]", "lft_data[143]", "lft_data[144]", "lft_data[145]",
  "lft_data[146]", "lft_data[147]", "lft_data[148]", "lft_data[149]", "lft_data[150]",
  "lft_data[151]", "lft_data[152]", "lft_data[153]", "lft_data[154]", "lft_data[155]",
  "lft_data[156]", "lft_data[157]", "lft_data[158]", "lft_data[159]", "lft_data[160]",
  "lft_data[161]", "lft_data[162]", "lft_data[163]", "lft_data[164]", "lft_data[165]",
  "lft_data[166]", "lft_data[167]", "lft_data[192]", "lft_data[193]", "lft_data[194]",
  "lft_data[195]", "lft_data[196]", "lft_data[197]", "lft_data[198]", "lft_data[199]",
  "lft_data[200]", "lft_data[201]", "lft_data[202]", "lft_data[203]", "lft_data[204]",
  "lft_data[205]", "lft_data[206]", "lft_data[207]", "lft_data[208]", "lft_data[209]",
  "lft_data[210]", "lft_data[211]", "lft_data[212]", "lft_data[213]", "lft_data[214]",
  "lft_data[215]", "lft_data[216]", "lft_data[217]", "lft_data[218]", "lft_data[219]",
  "lft_data[220]", "lft_data[221]", "lft_data[222]", "lft_data[223]", "lft_data[224]",
  "lft_data[225]", "lft_data[226]", "lft_data[227]", "lft_data[228]", "lft_data[229]",
  "lft_data[230]", "lft_data[231]", "rgt_data[0]", "rgt_data[1]", "rgt_data[2]", "rgt_data[3]",
  "rgt_data[4]", "rgt_data[5]", "rgt_data[6]", "rgt_data[7]", "rgt_data[8]", "rgt_data[9]",
  "rgt_data[10]", "rgt_data[11]", "rgt_data[12]", "rgt_data[13]", "rgt_data[14]", "rgt_data[15]",
  "rgt_data[16]", "rgt_data[17]", "rgt_data[18]", "rgt_data[19]", "rgt_data[20]", "rgt_data[21]",
  "rgt_data[22]", "rgt_data[23]", "rgt_data[24]", "rgt_data[25]", "rgt_data[26]", "rgt_data[27]",
  "rgt_data[28]", "rgt_data[29]", "rgt_data[30]", "rgt_data[31]", "rgt_data[32]", "rgt_data[33]",
  "rgt_data[34]", "rgt_data[35]", "rgt_data[36]", "rgt_data[37]", "rgt_data[38]", "rgt_data[39]",
  "rgt_data[64]", "rgt_data[65]", "rgt_data[66]", "rgt_data[67]", "rgt_data[68]", "rgt_data[69]",
  "rgt_data[70]", "rgt_data[71]", "rgt_data[72]", "rgt_data[73]", "rgt_data[74]", "rgt_data[75]",
  "rgt_data[76]", "rgt_data[77]", "rgt_data[78]", "rgt_data[79]", "rgt_data[80]", "rgt_data[81]",
  "rgt_data[82]", "rgt_data[83]", "rgt_data[84]", "rgt_data[85]", "rgt_data[86]", "rgt_data[87]",
  "rgt_data[88]", "rgt_data[89]", "rgt_data[90]", "rgt_data[91]", "rgt_data[92]", "rgt_data[93]",
  "rgt_data[94]", "rgt_data[95]", "rgt_data[96]", "rgt_data[97]", "rgt_data[98]", "rgt_data[99]",
  "rgt_data[100]", "rgt_data[101]", "rgt_data[102]", "rgt_data[103]", "rgt_data[128]",
  "rgt_data[129]", "rgt_data[130]", "rgt_data[131]", "rgt_data[132]", "rgt_data[133]",
  "rgt_data[134]", "rgt_data[135]", "rgt_data[136]", "rgt_data[137]", "rgt_data[138]",
  "rgt_data[139]", "rgt_data[140]", "rgt_data[141]", "rgt_data[142]", "rgt_data[143]",
  "rgt_data[144]", "rgt_data[145]", "rgt_data[146]", "rgt_data[147]", "rgt_data[148]",
  "rgt_data[149]", "rgt_data[150]", "rgt_data[151]", "rgt_data[152]", "rgt_data[153]",
  "rgt_data[154]", "rgt_data[155]", "rgt_data[156]", "rgt_data[157]", "rgt_data[158]",
  "rgt_data[159]", "rgt_data[160]", "rgt_data[161]", "rgt_data[162]", "rgt_data[163]",
  "rgt_data[164]", "rgt_data[165]", "rgt_data[166]", "rgt_data[167]", "rgt_data[192]",
  "rgt_data[193]", "rgt_data[194]", "rgt_data[195]", "rgt_data[196]", "rgt_data[197]",
  "rgt_data[198]", "rgt_data[199]", "rgt_data[200]", "rgt_data[201]", "rgt_data[202]",
  "rgt_data[203]", "rgt_data[204]", "rgt_data[205]", "rgt_data[206]", "rgt_data[207]",
  "rgt_data[208]", "rgt_data[209]", "rgt_data[210]", "rgt_data[211]", "rgt_data[212]",
  "rgt_data[213]", "rgt_data[214]", "rgt_data[215]", "rgt_data[216]", "rgt_data[217]",
  "rgt_data[218]", "rgt_data[219]", "rgt_data[220]", "rgt_data[221]", "rgt_data[222]",
  "rgt_data[223]", "rgt_data[224]", "rgt_data[225]", "rgt_data[226]", "rgt_data[227]",
  "rgt_data[228]", "rgt_data[229]", "rgt_data[230]", "rgt_data[231]", "test_mode"
]
reason = "bits 38:0 of every record slot are reserved, and of the crossing growth in bits 40:39 only bit 40 decides, since a growth below 2 is ignored; test_mode is a declared scan port, and the clock gates take their test enable from scan_en"
