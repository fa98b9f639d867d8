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
# otherwise, vias at points, and patches relative to the last point. Segments are given their
# direction and width: as plain boxes, the router kept clear of them for shorts only, and
# sign-off found 106 spacing, end-of-line and corner misses against them (eco-1).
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
              [expr {$right + $right_extension}] [expr {$y + $half}] NONE $::odb::dbSBox_HORIZONTAL $width
          } else {
            lassign [expr {$y0 <= $y ? [list $y0 $extension0 $y $extension] : [list $y $extension $y0 $extension0]}] bottom bottom_extension top top_extension
            odb::dbSBox_create $swire $layer [expr {$x - $half}] [expr {$bottom - $bottom_extension}] \
              [expr {$x + $half}] [expr {$top + $top_extension}] NONE $::odb::dbSBox_VERTICAL $width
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
}

# A held wire's shapes as boxes, layer first, vias as their layers' boxes
proc wire_boxes {net} {
  set wire [$net getWire]
  set boxes {}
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
          set name [$layer getName]
          if {$y0 == $y} {
            lappend boxes [list $name [expr {min($x0, $x) - max($extension0, $extension)}] [expr {$y - $half}] \
              [expr {max($x0, $x) + max($extension0, $extension)}] [expr {$y + $half}]]
          } else {
            lappend boxes [list $name [expr {$x - $half}] [expr {min($y0, $y) - max($extension0, $extension)}] \
              [expr {$x + $half}] [expr {max($y0, $y) + max($extension0, $extension)}]]
          }
        }
        set point [list $x $y $extension]
      }
      6 - 7 {
        set via [expr {$op == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
        lassign $point x y
        foreach box [$via getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
        set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
        set width [$layer getWidth]
        set point [list $x $y [expr {$width / 2}]]
      }
    }
  }
  return $boxes
}

# A released net's guide: a corridor a micron wide around its old wire and its pins and ports, on
# every routing layer. Its own guides from the base's global route no longer reach its pins since
# the base's repair, and one box over all its pins, as first written, took a route past its memory
# limit once a few released nets spanned most of the partition (eco-1).
proc guide {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[$net getWire] ne "NULL"} {
    foreach box [wire_boxes $net] {
      lappend boxes [lrange $box 1 4]
    }
  }
  set margin [ord::microns_to_dbu 1.0]
  set layers [lmap name {M1 M2 M3 M4 M5 M6} {[ord::get_db_tech] findLayer $name}]
  $net clearGuides
  foreach box [lsort -unique $boxes] {
    lassign $box x0 y0 x1 y1
    set rect [odb::new_Rect [expr {max(0, $x0 - $margin)}] [expr {max(0, $y0 - $margin)}] \
      [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    foreach layer $layers {
      odb::dbGuide_create $net $layer $layer $rect 0
    }
  }
}

# Nets routed: the changed ones, and the held ones that an earlier run could not clear
# A run that ends with a violation against a held net adds that net to eco1_release.txt, and the
# next run routes it too. The runs are separate sessions: a second route in one session grew to
# 49 GB before the kernel stopped it.
set routed $changed
set released {}
if {[file exists $build/eco1_release.txt]} {
  set file [open $build/eco1_release.txt]
  set released [split [string trim [read $file]] "\n"]
  close $file
}
read_guides $build/eco1_placed.guide
proc release {name} {
  set net [[ord::get_db_block] findNet $name]
  guide $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set ::routed $name 1
}
foreach name $released {
  release $name
}


# Held wires over the cells of the routed nets
# A new cell can land under a held wire, and some cells have pin shapes on M2 (SDFH's D). The
# router ignores a conflict between two fixed shapes, so it left read_age[0]_reg's D pin shorted
# to the M2 wire of u_refcount/_14697_ with no violation (eco-1). A held net that overlaps or
# comes within minimum spacing of such a cell's pins or obstructions is routed again instead.
# Macros stay out, since nothing moved there.
set grid [ord::microns_to_dbu 1.0]
set cell_shapes [dict create]
set cells [dict create]
dict for {name value} $routed {
  foreach iterm [[$block findNet $name] getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      dict set cells [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}
proc placed_box {inst box} {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set width [$master getWidth]
  set height [$master getHeight]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  switch [$inst getOrient] {
    R0 {
      return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
    MX {
      return [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]]
    }
    MY {
      return [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]]
    }
    R180 {
      return [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]]
    }
    default {
      error "[$inst getName]: orientation [$inst getOrient]"
    }
  }
}
proc add_cell_shape {layer net box} {
  set spacing [$layer getSpacing]
  lassign $box x0 y0 x1 y1
  set shape [list $net [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
  for {set x [expr {($x0 - $spacing) / $::grid}]} {$x <= ($x1 + $spacing) / $::grid} {incr x} {
    for {set y [expr {($y0 - $spacing) / $::grid}]} {$y <= ($y1 + $spacing) / $::grid} {incr y} {
      dict lappend ::cell_shapes [$layer getName],$x,$y $shape
    }
  }
}
dict for {name inst} $cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} {
          add_cell_shape [$box getTechLayer] $net_name [placed_box $inst $box]
        }
      }
    }
  }
  foreach box [[$inst getMaster] getObstructions] {
    if {[$box getTechLayer] ne "NULL"} {
      add_cell_shape [$box getTechLayer] "" [placed_box $inst $box]
    }
  }
}
proc over_cell {name boxes} {
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    for {set x [expr {$x0 / $::grid}]} {$x <= $x1 / $::grid} {incr x} {
      for {set y [expr {$y0 / $::grid}]} {$y <= $y1 / $::grid} {incr y} {
        if {![dict exists $::cell_shapes $layer,$x,$y]} continue
        foreach shape [dict get $::cell_shapes $layer,$x,$y] {
          lassign $shape net cx0 cy0 cx1 cy1
          if {$net ne $name && $x0 < $cx1 && $cx0 < $x1 && $y0 < $cy1 && $cy0 < $y1} {
            return 1
          }
        }
      }
    }
  }
  return 0
}
set wire_bounds [dict create]
set over_cells {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]] || [$net getWire] eq "NULL"} continue
  set boxes [wire_boxes $net]
  if {![llength $boxes]} continue
  dict set wire_bounds [$net getName] [list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
    [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]] [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 4}]]]
  if {[over_cell [$net getName] $boxes]} {
    lappend over_cells [$net getName]
  }
}
foreach name $over_cells {
  release $name
  puts "Held net $name over a cell of the routed nets, routed again"
}

