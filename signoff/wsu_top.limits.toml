kind = "block"
kit = "asap7"
cells = 26000                      # twice the top's own estimate of 13,000

[limits]
ir_drop_pct = 2.2                  # top share of the 3% per rail; partitions hold 0.7%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# PORT BUDGETS
[[timing.port]]
name = "lft_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rgt_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cor_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# THROUGHPUT
[[goal]]
figure = "bench_window_cycles"     # FIGURE window_cycles from the workload run, design-density windows
max = 2500

[[goal]]
figure = "bench_stress_window_cycles"   # FIGURE stress_window_cycles from the stress run, recorded without a bound

# OUTLINE
# The frozen floorplan: partitions at their 56% start utilization, the spine, the channels and the port strips.
[[goal]]
figure = "die_area_um2"
max = 66820                        # 303.264 x 220.32 um
