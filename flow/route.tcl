# Decap, fill and detailed route on the globally routed database
set ::env(CORNER) {slow fast}
set build build/$::env(DESIGN)
set ::clock_tree_built 1
source flow/common.tcl
load_design $build/5_1_global_route.odb
set block [ord::get_db_block]
set top_layer [dict get {vrc_bank M6 batna_vrc M7} $design]
set_routing_layers -signal M2-$top_layer -clock $clock_layers

# Decap and fill
# Both go in before detailed routing, so that the router sees their M1 shapes. The decap cells
# alone leave gaps of an odd number of sites, which the fillers close.
# Each gap takes cells of its neighbours' Vt, so every flavour is offered.
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement -prefix FILL_ $fillers
global_connect
check_placement -verbose

# Detailed route
# The thread count is pinned for each level, because the router's result depends on it.
set_thread_count [dict get {vrc_bank 8 batna_vrc 12} $design]
detailed_route -output_drc $build/reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1
set_thread_count 4

write_db $build/5_route.odb
write_def $build/5_route.def

# Violations left by the router
set violations 0
if {[file exists $build/reports/5_route_drc.rpt]} {
  set file [open $build/reports/5_route_drc.rpt]
  set violations [regexp -all {violation type:} [read $file]]
  close $file
}
set report $build/reports/5_route.rpt
tee -file $report -quiet {report_design_area}
tee -file $report -append -quiet [list puts "detailed route: $violations violations"]
