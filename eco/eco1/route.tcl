# Detailed route of the nets that ECO 1 changed, with every other wire of the base kept
source flow/common.tcl
source eco/wires.tcl
set build build/eco1/layout
read_db $build/eco1_placed.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock $clock_layers

# Nets without wires: those of the patch and its repair, which the layout stage took off
set patch_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend patch_nets [$net getName]
  }
}

set enable_nets [destroy_enable_wires]
puts "Routing [llength $patch_nets] nets of the patch and [llength $enable_nets] scan-enable nets"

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
set blockages {}
foreach name {M1 M2 M3 M4 M5 M6} {
  set layer [[ord::get_db_tech] findLayer $name]
  foreach strip $strips {
    lassign $strip x0 x1
    if {$x1 > $x0} {
      lappend blockages [odb::dbObstruction_create $block $layer $x0 [$die yMin] $x1 [$die yMax]]
    }
  }
}
puts [format "Blocked outside x %.3f to %.3f um" $left $right]

# The thread count is pinned, so that a run routes as the last one did.
set rules [set_rules_aside]
set_thread_count 4
file delete $build/reports/eco1_route_drc.rpt
set route_start [clock seconds]
detailed_route -output_drc $build/reports/eco1_route_drc.rpt -droute_end_iter 64 -verbose 1
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]
set moved_rules [restore_rules $rules]

# The strips served the route alone
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
write_db $build/eco1_routed.odb

set violations 0
if {[file exists $build/reports/eco1_route_drc.rpt]} {
  set file [open $build/reports/eco1_route_drc.rpt]
  set violations [regexp -all {violation type:} [read $file]]
  close $file
}

# Nets whose wires differ from the base's
set comparison [compare_wire_texts $build/base_wires.txt]
set routed [concat $patch_nets $enable_nets]
set others [lmap name [dict get $comparison changed] {expr {$name in $routed ? [continue] : $name}}]
set file [open $build/reports/eco1_route.rpt w]
puts $file "routed nets: [llength $patch_nets] of the patch, [llength $enable_nets] scan-enable"
puts $file [format "detailed route: %d violations, %.1f minutes on 4 threads" $violations $route_minutes]
puts $file "nets of the base with other wires: [llength [dict get $comparison changed]], of them [llength $others] neither the patch's nor scan-enable"
puts $file "nets with a non-default rule that the router moved: [llength $moved_rules]"
puts $file "nets added: [llength [dict get $comparison added]], removed: [llength [dict get $comparison removed]]"
puts $file [format "signal wire length: %.1f um before, %.1f um after" [dict get $comparison length_before] \
  [dict get $comparison length_after]]
foreach name [lsort $others] {
  puts $file "other $name"
}
close $file
