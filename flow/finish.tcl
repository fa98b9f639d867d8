# Final database, DEF, netlist and parasitics, with sign-off style reports at both corners
set ::env(CORNER) {slow fast}
set ::env(SIGNOFF_MODE) func
set build build/$::env(DESIGN)
set ::clock_tree_built 1
source flow/common.tcl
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

# Reports in functional mode
set report $build/reports/6_final.rpt
tee -file $report -quiet {report_design_area}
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
