# The base's wires back on the nets that the route moved but the ECO did not change
# The router rips up every net in a region where it has a marker, and lays it anew even where the
# final wires would leave its old one room. Each such net gets the base's wire again, and the
# router's check, in a session of its own, names the markers that this brings. The nets at those
# markers take the router's wire again, and the check runs once more, until it finds no new marker.
# RESTORE_DIR holds the route's files, RESTORE_NAME (eco1, eco2) names them, RESTORE_DB is the last
# pass, RESTORE_BASE_DB the base's database and RESTORE_OUTPUT the result.
source flow/common.tcl
source eco/wires.tcl
set build $::env(RESTORE_DIR)
set name $::env(RESTORE_NAME)
read_db $::env(RESTORE_DB)
set block [ord::get_db_block]

set file [open $build/${name}_patch_nets.txt]
set patch_nets [split [string trim [read $file]] "\n"]
close $file
set comparison [compare_wire_texts $build/base_wires.txt]
set candidates [lmap net_name [dict get $comparison changed] {
  expr {$net_name in $patch_nets ? [continue] : $net_name}
}]
puts "restore: [llength $candidates] nets of the base that the ECO did not change have other wires"
set file [open $build/${name}_restore_nets.txt w]
puts -nonewline $file [join $candidates "\n"]
close $file

# Both wires of each net
exec env PATHS_DB=$::env(RESTORE_BASE_DB) PATHS_NETS=$build/${name}_restore_nets.txt \
  PATHS_OUTPUT=$build/${name}_base_paths.txt openroad -no_init -exit -threads 4 eco/base_paths.tcl \
  > $build/logs/restore_paths.log 2>@1
set base_paths [dict create]
set file [open $build/${name}_base_paths.txt]
while {[gets $file line] >= 0} {
  dict set base_paths [lindex $line 0] [lindex $line 1]
}
close $file
set routed_paths [dict create]
foreach net_name $candidates {
  if {![dict exists $base_paths $net_name]} {
    error "restore: no base wire for $net_name"
  }
  dict set routed_paths $net_name [wire_paths [$block findNet $net_name]]
}

