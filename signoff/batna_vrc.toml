include = "signoff/batna_vrc.limits.toml"
design = "designs/batna_vrc.json"

# The partition's timing views; the early check in CI points them at the trial
# views written from the partition's placement
[vars]
bank_view_slow = "build/vrc_bank/vrc_bank_slow.lib"
bank_view_typical = "build/vrc_bank/vrc_bank_typical.lib"
bank_view_fast = "build/vrc_bank/vrc_bank_fast.lib"

[files]
synth = "build/batna_vrc/1_synth.v"
odb = "build/batna_vrc/6_final.odb"
gds = "build/batna_vrc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/batna_vrc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/batna_vrc.sdc"]

# Scan ports in functional mode: scan_en is held, scan_in and scan_out keep 30% of the cycle
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "vrc_bank"
lef = "build/vrc_bank/vrc_bank.lef"
gds = "build/vrc_bank/6_final.gds"
lib = { slow = "$bank_view_slow", typical = "$bank_view_typical", fast = "$bank_view_fast" }

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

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

# Coverage: code that legal use never reaches
[[coverage.exclude]]
module = "vrc_bank_data"
text = ["if (write_from_buffer) begin", "assign buffer_tail = buffer_valid[buffer_head]", "always_ff @(posedge buffer_gated_clk[i]) begin", "if (buffer_load[i]) begin", "end else if (buffer_pop && buffer_head == 1'(i)) begin", "if (buffer_pop) begin"]
reason = "Write-back has strict priority over reads, so every write takes the data macros in the cycle it arrives and the two-entry write buffer never loads. The buffer is kept for the read-age select of the first ECO."

[[coverage.exclude]]
module = "vrc_bank_refcount"
text = ["assign count_next[slot] = underflow[slot]"]
reason = "The lookup answers retry when a count plus its references, with the two results still on their way, would pass 63, so a count never saturates. A release of a zero count is a protocol error that the assertion beside the counters reports."

[[coverage.exclude]]
module = "vrc_ingress"
text = ["default: begin"]
reason = "flush_state has three states in a two-bit code, and no input leads to the fourth."
