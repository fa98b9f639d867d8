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

# The partition's own bench, from the patched copy. The read-age rule shows at the partition's
# ports, which the top's bench may not reach.
[[extra_bench]]
top = "bank_vertex_test"
files = ["build/eco1/src/tests/bank_vertex/bank_vertex_test.sv"]
plusargs = ["+seed=1", "+seed=2"]
timescale = "1ns/1ps"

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
# The removed gates are the base's own, named in its netlist, and the layout's cell report
# (eco1_cells.rpt) lists the same 63.
[frozen]
start = "build/vrc_bank/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_data._1974_", "u_data._1975_", "u_data._1976_", "u_data._1979_", "u_data._1980_",
  "u_data._1981_", "u_data._3264_", "u_data._3265_", "u_data._3266_", "u_data._3267_",
  "u_data._3272_", "u_data._3273_", "u_data._3274_", "u_data._3279_", "u_data._3280_",
  "u_data._3281_", "u_data._3286_", "u_data._3287_", "u_data._3288_", "u_data._3293_",
  "u_data._3294_", "u_data._3295_", "u_data._3300_", "u_data._3301_", "u_data._3302_",
  "u_data._3307_", "u_data._3308_", "u_data._3309_", "u_data._3498_", "u_data._3499_",
  "u_data._3500_", "u_data._3501_", "u_data._3502_", "u_data._3503_", "u_data._3507_",
  "u_data._3508_", "u_data._3510_", "u_data._3512_", "u_data._3513_", "u_data._3514_",
  "u_data._3515_", "u_data._3516_", "u_data._3517_", "u_data._3518_", "u_data._3553_",
  "u_data._3554_", "u_data._3555_", "u_data._3556_", "u_data._3573_", "u_data._3574_",
  "u_data._3583_", "u_data._3584_", "u_data._3618_", "u_data._3619_", "u_data._3620_",
  "u_data._3629_", "u_data._3630_", "u_data._3631_", "u_data._3632_", "u_data._3633_",
  "u_data._3634_", "u_data._3635_", "u_data._3638_",
  "u_data.read_age[0]_reg", "u_data.read_age[1]_reg", "u_data.read_age[2]_reg",
]
reason = "ECO 1 removes the 63 gates of vrc_bank_data that its patch leaves without loads. Its three new registers, read_age, hang on clknet_leaf_124_clk_regs, the free-running clock leaf of their nearest register, and join scan chain 1 after u_data/queue_count[2]_reg. No other cell of the base moves, goes or changes its clock."

# The specification's limit for an ECO: cells added plus moved
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 250

# Resized cells, which the limit above leaves out, are counted for the record
[[goal]]
figure = "eco_cells_resized"
value = "cells_resized"

# Nets routed again: the 175 nets of the patch's cells and of its repair (the layout's
# eco1_nets.txt, 104 of them new), the 62 nets of the base that went with the removed gates, and the
# other 92 of the base's 93 scan-enable nets, whose wires the router cannot read back at the scan
# flops' SE pins (runs/eco-route.rst). Every other net keeps the base's wires.
[[goal]]
figure = "eco_nets_rerouted"
value = "nets_rerouted"
max = 329
