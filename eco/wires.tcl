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
