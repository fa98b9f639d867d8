set build build/$::env(DESIGN)
source flow/common.tcl
load_design $build/3_2_stitch.odb

# Buffers at the ports, then slew, capacitance and fanout, with a margin for
# the growth of wires from placement to routing
buffer_ports
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# Setup repair in functional mode, where scan_en is held. The flow's own mode times
# scan_en against the 1 ns clock, which only shift uses, at 10 ns.
set ::env(SIGNOFF_MODE) func
read_design_sdc
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -repair_tns 100

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/3_3_place.odb
write_def $build/3_3_place.def

# The partition's abstract, for the top's trial floorplan and placement
if {$design eq "vrc_bank"} {
  write_abstract_lef -bloat_occupied_layers $bank_lef
}

# Reports at the slow corner in functional mode
estimate_parasitics -placement
file mkdir $build/reports
set report $build/reports/3_3_place.rpt
tee -file $report -quiet {report_design_area}
tee -file $report -append -quiet {report_worst_slack -max}
tee -file $report -append -quiet {report_tns}
tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1}
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# Trial timing view of the partition for the top, with placement parasitics,
# until the routed views replace it. The clock is not built yet, and the model
# would carry the unbuffered clock net's 1 to 3 ns as the bank's clock tree
# delay, so that entry is dropped and the top sees the bank at an ideal clock.
if {$design eq "vrc_bank"} {
  set view [format $bank_lib_pattern $corners]
  write_timing_model -library_name vrc_bank_$corners -cell_name vrc_bank $view
  set file [open $view]
  set text [read $file]
  close $file
  regsub -all {\n *timing\(\) \{\n *timing_sense : [a-z_]+;\n *timing_type : (?:min|max)_clock_tree_path;(?:\n(?!      \})[^\n]*)*\n      \}} \
    $text {} text
  set file [open $view w]
  puts -nonewline $file $text
  close $file
}
