# one die for both board clocks, at 106 MHz: the limits of the low-power respin, its power window and budgets included
kind = "block"
kit = "ihp-sg13g2"

# planned size is about 31,000 cells; synthesis settings alone move the count by half
cells = 62000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# core clock
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 9.43
uncertainty_ns = [0.05, 0.283]

# scan clock on the core clock pad
[[timing.clock]]
name = "core_clk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# interface clock and its forwarded copy
[[timing.clock]]
name = "arr_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "dep_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# spi
[[timing.clock]]
name = "spi_sclk"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# arrival bus, valid from 3.0 ns before to 1.5 ns after arr_clk at the pads
[[timing.port]]
name = ["arr_data*", "arr_frame"]
modes = ["func", "bist"]
input_ns = [1.5, 7.0]
against = "pin"

# departure bus, valid 3.0 ns before and 1.5 ns after dep_clk at the pads
[[timing.port]]
name = ["dep_data*", "dep_frame"]
modes = ["func", "bist"]
output_ns = [-1.5, 3.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "dep_clk"
modes = ["func", "bist"]
load_ff = 10000

# eight ports paced at the OC-12 cell rate, 707.5 ns a cell each, and no port paced above it
[[goal]]
figure = "bench_paced_mcells_per_s"
min = 11.30
max = 11.35

# power on the steady traffic of the bench's workload run (2,000 slots at one cell a slot each way), typical corner
[power]
workload = "test=workload"
mode = "func"
corner = "typ_1p20V_25C"
from_ns = 341100
to_ns = 510800

# release 1.2 on the same window: 76.78 mW
[[goal]]
figure = "power_mw"
max = 67.5

# the core's share, the pads' board loads left out (release 1.2: 31.35 mW)
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"
max = 22.0

# one arrival and one departure every 9 core cycles is 11.78 Mcells/s
[[goal]]
figure = "bench_mcells_per_s"
min = 11.7

# march over every word of all seven macros
[[goal]]
figure = "bench_bist_cycles"
max = 39999

# square outline fixed at RTL freeze: pad-limited 2,280 um side, core sized for 53% utilization
[[goal]]
figure = "die_area_um2"
max = 5198400

# the workload run's throughput window (FIGURE steady_from_ns and steady_to_ns) holds the power window, and keeps
# release 1.2's timeline to within one slot of 84.87 ns (341,074.1 to 510,814.1 ns in the respin's bench)
[[goal]]
figure = "bench_steady_from_ns"
min = 341015
max = 341100

[[goal]]
figure = "bench_steady_to_ns"
min = 510800
max = 510885
