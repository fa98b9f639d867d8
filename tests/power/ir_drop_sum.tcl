# Static IR drop of the partition and the top, added per rail:
#   tclsh tests/power/ir_drop_sum.tcl build/signoff/vrc_bank/report.json build/signoff/batna_vrc/report.json
package require json
set limit 3.0

# Drop of each rail in percent from a sign-off report, as its ir items give them. A report
# without items gives its worst rail's figure, which then stands for every rail.
proc level_drops {file_name} {
  set channel [open $file_name]
  set report [json::json2dict [read $channel]]
  close $channel
  if {![dict exists $report checks ir status] || [dict get $report checks ir status] ni {pass fail open}} {
    error "$file_name has no ir result"
  }
  set drops {}
  foreach item [dict get $report checks ir items] {
    if {![regexp {([0-9.]+) ?%} [dict get $item text] -> percent]} {
      error "$file_name: unparsed ir item [dict get $item name]: [dict get $item text]"
    }
    dict set drops [lindex [split [dict get $item name] /] end] $percent
  }
  if {[dict size $drops] == 0} {
    foreach figures [list [dict get $report checks ir figures] [dict get $report figures]] {
      if {[dict exists $figures ir_drop_pct]} {
        return [dict create {every rail} [dict get $figures ir_drop_pct]]
      }
    }
    error "$file_name gives no ir drop"
  }
  return $drops
}

if {[llength $argv] != 2} {
  puts "FAIL ir_sum: give the partition's and the top's report"
  exit 1
}
if {[catch {
  set partition [level_drops [lindex $argv 0]]
  set top [level_drops [lindex $argv 1]]
} message]} {
  puts "FAIL ir_sum: $message"
  exit 1
}

set rails [lsort -unique [concat [dict keys $partition] [dict keys $top]]]
if {[llength $rails] > 1} {
  set rails [lsearch -all -inline -not -exact $rails {every rail}]
}
set failures 0
foreach rail $rails {
  set parts {}
  foreach level [list $partition $top] {
    if {[dict exists $level $rail]} {
      lappend parts [dict get $level $rail]
    } elseif {[dict exists $level {every rail}]} {
      lappend parts [dict get $level {every rail}]
    } else {
      puts "FAIL ir_sum $rail: missing at one level"
      incr failures
      continue
    }
  }
  if {[llength $parts] != 2} continue
  lassign $parts partition_drop top_drop
  set sum [expr {$partition_drop + $top_drop}]
  set result [expr {$sum <= $limit ? "PASS" : "FAIL"}]
  if {$result eq "FAIL"} {
    incr failures
  }
  puts [format "%s ir_sum %s: %.2f%% in the partition and %.2f%% at the top, %.2f%% of %.1f%%" \
    $result $rail $partition_drop $top_drop $sum $limit]
}
exit [expr {$failures > 0}]
