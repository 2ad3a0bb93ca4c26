# Simeulue-SRP, 1.12 GHz speed grade: sign-off limits
# Same kit, corners, stack, outline and function targets as the 1.06 GHz block.
# Port budgets keep their share of the period (rounded up to the next ps), and
# SRAM power scales with the access rate (8 mW x 1120/1060, rounded up).
kind = "block"
kit = "asap7"
cells = 60000                  # planned size: twice the 30,000 cells of trial synthesis at four ways

[[corner]]
name = "SS"                    # 0.63 V, 100 C: setup and hold
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"                    # hold
role = "fast"

[limits]
ir_drop_pct = 3                # static drop on each rail

[routing]
top_layer = "M7"               # seven-metal stack
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 8.5, fakeram_256x64 = 8.5, fakeram7_64x256 = 8.5, fakeram7_64x28 = 8.5 }

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.893
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.786
uncertainty_ns = [0.008, 0.057]

[[timing.clock]]
name = "axi_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.057]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Port budgets by interface: 380, 470 and 1,040 ps scaled by 893/943
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "rw_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "rc_*"
modes = ["func"]
input_ns = [0.0, 0.446]
output_ns = [0.0, 0.446]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.985]
output_ns = [0.0, 0.985]

# Throughput and latency from the testbench
[[goal]]
figure = "bench_pass_rate_pct"
min = 100

[[goal]]
figure = "bench_latency_cycles"
max = 11

# Outline of the 1.06 GHz block: 3:2 at 48% starting utilization (die 40,423 um2)
[[goal]]
figure = "die_area_um2"
min = 40000
max = 40800
