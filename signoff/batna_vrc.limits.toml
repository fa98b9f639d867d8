# Batna-VRC top level: the specification's limits

kind = "block"
kit = "asap7"

# planned 17,000 cells of the top's own; ceiling at twice that
cells = 34000

# the top's share of the 3% static drop per rail, measured to the partitions' pins
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power.macro_mw]
fakeregfile_64x64 = 2.0
fakeregfile_128x64 = 2.0

# functional clock and scan shift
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

# west edge: tessellator points and configuration
[[timing.port]]
name = ["pt_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# south edge: shader dispatch and write-back
[[timing.port]]
name = ["ds_*", "wb_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# east edge: indices to primitive assembly, releases
[[timing.port]]
name = ["pa_*", "rel_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# east edge: fetch requests
[[timing.port]]
name = ["fr_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# east edge: fetch data
[[timing.port]]
name = ["fd_*"]
modes = ["func"]
output_ns = [0.0, 0.50]

# scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[goal]]
figure = "bench_points_per_cycle"
min = 2.5

# die at RTL freeze: four partitions at 46% in a row, 10 um channels, 70 um spine (459.104 x 243.08 um)
[[goal]]
figure = "die_area_um2"
max = 111600
