# Trial timing view of the placed partition at one corner (CORNER=slow, fast or typical), for the
# top's early check before the routed views exist. One corner a session, as for the routed views.
# With TRIAL_STAGE=4_cts it is written from the clock tree instead, with the tree's latency, for
# a top whose own tree and routing start before the partition is routed.
set ::block_views 1
set ::env(SIGNOFF_MODE) func
set build build/$::env(DESIGN)
set stage 3_3_place
if {[info exists ::env(TRIAL_STAGE)]} {
  set stage $::env(TRIAL_STAGE)
}
if {$stage eq "4_cts"} {
  set ::clock_tree_built 1
}
source flow/common.tcl
if {[llength $corners] != 1} {
  error "trial_view.tcl writes one corner a run, not $corners"
}
load_design $build/$stage.odb
estimate_parasitics -placement

set folder [dict get {3_3_place trial 4_cts trial_cts} $stage]
set view $build/$folder/vrc_bank_$corners.lib
file mkdir $build/$folder
write_timing_model -library_name vrc_bank_$corners -cell_name vrc_bank $view

# The unbuilt clock net of a placed partition would count as 1 to 3 ns of clock tree delay,
# so those entries go
if {$stage eq "3_3_place"} {
  set file [open $view]
  set text [read $file]
  close $file
  regsub -all {\n *timing\(\) \{\n *timing_sense : [a-z_]+;\n *timing_type : (?:min|max)_clock_tree_path;(?:\n(?!      \})[^\n]*)*\n      \}} \
    $text {} text
  set file [open $view w]
  puts -nonewline $file $text
  close $file
}
