# Fault case for the scan shift: chain 1 is cut at its hundredth flop, whose scan input is left open
#   CUT_INPUT=build/vrc_bank/6_final.odb CUT_CHAINS=build/vrc_bank/scan_chains.txt CUT_OUTPUT=cut.v openroad -exit scan_cut_chain.tcl
read_db $::env(CUT_INPUT)
set channel [open $::env(CUT_CHAINS)]
set flop ""
while {[gets $channel line] >= 0} {
  lassign [split $line " "] chain position name
  if {$chain eq "1" && $position eq "100"} {
    set flop $name
  }
}
close $channel

set inst [[ord::get_db_block] findInst $flop]
[$inst findITerm SI] disconnect
puts "cut chain 1 at $flop"
write_verilog $::env(CUT_OUTPUT)
