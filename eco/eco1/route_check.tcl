# Check of ECO 1's routed nets against the held ones, after a route run
# The route keeps no corner spacing to a held wire: a route that ended with 0 violations left 30
# corner-spacing misses for sign-off, each between a routed and a held net (eco-1). The router's
# own check sees them once every wire is an ordinary net again. Each held net in such a miss is
# released for the next run, as the route does with those in its own violations, and make stops
# after three runs if misses remain.
source flow/common.tcl
set build build/eco1/layout

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_def $build/eco1_routed.def
set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock $clock_layers

# Routed nets and their wires' tiles
# Tiles are 10 um and a micron wider each way, so a miss on a tile's edge is seen from both sides.
set routed [dict create]
set tile [ord::microns_to_dbu 10.0]
set margin [ord::microns_to_dbu 1.0]
set tiles [dict create]
set file [open $build/eco1_wires.txt]
foreach line [split [read $file] "\n"] {
  lassign $line kind
  switch $kind {
    net {
      set name [lindex $line 1]
      dict set routed $name 1
    }
    point {
      lassign $line kind x y
      dict set tiles [expr {$x / $tile}],[expr {$y / $tile}] 1
    }
  }
}
close $file

# The router's check, tile by tile
set misses [dict create]
set blocking [dict create]
foreach key [lsort [dict keys $tiles]] {
  lassign [split $key ,] x y
  set report $build/reports/eco1_check_tile.rpt
  file delete $report
  ::drt::check_drc -output_file $report -box [list [expr {$x * $tile - $margin}] [expr {$y * $tile - $margin}] \
    [expr {($x + 1) * $tile + $margin}] [expr {($y + 1) * $tile + $margin}]]
  if {![file exists $report]} continue
  set file [open $report]
  set text [read $file]
  close $file
  foreach violation [lrange [split [regsub -all {violation type: } $text "\x01"] "\x01"] 1 end] {
    set kind [lindex [split $violation "\n"] 0]
    set nets [lmap {match name} [regexp -all -inline {net:(\S+)} $violation] {set name}]
    set ours [lmap name $nets {expr {[dict exists $routed $name] ? $name : [continue]}}]
    if {![llength $ours]} continue
    regexp {bbox = (\([^)]*\) - \([^)]*\)) on Layer (\S+)} $violation match box layer
    dict set misses "$kind $layer $box [lsort $nets]" 1
    foreach name $nets {
      if {![dict exists $routed $name]} {
        dict set blocking $name 1
      }
    }
  }
}
file delete $build/reports/eco1_check_tile.rpt

set file [open $build/reports/eco1_check.rpt w]
puts $file "checked tiles: [dict size $tiles]"
puts $file "router's check: [dict size $misses] violations at routed nets, [dict size $blocking] held nets in them"
foreach miss [dict keys $misses] {
  puts $file $miss
}
close $file
if {[dict size $blocking]} {
  set file [open $build/eco1_release.txt a]
  puts $file [join [dict keys $blocking] "\n"]
  close $file
}
