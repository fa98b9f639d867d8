# A level's netlist for the scan shift simulation:
#   tclsh tests/scan/scan_netlist.tcl NETLIST TIMED_CELLS OUTPUT
lassign $argv netlist timed_list output

set timed [dict create]
set channel [open $timed_list]
foreach name [split [read $channel] "\n"] {
  if {$name ne ""} {
    dict set timed $name 1
  }
}
close $channel
if {[dict size $timed] == 0} {
  puts stderr "no timed cells in $timed_list"
  exit 1
}

set in [open $netlist]
set out [open $output w]
fconfigure $in -buffersize 1048576
fconfigure $out -buffersize 1048576
puts $out "`timescale 1ns/1ps"
set cells 0
set untimed 0
while {[gets $in line] >= 0} {
  # LVT and SLVT cells are simulated with the RVT models, which have the same function
  regsub -all {_ASAP7_75t_(L|SL) } $line "_ASAP7_75t_R " line

  # Cells off the clock and scan paths take the models without delays
  if {[regexp {^ (\w+_ASAP7_75t_R) (\\\S+ |\S+) \(} $line -> cell name]} {
    incr cells
    set name [string trimleft [string trimright $name] \\]
    if {![dict exists $timed $name]} {
      set line " ${cell}_untimed [string range $line [string length $cell]+2 end]"
      incr untimed
    }
  }

  # Icarus's SDF reader splits names at a dot, even an escaped one, so the netlist has none
  while {[regsub -all {(\\[^ .]*)\.} $line {\1_} line]} {}
  puts $out $line
}
close $in
close $out
puts "$cells cells in [file tail $output], [expr {$cells - $untimed}] of them with delays"
