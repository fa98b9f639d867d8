# Worst setup and hold slack at every port of one level at one corner, under the project's SDC in
# HANDOFF_MODE or under the hand-off SDC named by HANDOFF_SDC
set ::clock_tree_built 1
set source $::env(HANDOFF_SOURCE)
if {![info exists ::env(HANDOFF_SDC)]} {
  set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
}
source flow/common.tcl
read_db $source/6_final.odb
read_spef $source/6_final.spef
if {[info exists ::env(HANDOFF_SDC)]} {
  read_sdc $::env(HANDOFF_SDC)
} else {
  read_design_sdc
}

# A port held by case analysis starts no path, and its slack property means nothing.
set lines {}
foreach port [get_ports *] {
  set slacks {}
  foreach property {slack_max slack_min} {
    set slack [get_property $port $property]
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
      set slack constant
    }
    lappend slacks [expr {[string is double -strict $slack] ? [format %.3f $slack] : $slack}]
  }
  lappend lines [list [get_full_name $port] {*}$slacks]
}
foreach side {max min} {
  lappend lines [list ${side}_design [format %.3f [sta::worst_slack -$side]] [format %.3f [sta::total_negative_slack -$side]]]
}
set file [open $::env(HANDOFF_OUTPUT) w]
puts $file [join [lsort -dictionary $lines] "\n"]
close $file
