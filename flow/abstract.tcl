# The partition's abstract and its timing view at one corner (CORNER=slow, fast or typical)
# Each corner runs in a session of its own: with several corners loaded, every view got the slow
# corner's clock-to-output, which hides hold misses at the top.
# The views come from the SDC without port drivers (block_views), since write_timing_model would
# count a driver's delay into every arc of its port.
set ::block_views 1
set ::clock_tree_built 1
set build build/$::env(DESIGN)
source flow/common.tcl
if {[llength $corners] != 1} {
  error "abstract.tcl writes one corner a run, not $corners"
}
load_design $build/6_final.odb
read_spef $build/6_final.spef

# The model counts source latency into its arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name vrc_bank_$corners -cell_name vrc_bank [format $bank_lib_pattern $corners]
write_abstract_lef -bloat_occupied_layers $bank_lef
