# Routed wires net by net, for the ECOs' reports of what their routes changed

# A net's wire as the database stores it, every entry's opcode and data, patches included
proc wire_text {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set items {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend items [$wire getOpcode $index]:[$wire getData $index]
  }
  return [join $items]
}

# A net's wire length in um, along its paths' centre lines
# dbWire's own getLength comes back from Tcl as a pointer, so the paths are walked here.
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set length 0
  set last {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != 12} {
    if {$op in {0 1 2 3}} {
      set last {}
    } elseif {$op in {4 5}} {
      lassign [expr {$op == 4 ? [$decoder getPoint] : [$decoder getPoint_ext]}] x y
      if {[llength $last]} {
        set length [expr {$length + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
      }
      set last [list $x $y]
    }
  }
  return [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Every signal net's wire and its length in um, one line a net
proc write_wire_texts {file} {
  set channel [open $file w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    set length [wire_length $net]
    puts $channel [list [$net getName] $length [wire_text $net]]
  }
  close $channel
}

# The nets whose wires differ from those of a file that write_wire_texts wrote, and the total
# wire length of both, as a dict: changed, added, removed, length_before, length_after
proc compare_wire_texts {file} {
  set before [dict create]
  set length_before 0.0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    lassign $line name length text
    dict set before $name $text
    set length_before [expr {$length_before + $length}]
  }
  close $channel
  set changed {}
  set added {}
  set seen [dict create]
  set length_after 0.0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set length_after [expr {$length_after + [wire_length $net]}]
    }
    dict set seen $name 1
    if {![dict exists $before $name]} {
      lappend added $name
    } elseif {[dict get $before $name] ne [wire_text $net]} {
      lappend changed $name
    }
  }
  set removed [lmap name [dict keys $before] {expr {[dict exists $seen $name] ? [continue] : $name}}]
  return [dict create changed $changed added $added removed $removed length_before $length_before \
    length_after $length_after]
}

# A net's wire as lines of paths, points, vias and patches that write_paths can encode again
# The decoder gives a patch's rectangle only by pointer, so patches come from the raw entries,
# in the order that the decoder meets them.
proc wire_paths {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }
  set lines {}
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
        error "[$net getName]: wire entry $op, which write_paths cannot encode"
      }
    }
  }
  return $lines
}

# A net's wire written anew from the lines of wire_paths
proc write_paths {net lines} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach line $lines {
    set values [lassign $line kind]
    switch $kind {
      path {
        lassign $values layer_name type rule_name
        set layer [$tech findLayer $layer_name]
        if {$rule_name eq ""} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type [[$block findNonDefaultRule $rule_name] getLayerRule $layer]
        }
      }
      point {
        $encoder addPoint {*}$values
      }
      via {
        $encoder addTechVia [$tech findVia [lindex $values 0]]
      }
      block_via {
        $encoder addVia [$block findVia [lindex $values 0]]
      }
      rect {
        $encoder addRect {*}$values
      }
    }
  }
  $encoder end
}

# Scan-enable nets
# Read back from the database, the router stops on some scan flops' SE pins, the kit's only M2
# signal pins, which the first route reached along M2 ("Pin ... does not have access point",
# DRT-1231). It does so with no change at all, and with pin access redone before the old wires
# came back (runs/eco-route.rst). So the nets that reach an SE pin lose their wires and are
# routed again. Returns their names.
proc destroy_enable_wires {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SE" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend names [$net getName]
        odb::dbWire_destroy [$net getWire]
        break
      }
    }
  }
  return $names
}

# Non-default rules, set aside for the route
# Read back, the clock nets' pin pieces lie outside their rule (the first route tapers them), and
# the router writes every such net anew. Without the rule it keeps their paths, points and vias
# and drops only the rule from each piece. Returns each net with its rule and its wire's lines.
proc set_rules_aside {} {
  set saved {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    lappend saved [list $net $rule [wire_paths $net]]
    $net setNonDefaultRule NULL
  }
  return $saved
}

# The rules back on their nets, and the first route's wire back where the router kept its shapes.
# Returns the names of the nets that the router moved.
proc restore_rules {saved} {
  set moved {}
  foreach entry $saved {
    lassign $entry net rule lines
    $net setNonDefaultRule $rule
    if {![llength $lines]} continue
    set points [lmap line $lines {expr {[lindex $line 0] eq "path" ? [lrange $line 0 2] : $line}}]
    set now [lmap line [wire_paths $net] {expr {[lindex $line 0] eq "path" ? [lrange $line 0 2] : $line}}]
    if {$now eq $points} {
      write_paths $net $lines
    } else {
      lappend moved [$net getName]
    }
  }
  return $moved
}

