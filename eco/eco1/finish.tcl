# Final database, DEF, netlist and parasitics of ECO 1, with reports at both corners
set ::env(CORNER) {slow fast}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source flow/common.tcl
source flow/budgets.tcl
set build build/eco1/layout
load_design $build/eco1_routed.odb
set block [ord::get_db_block]

global_connect

# Net names that equal an instance's name take a suffix, as in the base's final stage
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

# Parasitics, read by each corner on its own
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

# The patch's own paths
set patch_pins [get_pins -quiet {u_data/read_age*_reg/D u_data/queue_*_reg/D u_data/buffer_valid*_reg/D
  u_data/buffer_head_reg/D u_data/read_issued_reg/D u_data/u_*.u_macro/addr_in*}]
tee -file $report -append -quiet [list report_checks -path_delay max -scenes slow -to $patch_pins \
  -fields {slew cap fanout} -digits 1]
