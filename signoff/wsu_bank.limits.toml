kind = "block"
kit = "asap7"
cells = 42000                      # twice the bank estimate of 21,000

[limits]
ir_drop_pct = 0.7                  # partition share of the 3% per rail; the top holds 2.2%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_256x64 = 4.0, fakeram7_256x32 = 3.0 }

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# OUTLINE
# The frozen floorplan at the 56% start utilization.
[[goal]]
figure = "die_area_um2"
max = 8950                         # 88.128 x 101.52 um
