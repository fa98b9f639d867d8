# Final database, DEF, netlist and parasitics, with sign-off style reports at both corners
set ::env(CORNER) {slow fast}
set ::env(SIGNOFF_MODE) func
set build build/$::env(DESIGN)
set ::clock_tree_built 1
source flow/common.tcl
source flow/budgets.tcl
load_design $build/5_2_repair.odb
set block [ord::get_db_block]

global_connect

# Net names that equal an instance's name
# The hand-placed clock buffers of the tree give their output nets their own names, and Yosys
# cannot read a netlist in which a cell and a net share a name, so those nets take a suffix.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# Setup and slew of the top on its routed wires
# The repair stage routes every signal net again after its repair, and route-08 came out of that
# route 103 ps short on fetch data paths that the repair had met on its estimates. Here cells
# only change flavour (to SLVT), which keeps their footprints and pins, so no wire moves.
# repair_timing removed the wires of every net of the cells that it swapped, so it chooses the
# swaps in a session of its own (flow/flavours.tcl) and they are made here with swapMaster.
if {$design eq "batna_vrc"} {
  set flavours $build/reports/6_final_flavours.txt
  exec env DESIGN=$design FLAVOURS=$flavours openroad -no_init -exit -threads 4 flow/flavours.tcl \
    > $build/logs/flavours.log 2>@1
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  global_route -start_incremental
  set file [open $flavours]
  set swaps 0
  set narrower 0
  foreach line [split [string trim [read $file]] "\n"] {
    lassign [split $line " "] name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "flavour swap: no instance $name"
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
  puts "$swaps cells changed flavour"
}

write_db $build/6_final.odb
write_def $build/6_final.def

# Netlist without the cells that have no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/6_final.v

# Parasitics
# The kit has one set of extraction rules. Each corner reads the SPEF on its own, since one read
# for both left the fast corner's hold a few picoseconds off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}
set budget_line [read_budgets {
  foreach corner $corners {
    read_spef -corner $corner $build/6_final.spef
  }
}]

# Reports in functional mode
set report $build/reports/6_final.rpt
tee -file $report -quiet {report_design_area}
tee -file $report -append -quiet [list puts $budget_line]
foreach corner $corners {
  foreach {check side} {setup max hold min} {
    set line [format "%s %s: worst slack %.1f ps, total negative slack %.1f ps" $corner $check \
      [sta::worst_slack -$side -scene $corner] [sta::total_negative_slack -$side -scene $corner]]
    tee -file $report -append -quiet [list puts $line]
  }
}
tee -file $report -append -quiet {report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1}
tee -file $report -append -quiet {report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1}
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

set report $build/reports/6_final_clock.rpt
tee -file $report -quiet {puts "Clock latency and skew at each corner"}
foreach corner $corners {
  set line [format "%s: mean register latency %.1f ps" $corner [mean_clock_arrival clk $corner]]
  tee -file $report -append -quiet [list puts $line]
  tee -file $report -append -quiet [list report_clock_latency -include_internal_latency -scenes $corner]
  tee -file $report -append -quiet [list report_clock_skew -scenes $corner]
}
