# vrc_bank constraints, in ps and fF
# Sign-off names the mode (func or shift). The flow times func with scan_en left free, so that
# placement and repair also see the shift paths, which func holds still.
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

# The SRAMs have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x28 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x28 */fakeram_256x128}]

# Scan enable
if {$mode eq "func"} {
  # Functional mode never shifts, so scan_en is held low. Shift times it as an input.
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# Each port faces a spine register of the top a few microns away. The block's timing views are
# written with block_views set, and so without drivers, because write_timing_model would add a
# driver's delay to every arc of its port.
if {!([info exists ::block_views] && $::block_views)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Lookup, result, vertex write and read, release, reset
# Each side of a partition port gets 600 ps of the cycle outside and 400 ps inside.
set budget [dict get {flow 600 func 600 shift 3000} $mode]
set ports [delete_from_list [all_inputs] [get_ports {clk scan_en scan_in*}]]
set_input_delay {*}$outside -max $budget $ports
set_input_delay {*}$outside -min 0 $ports
set ports [delete_from_list [all_outputs] [get_ports scan_out*]]
set_output_delay {*}$outside -max $budget $ports
set_output_delay {*}$outside -min 0 $ports

# Scan
# In the flow, scan ports get no outside delay, since it times the shift paths against the 1 ns
# clock only to repair their hold and slew. Otherwise they are budgeted like the other ports.
set budget [dict get {flow 0 func 600 shift 3000} $mode]
set ports [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $budget $ports
set_input_delay {*}$outside -min 0 $ports
set ports [get_ports scan_out*]
set_output_delay {*}$outside -max $budget $ports
set_output_delay {*}$outside -min 0 $ports
