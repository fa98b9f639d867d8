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

# A net's wire as rectangles and vias: "rect LAYER X0 Y0 X1 Y1" or "via VIA X Y", in DBU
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

# Nets held for the route: those that reach a scan flop's SE pin, and those with a non-default rule
# Read back from the database, the router stops on some SE pins, the kit's only M2 signal pins,
# which the first route reached along M2 ("Pin ... does not have access point", DRT-1231), and
# it writes every clock net with a rule anew, since the first route tapered their pin pieces
# outside the rule (runs/eco-route.rst). A special net is never routed and its pins get no access
# points, so these nets stay as they are.
proc nets_to_hold {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set hold [expr {[$net getNonDefaultRule] ne "NULL"}]
    foreach iterm [$net getITerms] {
      if {$hold} break
      if {[[$iterm getMTerm] getName] eq "SE" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set hold 1
      }
    }
    if {$hold} {
      lappend nets $net
    }
  }
  return $nets
}

# Nets made special for the route, each with a copy of its wire as special wiring
# The router reads a special net's shapes from its special wiring alone and drops its regular
# wire when it writes its result, so the wire is kept aside and written back by release_nets. The
# router also stops on a special net's guides (DRT-0218) and crashes while writing back the
# access points stored on its pins, so both are cleared.
proc hold_nets {nets} {
  set held {}
  foreach net $nets {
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
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested]]
    }
    lappend held [list $net [wire_paths $net] $copy $guides]
    $net setSpecial
    $net clearGuides
    foreach iterm [$net getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  return $held
}

# The held nets back as regular nets with their own wires and guides
proc release_nets {held} {
  foreach entry $held {
    lassign $entry net lines copy guides
    odb::dbSWire_destroy $copy
    $net clearSpecial
    write_paths $net $lines
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
    }
  }
}

# The router's check where the changed nets have wires, on a grid of squares of the given size in
# um to bound its memory, with up to span neighbouring squares of one row merged. Returns the nets
# of each marker that names one of the given nets, and writes every marker to the file.
proc route_markers {file names size {span 3}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set size [ord::microns_to_dbu $size]
  set wanted [dict create]
  set squares [dict create]
  foreach name $names {
    dict set wanted $name 1
    foreach box [wire_boxes [$block findNet $name]] {
      if {[lindex $box 0] eq "rect"} {
        lassign $box kind layer x0 y0 x1 y1
      } else {
        lassign $box kind via x0 y0
        lassign [list $x0 $y0] x1 y1
      }
      for {set row [expr {($y0 - [$die yMin]) / $size}]} {$row <= ($y1 - [$die yMin]) / $size} {incr row} {
        for {set column [expr {($x0 - [$die xMin]) / $size}]} {$column <= ($x1 - [$die xMin]) / $size} {incr column} {
          dict set squares $row $column 1
        }
      }
    }
  }
  set boxes {}
  foreach row [lsort -integer [dict keys $squares]] {
    set start ""
    set last ""
    foreach column [concat [lsort -integer [dict keys [dict get $squares $row]]] end] {
      if {$start ne "" && ($column eq "end" || $column != $last + 1 || $column - $start >= $span)} {
        lappend boxes [list [expr {[$die xMin] + $start * $size}] [expr {[$die yMin] + $row * $size}] \
          [expr {min([$die xMin] + ($last + 1) * $size, [$die xMax])}] \
          [expr {min([$die yMin] + ($row + 1) * $size, [$die yMax])}]]
        set start ""
      }
      if {$column eq "end"} break
      if {$start eq ""} {
        set start $column
      }
      set last $column
    }
  }
  # Each box is checked with a margin, since the check reports false markers at its edges, and
  # only the markers inside it are kept.
  set margin [ord::microns_to_dbu 1]
  set markers {}
  set channel [open $file w]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    drt::check_drc -box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] \
      [expr {$y1 + $margin}]] -output_file $file.box
    set input [open $file.box]
    set text [read $input]
    close $input
    file delete $file.box
    set pattern {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
    foreach {all type sources left bottom right top layer} [regexp -all -inline $pattern $text] {
      lassign [lmap value [list $left $bottom $right $top] {ord::microns_to_dbu $value}] left bottom right top
      if {$right < $x0 || $left >= $x1 || $top < $y0 || $bottom >= $y1} continue
      puts $channel "$type/$layer: $sources at [format "%.3f %.3f um" [ord::dbu_to_microns $left] \
        [ord::dbu_to_microns $bottom]]"
      set nets {}
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        }
      }
      if {[llength [lmap name $nets {expr {[dict exists $wanted $name] ? $name : [continue]}}]]} {
        lappend markers $nets
      }
    }
  }
  close $channel
  return $markers
}
