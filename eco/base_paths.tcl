# The base database's wires of the nets that PATHS_NETS names (a file, one net a line), as
# wire_paths lines, one net a line: name, then its lines
source flow/common.tcl
source eco/wires.tcl
read_db $::env(PATHS_DB)
set block [ord::get_db_block]

set input [open $::env(PATHS_NETS)]
set names [split [string trim [read $input]] "\n"]
close $input
set output [open $::env(PATHS_OUTPUT) w]
set written 0
foreach name $names {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "base paths: no net $name in the base"
  }
  puts $output [list $name [wire_paths $net]]
  incr written
}
close $output
puts "base paths: $written nets"
