# batna_vrc constraints, in ps and fF
# Sign-off names the mode (func or shift). The flow times func with scan_en left free, so that
# placement and repair also see the shift paths, which func holds still.
# Each vrc_bank instance is a hardened block, so only ports and leaf pins of the top are named.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set period [dict get {flow 1000 func 1000 shift 10000} $mode]

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# Scan enable
if {$mode eq "func"} {
  # Functional mode never shifts, so scan_en is held low. Shift times it as an input.
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# Outputs drive a neighbouring block's input register across a short wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Slew limit
# The partitions' timing views carry no slew limit, so the slew at a partition's pin went
# unchecked: route-07 had 1,475 ps at u_bank0/rl_valid[0], which flat timing read as a 163 ps
# setup miss. The cells' own 320 ps limit now holds at every pin.
set_max_transition 320 [current_design]

# Port budgets, counted from the mean clock arrival at the registers
# Shift gives every port 3 ns of its 10 ns cycle.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West: points, configuration and reset
set budget [dict get {flow 450 func 450 shift 3000} $mode]
set ports [get_ports {pt_valid pt_lane* pt_cfg pt_key* rst_n}]
set_input_delay {*}$outside -max $budget $ports
set_input_delay {*}$outside -min 0 $ports
set ports [get_ports pt_ready]
set_output_delay {*}$outside -max $budget $ports
set_output_delay {*}$outside -min 0 $ports

# South: shader dispatch and write-back
set budget [dict get {flow 550 func 550 shift 3000} $mode]
set ports [get_ports {ds_ready* wb_valid* wb_index* wb_data*}]
set_input_delay {*}$outside -max $budget $ports
set_input_delay {*}$outside -min 0 $ports
set ports [get_ports {ds_valid* ds_key* ds_index* wb_ready*}]
set_output_delay {*}$outside -max $budget $ports
set_output_delay {*}$outside -min 0 $ports

# East: primitive assembly and releases
set budget [dict get {flow 400 func 400 shift 3000} $mode]
set ports [get_ports {pa_ready rel_valid* rel_index*}]
set_input_delay {*}$outside -max $budget $ports
set_input_delay {*}$outside -min 0 $ports
set ports [get_ports {pa_valid pa_lane* pa_index*}]
set_output_delay {*}$outside -max $budget $ports
set_output_delay {*}$outside -min 0 $ports

# East: fetch requests
set budget [dict get {flow 450 func 450 shift 3000} $mode]
set ports [get_ports {fr_valid* fr_index*}]
set_input_delay {*}$outside -max $budget $ports
set_input_delay {*}$outside -min 0 $ports
set ports [get_ports fr_ready*]
set_output_delay {*}$outside -max $budget $ports
set_output_delay {*}$outside -min 0 $ports

# East: fetch data
set budget [dict get {flow 500 func 500 shift 3000} $mode]
set ports [get_ports {fd_valid* fd_index* fd_data*}]
set_output_delay {*}$outside -max $budget $ports
set_output_delay {*}$outside -min 0 $ports

# Scan
# Scan ports get 30% of the cycle outside, which is shift's 3 ns. In the flow the inputs get none,
# since it times the shift paths against the 1 ns clock only to repair their hold and slew. The
# outputs keep func's budget in the flow: a partition's last chain flop drives scan_out straight
# across the spine, and with no budget route-06 left scan_out[4] 8.5 ps short in func.
set budget [dict get {flow 0 func 300 shift 3000} $mode]
set ports [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $budget $ports
set_input_delay {*}$outside -min 0 $ports
set budget [dict get {flow 300 func 300 shift 3000} $mode]
set ports [get_ports scan_out*]
set_output_delay {*}$outside -max $budget $ports
set_output_delay {*}$outside -min 0 $ports
