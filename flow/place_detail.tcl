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

# The partition's abstract, for the top's floorplan and placement
if {$design eq "vrc_bank"} {
  file mkdir [file dirname $trial_lef]
  write_abstract_lef -bloat_occupied_layers $trial_lef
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
