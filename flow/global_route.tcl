# Global route and repair on its parasitics
set ::env(CORNER) {slow fast}
set build build/$::env(DESIGN)
set ::clock_tree_built 1
source flow/common.tcl
source flow/budgets.tcl
load_design $build/4_cts.odb
set block [ord::get_db_block]

# As after the tree: scan_en's setup belongs to shift mode, and its hold stays checked
set_false_path -setup -from [get_ports scan_en]

# Layers
# The partition routes on M2 to M6 under the top's M7 straps, the top up to M7. Clock nets above
# the leaves keep to the layers of the tree's wire estimate.
set top_layer [dict get {vrc_bank M6 batna_vrc M7} $design]
set_routing_layers -signal M2-$top_layer -clock $clock_layers

# Capacity held back per layer
# The platform's 0.25 on every layer. It overflowed only at the partition's south edge while its
# 648 signal pins stood packed between the data macros (run cts-01). With 0.2 on M2 and 0.1 above,
# global route passed there but detailed routing did not converge (run route-01), so the
# capacity that global route counts is again what detailed routing can use.
set_global_routing_layer_adjustment M2-$top_layer 0.25

# Global route
file mkdir $build/reports
pin_access
tee -file $build/reports/5_route_congestion.rpt -quiet [list global_route -congestion_iterations 50 \
  -allow_congestion -verbose -congestion_report_file $build/reports/5_route_overflow.rpt]

# Repair on global-route parasitics
# SLVT is freed for repair only, as after the tree.
estimate_parasitics -global_routing
set budget_line [read_budgets {estimate_parasitics -global_routing}]
set_false_path -setup -from [get_ports scan_en]
puts $budget_line
repair_design
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin 10 -repair_tns 100

# Against global-route parasitics every hold buffer is routed again on the spot. At the top,
# after the tree's own repair had inserted 6,583 hold buffers, that ran for over 40 minutes with a
# 20 ps margin and for over 50 with 5 ps (2,290 endpoints), and repairing on placement parasitics
# here stopped the incremental route below with a crash. The top's hold is left to the tree's
# repair and to the ECO on the routed database.
if {$design eq "vrc_bank"} {
  repair_timing -hold -hold_margin 20
}

set_dont_use $slvt_cells
set_dont_use $dont_use_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $build/reports/5_route_overflow_repair.rpt

# Antennas
# The kit's technology LEF has no antenna rules and no diode cell, so this only confirms it.
check_antennas

# Reports at global route
write_db $build/5_1_global_route.odb
estimate_parasitics -global_routing
set report $build/reports/5_route_global.rpt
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
