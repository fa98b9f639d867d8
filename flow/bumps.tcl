# Feed points of the top's grid for sign-off's static drop, written as the [power] sources of
# signoff/batna_vrc.toml:
#   DATABASE=build/batna_vrc/2_3_pdn.odb OUTPUT=sources.toml openroad -exit flow/bumps.tcl
# The lines go to a file, since OpenROAD's console breaks lines this long.
# Each rail has a bump every 50 um in both directions, the two rails half a pitch apart. A bump's
# 16 um pad feeds every M9 strap of its net that it covers, at three points along the strap.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set pitch 50.0
set output [open $::env(OUTPUT) w]

foreach net {VDD VSS} offset {12.5 37.5} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  set pad 16.0
  set points {}
  for {set y $offset} {$y < $height} {set y [expr {$y + $pitch}]} {
    for {set x $offset} {$x < $width} {set x [expr {$x + $pitch}]} {
      foreach strap $straps {
        lassign $strap x0 x1 y0 y1
        set center [expr {($x0 + $x1) / 2}]
        if {abs($center - $x) > $pad / 2} continue
        foreach point_y [list [expr {$y - $pad / 3}] $y [expr {$y + $pad / 3}]] {
          if {$point_y < $y0 || $point_y > $y1} continue
          lappend points [format {["M9", %.3f, %.3f]} $center $point_y]
        }
      }
    }
  }
  puts $output "sources.$net = \[[join $points {, }]\]"
}
close $output
