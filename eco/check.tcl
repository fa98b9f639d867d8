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

# Markers of the base's own
# Where CHECK_BASE_DB names the base database, a marker that the same check finds there, with the
# same rule, layer, nets and corner, is the base's and is not sent back. The base top carries such
# markers, which sign-off's DRC passes, on nets that the ECO's repair changes (corner spacing of
# net18441 to a write-back clock leaf, eco-2e), and routing them again leaves them where they are.
if {[info exists ::env(CHECK_BASE_DB)] && [llength $markers]} {
  set lines {}
  set input [open $output.rpt]
  foreach line [split [read $input] "\n"] {
    if {![regexp {^[^:]+: (.*) at [-0-9.]+ [-0-9.]+ um$} $line -> sources]} continue
    set nets [lmap source [regexp -all -inline {\S+} $sources] {
      expr {[string match net:* $source] ? [string range $source 4 end] : [continue]}
    }]
    if {[llength [lmap name $nets {expr {$name in $changed ? $name : [continue]}}]]} {
      lappend lines [list $line $nets]
    }
  }
  close $input
  set names [lsort -unique [concat {*}[lmap entry $lines {lindex $entry 1}]]]
  exec env CHECK_BASE_NETS=$names CHECK_BASE_OUTPUT=$output.base.rpt openroad -no_init -exit \
    -threads $::env(CHECK_THREADS) eco/check_base.tcl > $output.base.log 2>@1
  set input [open $output.base.rpt]
  set base_lines [split [read $input] "\n"]
  close $input
  set markers {}
  set own 0
  foreach entry $lines {
    lassign $entry line nets
    if {$line in $base_lines} {
      incr own
    } else {
      lappend markers $nets
    }
  }
  puts "check: $own markers also on the base"
}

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
# Neighbours of a marker with one net
# Where CHECK_NEIGHBOURS is set, a marker that names one net also sends back the nets whose wires
# come within 0.2 um of it on its layer or the next. On eco-2f the third pass left an end-of-line
# keep-out on u_ingress/_0630_ by its pin on M2, at the same place as on eco-2e, and routing that
# net alone again put it back.
if {[info exists ::env(CHECK_NEIGHBOURS)]} {
  set spots {}
  set input [open $output.rpt]
  foreach line [split [read $input] "\n"] {
    if {![regexp {^[^:]+/(\w+): net:(\S+) at ([-0-9.]+) ([-0-9.]+) um$} $line -> layer name x y]} continue
    if {$name in $again} {
      lappend spots [list $layer [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
    }
  }
  close $input
  set reach [ord::microns_to_dbu 0.2]
  set neighbours {}
  if {[llength $spots]} {
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $again} continue
      foreach box [wire_boxes $net] {
        if {[lindex $box 0] ne "rect"} continue
        lassign $box kind layer x0 y0 x1 y1
        set number [regsub {^M} [$layer getName] {}]
        foreach spot $spots {
          lassign $spot spot_layer x y
          if {abs($number - [regsub {^M} $spot_layer {}]) > 1} continue
          if {$x1 >= $x - $reach && $x0 <= $x + $reach && $y1 >= $y - $reach && $y0 <= $y + $reach} {
            lappend neighbours [$net getName]
            break
          }
        }
        if {[lindex $neighbours end] eq [$net getName]} break
      }
    }
  }
  lappend again {*}$neighbours
  puts "check: [llength $neighbours] neighbours of markers with one net"
}

set file [open $output.txt w]
puts -nonewline $file [join $again "\n"]
close $file
puts "check: [llength $markers] markers beside changed nets, [llength $again] nets to route again"
