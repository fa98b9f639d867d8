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
