# Detailed route of the whole partition after ECO 1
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
read_guides $build/eco1_placed.guide
set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock $clock_layers

# Guides that miss a pin
# Some nets' guides from the base's global route no longer reach all their pins (eco-1). Such a
# net gets a corridor a micron wide around its old wire and its pins, on every routing layer.
proc touches {box guides} {
  foreach guide $guides {
    set area [$guide getBox]
    if {[$area xMin] <= [$box xMax] && [$box xMin] <= [$area xMax] && [$area yMin] <= [$box yMax]
        && [$box yMin] <= [$area yMax]} {
      return 1
    }
  }
  return 0
}
proc wire_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != 12} {
    if {$op == 4} {
      lassign [$decoder getPoint] x y
      lappend boxes [list $x $y $x $y]
    } elseif {$op == 5} {
      lassign [$decoder getPoint_ext] x y
      lappend boxes [list $x $y $x $y]
    }
  }
  return $boxes
}
proc corridor {net} {
  set boxes [wire_boxes $net]
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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
set corridors 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set guides [$net getGuides]
  if {![llength $guides]} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      corridor $net
      incr corridors
    }
    continue
  }
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    if {![touches [$term getBBox] $guides]} {
      corridor $net
      incr corridors
      break
    }
  }
}
puts "Guides: $corridors nets given a corridor"

# Every signal wire goes, clock nets too, and is routed again along its guides
# Held as special wires, the base's nets got no corner spacing from the router, and routed beside
# its old wires the partition grew to 12 GB and stopped on pins of untouched nets (DRT-1231, both
# eco-1). Power and ground stay.
set signal_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr signal_nets
}
puts "Routing $signal_nets nets"

# The base's footprint
# The top was routed against the base's abstract, whose obstruction stops 0.229 um short of the
# partition's east edge, and its wires use that strip beside the south-east pins. eco-1's route
# went one M3 track further east, and the top with it failed routing at 9 markers there. So the
# strips outside the base's obstruction are blocked on every routing layer, one M2 spacing clear
# of it.
set file [open build/vrc_bank/vrc_bank.lef]
set obstruction {}
set in_obs 0
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> x0 y0 x1 y1]} {
    lappend obstruction [list $x0 $y0 $x1 $y1]
  }
}
close $file
if {![llength $obstruction]} {
  error "no obstruction in the base's abstract"
}
set left [tcl::mathfunc::min {*}[lmap box $obstruction {lindex $box 0}]]
set right [tcl::mathfunc::max {*}[lmap box $obstruction {lindex $box 2}]]
set die [$block getDieArea]
set clearance [ord::microns_to_dbu 0.018]
set strips [list [list [$die xMin] [expr {[ord::microns_to_dbu $left] - $clearance}]] \
  [list [expr {[ord::microns_to_dbu $right] + $clearance}] [$die xMax]]]
foreach name {M1 M2 M3 M4 M5 M6} {
  set layer [[ord::get_db_tech] findLayer $name]
  foreach strip $strips {
    lassign $strip x0 x1
    if {$x1 > $x0} {
      odb::dbObstruction_create $block $layer $x0 [$die yMin] $x1 [$die yMax]
    }
  }
}
puts [format "Blocked outside x %.3f to %.3f um" $left $right]

# The thread count is pinned, so that a run routes as the last one did. With four, the first
# pass peaked at 13.1 GB, and the stubborn-tiles pass ran out of memory at make's 15 GB limit
# (eco-1c).
set_thread_count 6
file delete $build/reports/eco1_route_drc.rpt
detailed_route -output_drc $build/reports/eco1_route_drc.rpt -droute_end_iter 64 -verbose 1
set_thread_count 4

# Wires for the final stage to write into the placed database: a database read from DEF names
# some pins so that its own parasitics no longer find them
proc write_wires {file net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} return
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }
  set lines [list [list net [$net getName]]]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != 12} {
    switch $op {
      0 {
        lappend lines [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      11 {
        lset lines end [concat [lindex $lines end] [[[$decoder getRule] getNonDefaultRule] getName]]
      }
      4 {
        lappend lines [list point {*}[$decoder getPoint]]
      }
      5 {
        lappend lines [list point {*}[$decoder getPoint_ext]]
      }
      6 {
        lappend lines [list block_via [[$decoder getVia] getName]]
      }
      7 {
        lappend lines [list via [[$decoder getTechVia] getName]]
      }
      8 {
        set patches [lassign $patches patch]
        lappend lines [list rect {*}$patch]
      }
      default {
        error "[$net getName]: wire code $op, which the copy does not follow"
      }
    }
  }
  puts $file [join $lines "\n"]
}
set file [open $build/eco1_wires.txt w]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  write_wires $file $net
}
close $file

set violations 0
if {[file exists $build/reports/eco1_route_drc.rpt]} {
  set file [open $build/reports/eco1_route_drc.rpt]
  set violations [regexp -all {violation type:} [read $file]]
  close $file
}
set file [open $build/reports/eco1_route.rpt w]
puts $file "routed nets: $signal_nets, $corridors of them with a corridor for a guide"
puts $file "detailed route: $violations violations"
close $file
