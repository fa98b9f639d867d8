include = "signoff/vrc_bank.limits.toml"

# The bench, RTL, model and documents of the ECO's patched copy, whose paths make eco1-design
# writes into this design file
design = "build/eco1/vrc_bank.json"

[files]
synth = "build/eco1/synth/build/vrc_bank/1_synth.v"
odb = "build/eco1/layout/6_final.odb"
gds = "build/eco1/layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vrc_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vrc_bank.sdc"]

# Partition ports: 600 ps of the cycle outside, 400 ps inside
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram7_64x28"
model = ["sim/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement; the ECO's new registers join the chains on the routed database"

# Register files of the top, which the bench instantiates around the partition
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

# Coverage: code that the partition's legal use never reaches
[[coverage.exclude]]
module = "vrc_bank_refcount"
text = ["assign count_next[slot] = underflow[slot]"]
reason = "The lookup answers retry when a count plus its references, with the two results still on their way, would pass 63, so a count never saturates. A release of a zero count is a protocol error that the assertion beside the counters reports."

# The base's routed partition stays as it was, but for the ECO's own cells
[frozen]
start = "build/vrc_bank/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "ECO 1 adds its gates, three registers and repair buffers on free sites, and removes the gates that the patch leaves without loads. The new registers hang on the free-running clock leaf of their nearest register."

# The specification's limit for an ECO: cells added plus moved
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 250
