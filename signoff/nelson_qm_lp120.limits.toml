# one die for both board clocks, at 120 MHz: the limits of the 120 MHz grade and a power budget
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

# crossings and asynchronous inputs bounded by the faster core period
[timing]
max_delay_ns = 8.33

# core clock, 120 MHz grade
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 8.33
uncertainty_ns = [0.05, 0.25]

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

# one arrival and one departure every 9 core cycles of 8.33 ns is 13.34 Mcells/s
[[goal]]
figure = "bench_mcells_per_s"
min = 13.2

# eight ports paced to the OC-12 cell rate of 1.4128 Mcells/s each
[[goal]]
figure = "bench_paced_mcells_per_s"
min = 11.30
max = 11.35

# march over every word of all seven macros
[[goal]]
figure = "bench_bist_cycles"
max = 39999

# square outline fixed at RTL freeze: pad-limited 2,280 um side, core sized for 53% utilization
[[goal]]
figure = "die_area_um2"
max = 5198400

# power on the steady traffic of the bench's workload run at 8.33 ns: its 2,000-slot throughput window, 333,744.1 to
# 483,684.1 ns in the 120 MHz grade's bench, taken inward to 50 ns; typical corner
[power]
workload = "test=workload"
mode = "func"
corner = "typ_1p20V_25C"
from_ns = 333750
to_ns = 483650

# the throughput window holds the power window, and keeps the grade's timeline to within one slot of 74.97 ns
[[goal]]
figure = "bench_steady_from_ns"
min = 333675
max = 333750

[[goal]]
figure = "bench_steady_to_ns"
min = 483650
max = 483725

# the low-power respin's budget of 67.5 mW at 106 MHz, times 9.43 / 8.33 for the clock and the traffic
[[goal]]
figure = "power_mw"
max = 76.4

# the core's share, the pads' board loads left out: 22.0 mW at 106 MHz, times 9.43 / 8.33
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"
max = 24.9
