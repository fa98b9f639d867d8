# The router's check of the base database beside the nets of an ECO's markers
source flow/common.tcl
source eco/wires.tcl
read_db $::env(CHECK_BASE_DB)
set top_layer [dict get {vrc_bank M6 batna_vrc M7} $design]
set_routing_layers -signal M2-$top_layer -clock $clock_layers
set_thread_count $::env(CHECK_THREADS)

set block [ord::get_db_block]
set names {}
foreach name $::env(CHECK_BASE_NETS) {
  if {[$block findNet $name] ne "NULL"} {
    lappend names $name
  }
}
route_markers $::env(CHECK_BASE_OUTPUT) $names $::env(CHECK_SQUARE)
puts "base check: [llength $names] nets"
