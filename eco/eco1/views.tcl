# The ECO partition's abstract and its timing view at one corner (CORNER=slow, fast or typical)
# As for the base, each corner runs in a session of its own and from the SDC without port drivers.
set ::block_views 1
set ::clock_tree_built 1
source flow/common.tcl
set build build/eco1/layout
if {[llength $corners] != 1} {
  error "views.tcl writes one corner a run, not $corners"
}
load_design $build/6_final.odb
read_spef $build/6_final.spef

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name vrc_bank_$corners -cell_name vrc_bank $build/vrc_bank_$corners.lib
write_abstract_lef -bloat_occupied_layers $build/vrc_bank.lef
