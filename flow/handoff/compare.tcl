# Port slacks under the hand-off SDC against the project's: tclsh compare.tcl NAME PROJECT HANDOFF
# Every port, and the worst and total slack, must match within 0.05 ps. The hand-off SDC writes
# its delays to 0.001 ps, and the total slack adds that rounding over every failing endpoint.
lassign $argv name project handoff
foreach {kind path} [list project $project handoff $handoff] {
  set file [open $path]
  set slacks($kind) [dict create]
  foreach line [split [string trim [read $file]] "\n"] {
    dict set slacks($kind) [lindex $line 0] [lrange $line 1 2]
  }
  close $file
}

set largest 0.0
set differing {}
if {[dict size $slacks(project)] == 0} {
  lappend differing "no ports"
}
dict for {port pair} $slacks(project) {
  if {![dict exists $slacks(handoff) $port]} {
    lappend differing "$port missing"
    continue
  }
  foreach expected $pair found [dict get $slacks(handoff) $port] {
    if {$expected eq $found} {
      continue
    }
    if {![regexp {^-?[0-9.]+$} $expected] || ![regexp {^-?[0-9.]+$} $found]} {
      lappend differing "$port $expected against $found"
      continue
    }
    set difference [expr {abs($expected - $found)}]
    set largest [expr {max($largest, $difference)}]
    if {$difference > 0.05} {
      lappend differing "$port $expected against $found"
    }
  }
}

if {[llength $differing]} {
  puts "FAIL sdc $name: [llength $differing] port slacks differ from the project's SDC, first [lrange $differing 0 2]"
  exit 1
}
puts [format "PASS sdc %s: %d ports and the worst and total slacks within %.3f ps of the project's SDC" $name [expr {[dict size $slacks(project)] - 2}] $largest]
