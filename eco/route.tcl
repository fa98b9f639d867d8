# Detailed route of the nets that an ECO changed, with every other wire of the base kept
# ROUTE_DIR holds the layout stage's database, ROUTE_NAME (eco1, eco2) names its files, and
# ROUTE_PASS counts the passes.
source flow/common.tcl
source eco/wires.tcl
set build $::env(ROUTE_DIR)
set name $::env(ROUTE_NAME)
set pass $::env(ROUTE_PASS)

# Nets without wires: those of the patch and its repair, which the layout stage took off. A later
# pass starts from the last one's result and routes again the nets that its check named.
if {$pass == 1} {
  read_db $build/${name}_placed.odb
  set block [ord::get_db_block]
  set patch_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend patch_nets [$net getName]
    }
  }
  set file [open $build/${name}_patch_nets.txt w]
  puts $file [join $patch_nets "\n"]
  close $file
  set again {}
} else {
  read_db $build/${name}_route_[expr {$pass - 1}].odb
  set block [ord::get_db_block]
  set file [open $build/${name}_patch_nets.txt]
  set patch_nets [split [string trim [read $file]] "\n"]
  close $file
  set file [open $build/reports/${name}_check_[expr {$pass - 1}].txt]
  set again [split [string trim [read $file]] "\n"]
  close $file
  foreach net_name $again {
    odb::dbWire_destroy [[$block findNet $net_name] getWire]
  }
}

# A net that an earlier pass routed again carries the router's wire now, not the base's, so it is
# not held again. Held, such a net can meet a new corner marker.
set rerouted {}
for {set earlier 1} {$earlier < $pass} {incr earlier} {
  set file [open $build/reports/${name}_check_$earlier.txt]
  foreach net_name [split [string trim [read $file]] "\n"] {
    dict set rerouted $net_name 1
  }
  close $file
}

set top_layer [dict get {vrc_bank M6 batna_vrc M7} $design]
set_routing_layers -signal M2-$top_layer -clock $clock_layers

set hold [lmap net [nets_to_hold] {expr {[dict exists $rerouted [$net getName]] ? [continue] : $net}}]
puts "Pass $pass: routing [llength $patch_nets] nets of the patch and [llength $again] named by the check, holding [llength $hold]"

# The partition's footprint
# The top is routed against the base's abstract, whose obstruction stops short of the partition's
# edges (0.540 um on route-10), and its wires use those strips beside the south-east pins. So the
# strips outside the obstruction are blocked on every routing layer. Each blockage stands one
# wide-metal spacing clear of the obstruction, since the router keeps that spacing to a blockage,
# and the partition's shapes may then reach the obstruction's edge as the abstract allows. The via
# on rr_data[255]'s pin lies 0.037 um inside the edge and needs the M4 spacing.
set blockages {}
if {$design eq "vrc_bank"} {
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
  set left [ord::microns_to_dbu [tcl::mathfunc::min {*}[lmap box $obstruction {lindex $box 0}]]]
  set right [ord::microns_to_dbu [tcl::mathfunc::max {*}[lmap box $obstruction {lindex $box 2}]]]
  set die [$block getDieArea]
  foreach layer_name {M1 M2 M3 M4 M5 M6} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set clearance [$layer getSpacing [$die dy] [$die dy]]
    set strips [list [list [$die xMin] [expr {$left - $clearance}]] [list [expr {$right + $clearance}] [$die xMax]]]
    foreach strip $strips {
      lassign $strip x0 x1
      if {$x1 > $x0} {
        lappend blockages [odb::dbObstruction_create $block $layer $x0 [$die yMin] $x1 [$die yMax]]
      }
    }
  }
  puts [format "Blocked outside x %.3f to %.3f um" [ord::dbu_to_microns $left] [ord::dbu_to_microns $right]]
}

# The thread count is pinned, so that a run routes as the last one did.
set held [hold_nets $hold]
set threads [dict get {vrc_bank 4 batna_vrc 8} $design]
set_thread_count $threads
file delete $build/reports/${name}_route_drc.rpt
set route_start [clock seconds]
detailed_route -output_drc $build/reports/${name}_route_drc.rpt -droute_end_iter 64 -verbose 1
release_nets $held
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]

# The strips served the route alone
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
set_thread_count 4
write_db $build/${name}_route_$pass.odb

set violations 0
if {[file exists $build/reports/${name}_route_drc.rpt]} {
  set file [open $build/reports/${name}_route_drc.rpt]
  set violations [regexp -all {violation type:} [read $file]]
  close $file
}

# Nets whose wires differ from the base's
set comparison [compare_wire_texts $build/base_wires.txt]
set others [lmap net_name [dict get $comparison changed] {expr {$net_name in $patch_nets ? [continue] : $net_name}}]
set file [open $build/reports/${name}_route_$pass.rpt w]
puts $file "routed nets: [llength $patch_nets] of the patch; held: [llength $hold] scan-enable and clock nets"
puts $file [format "detailed route: %d violations, %.1f minutes on %d threads" $violations $route_minutes $threads]
puts $file "pass $pass, routed again for the last check: [llength $again] nets"
puts $file "nets of the base with other wires: [llength [dict get $comparison changed]], of them [llength $others] not the patch's"
puts $file "nets added: [llength [dict get $comparison added]], removed: [llength [dict get $comparison removed]]"
puts $file [format "signal wire length: %.1f um before, %.1f um after" [dict get $comparison length_before] \
  [dict get $comparison length_after]]
foreach net_name [lsort $others] {
  puts $file "other $net_name"
}
foreach net_name [lsort $again] {
  puts $file "routed again $net_name"
}
close $file
