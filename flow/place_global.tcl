set build build/$::env(DESIGN)
source flow/common.tcl
load_design $build/2_3_pdn.odb

# Timing-driven placement keeps its trial buffers unless told not to. The scan
# stitch after this stage expects the synthesized nets at the scan ports, and
# repair comes after it, so none are kept.
global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0 \
  -density 0.6 -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_design_area
write_db $build/3_1_gplace.odb
