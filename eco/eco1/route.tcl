# Detailed route of the nets that ECO 1 changed, every other wire held as it is
source flow/common.tcl
set build build/eco1/layout

# The design from the DEF, as a database read back from an .odb crashed the router on writing
# its pins' access points
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_def $build/eco1_placed.def
set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock $clock_layers

set file [open $build/eco1_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $file]] "\n"] {
  dict set changed $name 1
}
close $file

# Held nets
# The router takes up every routed net again, which took 12 GB over the whole partition and
# failed on pins of nets that the ECO had not touched (DRT-1231). So every net that the ECO left
# alone becomes a special net for the route, its wires copied as special wires, which the router
# keeps clear of. The copy follows the database's wire encoding: paths of points on a layer, each
# segment as wide as its layer or rule and extended by half its width unless a point says
# otherwise, vias at points, and patches relative to the last point.
proc hold {net} {
  set wire [$net getWire]
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {}
  while {[set op [$decoder next]] != 12} {
    switch $op {
      0 {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set point {}
      }
      11 {
        set width [[$decoder getRule] getWidth]
      }
      4 - 5 {
        if {$op == 4} {
          lassign [$decoder getPoint] x y
          set extension [expr {$width / 2}]
        } else {
          lassign [$decoder getPoint_ext] x y extension
        }
        if {[llength $point]} {
          lassign $point x0 y0 extension0
          set half [expr {$width / 2}]
          if {$y0 == $y} {
            lassign [expr {$x0 <= $x ? [list $x0 $extension0 $x $extension] : [list $x $extension $x0 $extension0]}] left left_extension right right_extension
            odb::dbSBox_create $swire $layer [expr {$left - $left_extension}] [expr {$y - $half}] \
              [expr {$right + $right_extension}] [expr {$y + $half}] NONE
          } else {
            lassign [expr {$y0 <= $y ? [list $y0 $extension0 $y $extension] : [list $y $extension $y0 $extension0]}] bottom bottom_extension top top_extension
            odb::dbSBox_create $swire $layer [expr {$x - $half}] [expr {$bottom - $bottom_extension}] \
              [expr {$x + $half}] [expr {$top + $top_extension}] NONE
          }
        }
        set point [list $x $y $extension]
      }
      6 - 7 {
        set via [expr {$op == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
        lassign $point x y
        odb::dbSBox_create $swire $via $x $y NONE
        set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
        set width [$layer getWidth]
        set point [list $x $y [expr {$width / 2}]]
      }
      8 {
        set patches [lassign $patches patch]
        lassign $patch x1 y1 x2 y2
        lassign $point x y
        odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
      }
      1 - 2 {
        error "[$net getName]: wire with a junction or short, which the copy does not follow"
      }
    }
  }
  $net setSpecial

  # The router clears the wires of every net that it has not routed, so the wire waits detached
  $wire detach
  return $wire
}

# Rounds
# A held net that the router cannot clear in a round joins the routed ones in the next, with its
# global route.
set routed $changed
for {set round 1} {$round <= 3} {incr round} {
  foreach net [$block getNets] {
    $net clearGuides
  }
  read_guides $build/eco1_placed.guide
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]] || [$net getWire] eq "NULL"} continue
    lappend held $net [hold $net]
    $net clearGuides
  }
  puts "Round $round: routing [dict size $routed] nets, holding [expr {[llength $held] / 2}]"

  # Two threads keep the route under 6 GB: with four it reached 6.0 GB.
  set_thread_count 2
  file delete $build/reports/eco1_route_drc.rpt
  detailed_route -output_drc $build/reports/eco1_route_drc.rpt -droute_end_iter 10 -verbose 1
  set_thread_count 4

  foreach {net wire} $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
  }

  set report ""
  if {[file exists $build/reports/eco1_route_drc.rpt]} {
    set file [open $build/reports/eco1_route_drc.rpt]
    set report [read $file]
    close $file
  }
  set released {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $routed $name]} {
      lappend released $name
    }
  }
  set released [lsort -unique $released]
  puts "Round $round: [regexp -all {violation type:} $report] violations, [llength $released] held nets among them"
  if {![llength $released]} break
  foreach name $released {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set routed $name 1
  }
}
write_db $build/eco1_route.odb

set violations 0
if {[file exists $build/reports/eco1_route_drc.rpt]} {
  set file [open $build/reports/eco1_route_drc.rpt]
  set violations [regexp -all {violation type:} [read $file]]
  close $file
}
puts "detailed route: $violations violations"
