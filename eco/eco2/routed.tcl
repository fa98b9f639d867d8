# ECO 2's routed database, DEF, netlist and parasitics, with its report; eco/eco2/finish.tcl makes
# the final ones
set ::env(CORNER) {slow fast}
set ::clock_tree_built 1
source flow/common.tcl
source flow/budgets.tcl
source eco/eco2/figures.tcl
set output $::env(ECO_OUTPUT)
load_design $output/eco2_route.odb
set block [ord::get_db_block]
set_false_path -setup -from [get_ports scan_en]

# Net names that equal an instance's name take a suffix, as in the flow's final stage
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}
global_connect
write_db $output/eco2_routed.odb
write_def $output/eco2_routed.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $output/eco2_routed.v

# Parasitics, read by each corner on its own
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $output/eco2_routed.spef
foreach corner $corners {
  read_spef -corner $corner $output/eco2_routed.spef
}
set budget_line [read_budgets {
  foreach corner $corners {
    read_spef -corner $corner $output/eco2_routed.spef
  }
}]
set_false_path -setup -from [get_ports scan_en]

# Report
set file [open $output/eco2_endpoints.txt]
set endpoints [split [string trim [read $file]] "\n"]
close $file
set file [open $output/reports/eco2_route.rpt]
set route_lines [split [string trim [read $file]] "\n"]
close $file
set report $output/reports/eco2_routed.rpt
tee -file $report -quiet [list puts "Misses and worst slack in ps, flow mode (scan_en free)"]
foreach line [concat [list [figures_header] [figures routed]] [endpoint_lines $endpoints] [list $budget_line] \
    $route_lines] {
  tee -file $report -append -quiet [list puts $line]
}
tee -file $report -append -quiet {report_design_area}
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
