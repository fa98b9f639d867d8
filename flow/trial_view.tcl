# Trial timing view of the placed partition at one corner (CORNER=slow, fast or typical), for the
# top's early check before the routed views exist. One corner a session, as for the routed views.
set ::block_views 1
set ::env(SIGNOFF_MODE) func
set build build/$::env(DESIGN)
source flow/common.tcl
if {[llength $corners] != 1} {
  error "trial_view.tcl writes one corner a run, not $corners"
}
load_design $build/3_3_place.odb
estimate_parasitics -placement

set view $build/trial/vrc_bank_$corners.lib
file mkdir $build/trial
write_timing_model -library_name vrc_bank_$corners -cell_name vrc_bank $view

# The unbuilt clock net would count as 1 to 3 ns of clock tree delay, so those entries go
set file [open $view]
set text [read $file]
close $file
regsub -all {\n *timing\(\) \{\n *timing_sense : [a-z_]+;\n *timing_type : (?:min|max)_clock_tree_path;(?:\n(?!      \})[^\n]*)*\n      \}} \
  $text {} text
set file [open $view w]
puts -nonewline $file $text
close $file