# A net's wire as rectangles and vias, from its paths' widths and end extensions
proc wire_boxes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }
  set boxes {}
  set layer ""
  set width 0
  set last {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != 12} {
    switch $op {
      0 {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set last {}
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
        if {[llength $last]} {
          lassign $last last_x last_y last_extension
          set half [expr {$width / 2}]
          if {$last_y == $y} {
            set x0 [expr {min($last_x, $x) - ($last_x <= $x ? $last_extension : $extension)}]
            set x1 [expr {max($last_x, $x) + ($last_x <= $x ? $extension : $last_extension)}]
            lappend boxes [list rect $layer $x0 [expr {$y - $half}] $x1 [expr {$y + $half}]]
          } else {
            set y0 [expr {min($last_y, $y) - ($last_y <= $y ? $last_extension : $extension)}]
            set y1 [expr {max($last_y, $y) + ($last_y <= $y ? $extension : $last_extension)}]
            lappend boxes [list rect $layer [expr {$x - $half}] $y0 [expr {$x + $half}] $y1]
          }
        }
        set last [list $x $y $extension]
      }
      6 - 7 {
        set via [expr {$op == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
        lassign $last x y
        lappend boxes [list via $via $x $y]
        set other [expr {[[$via getBottomLayer] getName] eq [$layer getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
        set layer $other
        set width [$layer getWidth]
        set last [list $x $y [expr {$width / 2}]]
      }
      8 {
        set patches [lassign $patches patch]
        lassign $patch dx0 dy0 dx1 dy1
        lassign $last x y
        lappend boxes [list rect $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
      }
      9 - 10 {
      }
      default {
        error "[$net getName]: wire entry $op"
      }
    }
  }
  return $boxes
}

# Nets whose M1 or M2 wires lie over a pin of the given cells: a new cell's pins are reached
# through those tracks
proc nets_over_pins {insts} {
  set pins {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set over 0
    foreach box [wire_boxes $net] {
      lassign $box kind layer x0 y0 x1 y1
      if {$kind ne "rect" || [$layer getName] ni {M1 M2}} continue
      foreach pin $pins {
        lassign $pin px0 py0 px1 py1
        if {$x1 > $px0 && $x0 < $px1 && $y1 > $py0 && $y0 < $py1} {
          set over 1
          break
        }
      }
      if {$over} break
    }
    if {$over} {
      lappend nets $net
    }
  }
  return $nets
}

# The base's wires held for the route
# Read back, the router rips up nets near any marker and writes them anew, the clock nets with a
# non-default rule among them, and it stops on scan flops' SE pins that the first route reached
# along M2 (DRT-1231, runs/eco-route.rst). It never routes a special net and takes its special
# wiring as fixed shapes, so every net that keeps its wire, but those given as free, is made
# special for the route, with a copy of its wire as special wiring and without its guides,
# which the router would read as a net's to route. The access points that the first route left
# on those nets' pins are cleared, because the router crashed when it wrote them back. It also
# drops a special net's own wire, so each held wire is written back after the route. Returns the
# held nets with their wires.
proc hold_base_wires {free} {
  foreach net $free {
    $net setSpecial
  }
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set copy [odb::dbSWire_create $net ROUTED]
    foreach box [wire_boxes $net] {
      if {[lindex $box 0] eq "rect"} {
        lassign $box kind layer x0 y0 x1 y1
        odb::dbSBox_create $copy $layer $x0 $y0 $x1 $y1 NONE
      } else {
        lassign $box kind via x y
        odb::dbSBox_create $copy $via $x $y NONE
      }
    }
    lappend held [list $net [wire_paths $net] $copy]
  }
  foreach net $free {
    $net clearSpecial
  }
  foreach entry $held {
    set net [lindex $entry 0]
    $net setSpecial
    $net clearGuides
    foreach iterm [$net getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  return $held
}

proc release_base_wires {held} {
  foreach entry $held {
    lassign $entry net lines copy
    odb::dbSWire_destroy $copy
    $net clearSpecial
    write_paths $net $lines
  }
}
