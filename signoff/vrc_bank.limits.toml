# Batna-VRC bank partition: the specification's limits

kind = "block"
kit = "asap7"

# planned 22,000 cells; ceiling at twice that
cells = 44000

# the partition's share of the 3% static drop per rail
[limits]
ir_drop_pct = 1.0

# routed on M1 to M6, supply pins on M6 for the top to reach
[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 6.0
fakeram7_64x28 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze: 46% utilization, upright 1:1.6 (102.276 x 163.08 um)
[[goal]]
figure = "die_area_um2"
max = 16680
