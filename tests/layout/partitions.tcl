# Partition utilization, or the channels between partitions at the top:
#   CHECK_DATABASE=build/vrc_bank/6_final.odb openroad -exit tests/layout/partitions.tcl
set utilization_range {44.0 48.0}
set channel_limit 12.0
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set failures 0

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc verdict {name passed detail} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
  if {!$passed} {
    incr ::failures
  }
}

if {[$block getName] eq "vrc_bank"} {
  # Utilization as the placement check counts it: cells, taps and macros over the core
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {100.0 * $area / $core_area}]
  lassign $utilization_range low high
  verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% (%.0f of %.0f um2), target %.0f to %.0f%%" $utilization $area $core_area $low $high]
} else {
  # Channels: the gaps between neighbouring partitions, west to east
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vrc_bank"} {
      set box [$inst getBBox]
      lappend boxes [list [$inst getName] [$box xMin] [$box xMax]]
    }
  }
  set boxes [lsort -integer -index 1 $boxes]
  verdict partitions [expr {[llength $boxes] == 4}] "[llength $boxes] vrc_bank instances"
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    lassign [lindex $boxes [expr {$i - 1}]] west_name - west_edge
    lassign [lindex $boxes $i] east_name east_edge
    set width [microns [expr {$east_edge - $west_edge}]]
    verdict channel [expr {$width > 0 && $width <= $channel_limit}] \
      [format "%.2f um between %s and %s, limit %.0f um" $width $west_name $east_name $channel_limit]
  }
}

exit [expr {$failures > 0}]
