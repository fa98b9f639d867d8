# ECO 2's final database: flavour swaps on its routed wires, as in the flow's final stage
set ::env(CORNER) {slow fast}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source flow/common.tcl
source flow/budgets.tcl
set output $::env(ECO_OUTPUT)
load_design $output/eco2_routed.odb
set block [ord::get_db_block]

# Swaps
# The patch's paths into the entry_leader registers come out of the route slower than its repair
# saw them on estimates. The swaps are chosen as the flow's final stage chooses them, and
# swapMaster keeps every wire.
set flavours $output/reports/6_final_flavours.txt
exec env DESIGN=$design FLAVOURS=$flavours FLAVOURS_INPUT=$output/eco2_routed \
  openroad -no_init -exit -threads 4 flow/flavours.tcl > $output/flavours.log 2>@1
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
global_route -start_incremental
# A clock gate belongs to the frozen clock tree, so a swap chosen for one is left out. On eco-2b
# the flavours step gave a write-back gate LVT for an enable at +3.1 ps, inside its 5 ps margin,
# and sign-off's frozen check failed on the gate's new master.
set file [open $flavours]
set swaps 0
set narrower 0
set kept {}
foreach line [split [string trim [read $file]] "\n"] {
  lassign [split $line " "] name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "flavour swap: no instance $name"
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend kept $name
    continue
  }
  set width [[$inst getMaster] getWidth]
  $inst swapMaster [[ord::get_db] findMaster $master]
  if {[[$inst getMaster] getWidth] < $width} {
    incr narrower
  }
  incr swaps
}
close $file

# Gaps beside the narrower buffers
if {$narrower} {
  set fillers {}
  foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement -prefix FILL_FINAL_ $fillers
  global_connect
  check_placement -verbose
  puts "$narrower buffers narrower, gaps filled"
}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed -1
  }
}
if {$routed != 0} {
  error "flavour swaps left $routed nets without their wires"
}

write_db $output/6_final.odb
write_def $output/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $output/6_final.v

# The wires are the routed database's, so its parasitics stand
file copy -force $output/eco2_routed.spef $output/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $output/6_final.spef
}
set budget_line [read_budgets {
  foreach corner $corners {
    read_spef -corner $corner $output/6_final.spef
  }
}]
set report $output/reports/6_final.rpt
tee -file $report -quiet [list puts "$swaps cells changed flavour"]
tee -file $report -append -quiet [list puts $budget_line]
foreach name $kept {
  tee -file $report -append -quiet [list puts "clock gate $name kept as in the base"]
}
foreach corner $corners {
  foreach {check side} {setup max hold min} {
    set line [format "%s %s: worst slack %.1f ps, total negative slack %.1f ps" $corner $check \
      [sta::worst_slack -$side -scene $corner] [sta::total_negative_slack -$side -scene $corner]]
    tee -file $report -append -quiet [list puts $line]
  }
}
tee -file $report -append -quiet {report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1}
foreach name $kept {
  tee -file $report -append -quiet [list report_checks -path_delay max -scenes slow -to [sta::find_pin $name/ENA] -digits 1]
}
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
