# Sailboat-ANN search engine, 1066 MHz speed grade, low-power revision: the
# specification's limits. Everything is the 1066 MHz grade's, with clk at 937.5 ps
# and the same outline and pins, and sign-off's power in the search window is
# bounded as well.
kind = "block"
kit = "asap7"

# About 50,000 placed cells are planned; this ceiling is twice that,
# because synthesis settings alone move the count by half.
cells = 100000

# Setup at SS, hold at SS and FF, power and clock slew at TT
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# Static drop is at most 3% per rail at 1.25 times the workload's power.
# Drop is linear in current, so the bar at the workload's own power is 3 / 1.25.
[limits]
ir_drop_pct = 2.4

# Each macro is taken at one access a cycle: 2.5 and 1.5 mW at 1.0 GHz,
# scaled by 1066.7 / 1000 since the energy of an access is unchanged
[power.macro_mw]
fakeram_256x64 = 2.67
fakeram7_256x32 = 1.6
fakeregfile_128x64 = 1.6

# Signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks by mode
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 0.9375

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "pclk"
period_ns = 10.0

[[timing.clock]]
name = "tck"
period_ns = 40.0

# Port budgets in the at-speed modes
[[timing.port]]
name = "flash_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "code_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "query_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "result_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "apb_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "tap_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Sustained rates, from the workload run's FIGURE lines
[[goal]]
figure = "bench_neighbor_interval_cycles"
max = 2.0

[[goal]]
figure = "bench_rerank_interval_cycles"
max = 16.0

# Outline fixed at RTL freeze: 1.5:1 at 54% utilization, die 208.170 x 140.400 um
[[goal]]
figure = "die_area_um2"
min = 29200
max = 29250

# Power in the sustained search window at TT, macros at their stated figures
# (24.5 mW). The standard cells drew about 29.4 mW in release 1.3, and the
# revision takes at least a fifth of that away with clock gating.
[[goal]]
figure = "power_mw"
max = 46.0
