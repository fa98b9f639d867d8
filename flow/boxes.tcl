# Instance boxes by unit, for the layout picture: openroad flow/boxes.tcl with DESIGN and STAGE
set build build/$::env(DESIGN)
read_db $build/$::env(STAGE).odb
set block [ord::get_db_block]
set file [open $build/reports/$::env(STAGE).boxes w]

set die [$block getDieArea]
puts $file "die die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind cell
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  set unit top
  if {[regexp {^(u_[a-z0-9_]+)[/.]} $name -> prefix]} {
    set unit $prefix
  } elseif {$kind eq "macro"} {
    set unit $name
  }
  set box [$inst getBBox]
  puts $file "$kind $unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $file
