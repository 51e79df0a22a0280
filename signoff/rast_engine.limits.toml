# Scrubbird-RAST render engine, the hardened partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 54000                  # twice the engine's estimate of 27,000

[limits]
ir_drop_pct = 1.0              # 3% per rail, shared: 1% here, 2% at the top level

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze: the synthesized engine at 50% starting utilization
# gives a 22,878 um2 die; revision B, at most 55%, lies within it
[[goal]]
figure = "die_area_um2"
max = 22900
