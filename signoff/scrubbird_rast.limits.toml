# Scrubbird-RAST top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 28000                  # twice the top level's own estimate of 14,000

[limits]
ir_drop_pct = 2.0              # 3% per rail, shared: 2% here, 1% inside each engine

[power]
macro_mw = { fakeram_256x128 = 5.0, fakeram7_256x32 = 2.0 }   # the specification's estimates per macro

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks: core 1.06 GHz and fabric 400 MHz in func, both 100 MHz in shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets: external delays from the mean clock arrival
[[timing.port]]
name = ["gl_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["px_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["h*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# sustained workload: worst engine's cycles per fully covered tile over 256N/LANES
[[goal]]
figure = "bench_tile_time_ratio"
max = 1.10

# outline at RTL freeze: four engines at 50% starting utilization, the hub,
# the strip and two 10 um channels give 504.90 x 252.45 um (2:1); revision B
# lies within it
[[goal]]
figure = "die_area_um2"
max = 127500
