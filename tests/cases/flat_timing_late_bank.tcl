# Fault case for flat timing: bank 3's clock reaches its tree through six extra delay cells.
# Sourced by tests/timing/flat_timing.tcl after the constraints (CHECK_FAULT).
set port_net u_bank3/clk
set loads [get_pins -of_objects [get_nets $port_net] -filter "direction == input"]
set previous $port_net
for {set stage 0} {$stage < 6} {incr stage} {
  make_instance u_bank3/fault_delay$stage [get_lib_cells */HB4xp67_ASAP7_75t_R]
  make_net u_bank3/fault_clk$stage
  connect_pin $previous u_bank3/fault_delay$stage/A
  connect_pin u_bank3/fault_clk$stage u_bank3/fault_delay$stage/Y
  set previous u_bank3/fault_clk$stage
}
foreach load $loads {
  set name [get_full_name $load]
  disconnect_pin $port_net $name
  connect_pin $previous $name
}
puts "delayed the clock of [llength $loads] pins in u_bank3"