# Held nets far from the routed ones
# Only nets whose pins or wires come within 5 um of a routed net's guides are copied. The others
# wait detached, with no shapes during the route, which keeps the router's memory down. A wire can
# leave its pins' box, so its own box counts too.
set tile [ord::microns_to_dbu 5.0]
set near [dict create]
dict for {name value} $routed {
  foreach guide [[$block findNet $name] getGuides] {
    set box [$guide getBox]
    for {set x [expr {[$box xMin] / $tile - 1}]} {$x <= [$box xMax] / $tile + 1} {incr x} {
      for {set y [expr {[$box yMin] / $tile - 1}]} {$y <= [$box yMax] / $tile + 1} {incr y} {
        dict set near $x,$y 1
      }
    }
  }
}
proc near {net} {
  set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  if {[dict exists $::wire_bounds [$net getName]]} {
    lassign [dict get $::wire_bounds [$net getName]] wire_x0 wire_y0 wire_x1 wire_y1
    set x0 [expr {min($x0, $wire_x0)}]
    set y0 [expr {min($y0, $wire_y0)}]
    set x1 [expr {max($x1, $wire_x1)}]
    set y1 [expr {max($y1, $wire_y1)}]
  }
  for {set x [expr {$x0 / $::tile}]} {$x <= $x1 / $::tile} {incr x} {
    for {set y [expr {$y0 / $::tile}]} {$y <= $y1 / $::tile} {incr y} {
      if {[dict exists $::near $x,$y]} {
        return 1
      }
    }
  }
  return 0
}
set held {}
set copied 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]] || [$net getWire] eq "NULL"} continue
  set wire [$net getWire]
  if {[near $net]} {
    hold $net
    incr copied
  } else {
    $net setSpecial
    $wire detach
  }
  lappend held $net $wire
  $net clearGuides
}
puts "Routing [dict size $routed] nets, holding [expr {[llength $held] / 2}], $copied of them as shapes"

# Two threads keep the route near 6 GB: with four it reached 6.0 GB on 158 nets.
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

# Wires of the routed nets, for the final stage to write into the placed database: a database
# read from DEF names some pins so that its own parasitics no longer find them
proc write_wires {file net} {
  set wire [$net getWire]
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }
  puts $file [list net [$net getName]]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != 12} {
    switch $op {
      0 {
        puts $file [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      4 {
        puts $file [list point {*}[$decoder getPoint]]
      }
      5 {
        puts $file [list point {*}[$decoder getPoint_ext]]
      }
      7 {
        puts $file [list via [[$decoder getTechVia] getName]]
      }
      8 {
        set patches [lassign $patches patch]
        puts $file [list rect {*}$patch]
      }
      default {
        error "[$net getName]: wire code $op, which the copy does not follow"
      }
    }
  }
}
set file [open $build/eco1_wires.txt w]
dict for {name value} $routed {
  write_wires $file [$block findNet $name]
}
close $file

# Every wire as an ordinary net again, for the check that follows
write_def $build/eco1_routed.def

# Held nets in the violations, for the next run
set report ""
if {[file exists $build/reports/eco1_route_drc.rpt]} {
  set file [open $build/reports/eco1_route_drc.rpt]
  set report [read $file]
  close $file
}
set blocking {}
foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $routed $name]} {
    lappend blocking $name
  }
}
set blocking [lsort -unique $blocking]
if {[llength $blocking]} {
  set file [open $build/eco1_release.txt a]
  puts $file [join $blocking "\n"]
  close $file
}

set violations 0
if {[file exists $build/reports/eco1_route_drc.rpt]} {
  set file [open $build/reports/eco1_route_drc.rpt]
  set violations [regexp -all {violation type:} [read $file]]
  close $file
}
set file [open $build/reports/eco1_route.rpt w]
puts $file "routed nets: [dict size $routed], [llength $released] of them held nets released,\
  [llength $over_cells] held nets over the routed nets' cells"
puts $file "detailed route: $violations violations, [llength $blocking] against held nets"
close $file
