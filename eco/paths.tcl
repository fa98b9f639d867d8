# Worst setup paths at SS that an ECO leaves alone, with their slack on the ECO and on the base
# The ECO's session lists its worst paths whose nets all keep the base's wires. The base's session
# times each one through the same pins and drops those whose cells changed master, and the first
# 20 that are left make the table.
set ::env(CORNER) slow
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source flow/common.tcl
source flow/budgets.tcl
source eco/wires.tcl
set paths_mode $::env(PATHS_MODE)
set list_file $::env(PATHS_LIST)
load_design $::env(PATHS_DB)
read_spef $::env(PATHS_SPEF)
puts [read_budgets {read_spef $::env(PATHS_SPEF)}]

# Pins of a timing path from the clock source on, and the index of its startpoint among them
proc path_pins {path_end} {
  set pins [lreverse [lmap pin [[$path_end path] pins] {get_full_name $pin}]]
  return [list $pins [lsearch -exact $pins [get_full_name [get_property $path_end startpoint]]]]
}

if {$paths_mode eq "eco"} {
  set comparison [compare_wire_texts $::env(PATHS_BASE_WIRES)]
  set touched [dict create]
  foreach name [concat [dict get $comparison changed] [dict get $comparison added]] {
    dict set touched $name 1
  }
  set file [open $list_file w]
  set count 0
  foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1] {
    lassign [path_pins $path] pins start
    set clean 1
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && [dict exists $touched [get_full_name $net]]} {
        set clean 0
        break
      }
    }
    if {!$clean} continue
    set pins [lrange $pins $start end]
    set masters [lmap name $pins {expr {[get_pins -quiet $name] eq "" ? [continue] : [get_property [get_cells -of_objects [get_pins $name]] ref_name]}}]
    puts $file [list [format %.1f [expr {[$path slack] * 1e12}]] $pins $masters]
    if {[incr count] == 60} break
  }
  close $file
  puts "paths: $count listed"
} else {
  set file [open $list_file]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set table [open $::env(PATHS_TABLE) w]
  puts $table [format "%-45s %-45s %9s %9s %7s" startpoint endpoint eco base change]
  set count 0
  foreach line $lines {
    lassign $line eco_slack pins masters
    set cells [lmap name $pins {expr {[get_pins -quiet $name] eq "" ? [continue] : [get_property [get_cells -of_objects [get_pins $name]] ref_name]}}]
    if {$cells ne $masters} continue
    set through [concat {*}[lmap pin [lrange $pins 1 end-1] {list -through $pin}]]
    set paths [find_timing_paths -path_delay max -from [lindex $pins 0] {*}$through -to [lindex $pins end]]
    if {![llength $paths]} continue
    set base_slack [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]]
    puts $table [format "%-45s %-45s %9.1f %9.1f %7.1f" [lindex $pins 0] [lindex $pins end] $eco_slack $base_slack \
      [expr {$eco_slack - $base_slack}]]
    if {[incr count] == 20} break
  }
  close $table
  puts "paths: $count compared"
}
