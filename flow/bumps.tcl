# Feed points of the top's grid for sign-off's static drop, printed as the [power] sources of
# signoff/batna_vrc.toml: DATABASE=build/batna_vrc/2_3_pdn.odb openroad -exit flow/bumps.tcl
# Each rail has a bump every 50 um in both directions, the two rails half a pitch apart, and
# each bump feeds the grid at one point, on the nearest M9 strap of its net.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set pitch 50.0

foreach net {VDD VSS} offset {12.5 37.5} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  set points {}
  for {set y $offset} {$y < $height} {set y [expr {$y + $pitch}]} {
    for {set x $offset} {$x < $width} {set x [expr {$x + $pitch}]} {
      set best ""
      foreach strap $straps {
        lassign $strap x0 x1 y0 y1
        if {$y < $y0 || $y > $y1} continue
        set center [expr {($x0 + $x1) / 2}]
        if {$best eq "" || abs($center - $x) < abs($best - $x)} {
          set best $center
        }
      }
      if {$best ne ""} {
        lappend points [format {["M9", %.3f, %.3f]} $best $y]
      }
    }
  }
  puts "sources.$net = \[[join $points {, }]\]"
}