# A marker's place and layer number, from a line of the check's report; a cut layer Vn counts
# as Mn, and the reach below takes in Mn+1
proc marker_spot {line} {
  if {![regexp {^[^:]+/[MV](\d+): .* at ([-0-9.]+) ([-0-9.]+) um$} $line -> layer x y]} {
    error "restore: unread marker line: $line"
  }
  return [list $layer [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
}

# The restored nets whose wires come within reach of a marker on its layer or the next
proc nets_near {spot names reach} {
  lassign $spot layer x y
  set near {}
  foreach net_name $names {
    foreach box [wire_boxes [[ord::get_db_block] findNet $net_name]] {
      if {[lindex $box 0] eq "rect"} {
        lassign $box kind box_layer x0 y0 x1 y1
      } else {
        lassign $box kind via x0 y0
        lassign [list $x0 $y0] x1 y1
        set box_layer [$via getBottomLayer]
      }
      if {abs([regsub {^M} [$box_layer getName] {}] - $layer) > 1} continue
      if {$x1 >= $x - $reach && $x0 <= $x + $reach && $y1 >= $y - $reach && $y0 <= $y + $reach} {
        lappend near $net_name
        break
      }
    }
  }
  return $near
}

# Each round writes the base's wires, checks, and gives the router's wires back at the markers
set restored $candidates
set reach [ord::microns_to_dbu 0.3]
set check_settings [list CHECK_BASE_WIRES=$build/base_wires.txt CHECK_SQUARE=40 CHECK_THREADS=4 DESIGN=$design]
if {[info exists ::env(CHECK_BASE_DB)]} {
  lappend check_settings CHECK_BASE_DB=$::env(CHECK_BASE_DB)
}
set rounds 6
set clean 0
for {set round 1} {$round <= $rounds && [llength $restored]} {incr round} {
  foreach net_name $restored {
    write_paths [$block findNet $net_name] [dict get $base_paths $net_name]
  }
  write_db $build/${name}_restore_$round.odb
  set output $build/reports/${name}_restore_check_$round
  exec env {*}$check_settings CHECK_DB=$build/${name}_restore_$round.odb CHECK_OUTPUT=$output \
    openroad -no_init -exit -threads 4 eco/check.tcl > $build/logs/restore_check_$round.log 2>@1
  file delete $build/${name}_restore_$round.odb

  # Markers beside changed nets that the base does not have
  set comparison [compare_wire_texts $build/base_wires.txt]
  set changed [concat [dict get $comparison changed] [dict get $comparison added]]
  set base_lines {}
  if {[file exists $output.base.rpt]} {
    set file [open $output.base.rpt]
    set base_lines [split [read $file] "\n"]
    close $file
  }
  set file [open $output.rpt]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set back {}
  set markers 0
  foreach line $lines {
    if {$line eq "" || $line in $base_lines} continue
    if {![regexp {^[^:]+: (.*) at [-0-9.]+ [-0-9.]+ um$} $line -> sources]} {
      error "restore: unread marker line: $line"
    }
    set nets [lmap source [regexp -all -inline {\S+} $sources] {
      expr {[string match net:* $source] ? [string range $source 4 end] : [continue]}
    }]
    if {![llength [lmap net_name $nets {expr {$net_name in $changed ? $net_name : [continue]}}]]} continue
    incr markers
    set near [lmap net_name $nets {expr {$net_name in $restored ? $net_name : [continue]}}]
    if {![llength $near]} {
      set near [nets_near [marker_spot $line] $restored $reach]
    }
    if {![llength $near]} {
      puts "restore: round $round, marker beside no restored net: $line"
    }
    foreach net_name $near {
      if {$net_name ni $back} {
        lappend back $net_name
      }
    }
  }
  puts "restore: round $round, [llength $restored] nets with the base's wires, $markers markers, [llength $back] nets back to the router's wires"
  if {![llength $back]} {
    set clean 1
    break
  }
  foreach net_name $back {
    write_paths [$block findNet $net_name] [dict get $routed_paths $net_name]
  }
  set restored [lmap net_name $restored {expr {$net_name in $back ? [continue] : $net_name}}]
}

# With markers still beside restored nets after the last round, every net keeps the router's wire
if {!$clean && [llength $restored]} {
  puts "restore: markers left after $rounds rounds, the route's wires kept"
  foreach net_name $restored {
    write_paths [$block findNet $net_name] [dict get $routed_paths $net_name]
  }
  set restored {}
}
write_db $::env(RESTORE_OUTPUT)

# The route's report with the figures of the result
set comparison [compare_wire_texts $build/base_wires.txt]
set others [lmap net_name [dict get $comparison changed] {expr {$net_name in $patch_nets ? [continue] : $net_name}}]
set file [open $::env(RESTORE_REPORT)]
set route_lines [split [string trim [read $file]] "\n"]
close $file
set file [open $build/reports/${name}_route_restored.rpt w]
foreach line [lrange $route_lines 0 2] {
  puts $file $line
}
puts $file "nets of the base with other wires: [llength [dict get $comparison changed]], of them [llength $others] not the patch's"
puts $file "nets added: [llength [dict get $comparison added]], removed: [llength [dict get $comparison removed]]"
puts $file [format "signal wire length: %.1f um before, %.1f um after" [dict get $comparison length_before] \
  [dict get $comparison length_after]]
puts $file "base wires restored: [llength $restored] of [llength $candidates] nets, in [expr {min($round, $rounds)}] checks"
foreach net_name [lsort $others] {
  puts $file "other $net_name"
}
foreach net_name [lsort $restored] {
  puts $file "restored $net_name"
}
close $file
