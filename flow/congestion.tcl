# Global-route congestion map of a level, as a table of routing-congestion bins for
# flow/heatmap.py. It routes the clock-tree database again as flow/global_route.tcl does, since
# the map is kept only in the session that routed, and it runs under -gui with an offscreen
# display, since the heat map is not filled without one.
set ::env(CORNER) slow
set build build/$::env(DESIGN)
set ::clock_tree_built 1
source flow/common.tcl
load_design $build/4_cts.odb

set top_layer [dict get {vrc_bank M6 batna_vrc M7} $design]
set_routing_layers -signal M2-$top_layer -clock $clock_layers
set_global_routing_layer_adjustment M2-$top_layer 0.25
pin_access
global_route -congestion_iterations 50 -allow_congestion

file mkdir $build/reports
gui::dump_heatmap Routing $build/reports/5_route_congestion.csv
exit
