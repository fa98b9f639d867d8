include = "signoff/vrc_bank.limits.toml"
design = "designs/vrc_bank.json"

[files]
synth = "build/vrc_bank/1_synth.v"
odb = "build/vrc_bank/6_final.odb"
gds = "build/vrc_bank/6_final.gds"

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
reason = "scan flops are swapped in at the floorplan and stitched after global placement"

# Register files of the top, which the bench instantiates around the partition
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

# Coverage: code that the partition's legal use never reaches
[[coverage.exclude]]
module = "vrc_bank_data"
text = ["if (write_from_buffer) begin", "assign buffer_tail = buffer_valid[buffer_head]", "always_ff @(posedge buffer_gated_clk[i]) begin", "if (buffer_load[i]) begin", "end else if (buffer_pop && buffer_head == 1'(i)) begin", "if (buffer_pop) begin"]
reason = "Write-back has strict priority over reads, so every write takes the data macros in the cycle it arrives and the two-entry write buffer never loads. The buffer is kept for the read-age select of the first ECO."

[[coverage.exclude]]
module = "vrc_bank_refcount"
text = ["assign count_next[slot] = underflow[slot]"]
reason = "The lookup answers retry when a count plus its references, with the two results still on their way, would pass 63, so a count never saturates. A release of a zero count is a protocol error that the assertion beside the counters reports."
