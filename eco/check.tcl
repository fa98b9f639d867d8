# The router's check of an ECO's routed database where its nets differ from the base's
# It runs in a session of its own: in the session that routed, the check sees the held nets as
# the route did, and misses the corners beside them (runs/eco-route.rst).
source flow/common.tcl
source eco/wires.tcl
set output $::env(CHECK_OUTPUT)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set top_layer [dict get {vrc_bank M6 batna_vrc M7} $design]
set_routing_layers -signal M2-$top_layer -clock $clock_layers
set_thread_count $::env(CHECK_THREADS)

set comparison [compare_wire_texts $::env(CHECK_BASE_WIRES)]
set changed [concat [dict get $comparison changed] [dict get $comparison added]]
set markers [route_markers $output.rpt $changed $::env(CHECK_SQUARE)]

# Nets to route again
# A held net in a marker beside a changed net goes back to the router, since the router kept no
# corner spacing to it. A marker between routed nets sends those back.
set hold_names [lmap net [nets_to_hold] {$net getName}]
set again {}
foreach nets $markers {
  set names [lmap name $nets {expr {$name in $hold_names ? $name : [continue]}}]
  if {![llength $names]} {
    set names $nets
  }
  foreach name $names {
    if {$name ni $again} {
      lappend again $name
    }
  }
}
set file [open $output.txt w]
puts -nonewline $file [join $again "\n"]
close $file
puts "check: [llength $markers] markers beside changed nets, [llength $again] nets to route again"
