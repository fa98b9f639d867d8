# Instance boxes by unit, for the layout pictures: openroad flow/boxes.tcl with DESIGN and STAGE
set build build/$::env(DESIGN)
read_db $build/$::env(STAGE).odb
set block [ord::get_db_block]
set file [open $build/reports/$::env(STAGE).boxes w]

set die [$block getDieArea]
puts $file "die die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Clock drivers and loads
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  }
}
array set clock_driver {}
array set clock_load {}
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set clock_driver([[$iterm getInst] getName]) 1
    } else {
      set clock_load([[$iterm getInst] getName]) 1
    }
  }
}

# Cells a tool inserted count as clock tree or repair whatever their names.
# Units are the first instance level, below any generate scope (gen_lane[0].u_hash).
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    puts $file "macro [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  if {[$inst getSourceType] eq "TIMING"} {
    set unit [expr {[info exists clock_load($name)] ? "clock" : "repair"}]
  } elseif {[regexp {^(?:gen_[a-z0-9_]+\\?\[[0-9]+\\?\]\.)*(u_[a-z0-9_]+)[/.]} $name -> prefix]} {
    set unit $prefix
  } elseif {[info exists clock_driver($name)]} {
    set unit clock
  } else {
    set unit top
  }
  set box [$inst getBBox]
  puts $file "cell $unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Routed clock nets above the leaves, those that reach no register
set paths [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set wire_shape [odb::dbWirePathShape]
foreach net $clock_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]
        && ![info exists clock_driver([$inst getName])]} {
      set leaf 1
      break
    }
  }
  if {$leaf} {
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $wire_path]} {
    while {[$paths getNextShape $wire_shape]} {
      set shape [$wire_shape cget -shape]
      if {![$shape isVia]} {
        puts $file "wire clock [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
}
close $file
