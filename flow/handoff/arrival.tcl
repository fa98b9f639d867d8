# Clock arrival that the level's port budgets count from, at one corner
# The project's SDC places every port delay at the register nearest the mean clock arrival, through
# sign-off's helper. The hand-off SDC writes that register's arrival as numbers instead.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
set source $::env(HANDOFF_SOURCE)
set output $::env(HANDOFF_OUTPUT)
source flow/common.tcl
if {[llength $corners] != 1} {
  error "arrival.tcl measures one corner a run, not $corners"
}
read_db $source/6_final.odb
read_spef $source/6_final.spef
read_design_sdc

# Reference register, late and early
# OpenSTA takes the reference pin's late arrival for -max delays and its early one for -min.
set pin [lindex [at_mean_arrival clk] end]
set vertex [lindex [$pin vertices] 0]
foreach {side name} {max late min early} {
  dict for {key time} [::clock_arrival::edges $vertex rise $side] {
    lassign $key clock corner edge
    if {$clock eq "clk" && $edge eq "rise"} {
      set $name $time
    }
  }
}

set file [open $output w]
puts $file [list pin [get_full_name $pin]]
puts $file [list mean [format %.2f [mean_clock_arrival clk]]]
puts $file [list late [format %.3f [sta::time_sta_ui $late]]]
puts $file [list early [format %.3f [sta::time_sta_ui $early]]]

# Clock pins of the partitions, for the integration notes
foreach instance [get_cells -quiet u_bank*] {
  set vertex [lindex [[get_pins [get_full_name $instance]/clk] vertices] 0]
  foreach side {max min} {
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      set pin_$side [format %.2f [sta::time_sta_ui $time]]
    }
  }
  puts $file [list [get_full_name $instance]/clk [list $pin_max $pin_min]]
  puts "[get_full_name $instance]/clk: late $pin_max ps, early $pin_min ps"
}

# Ports by direction, for the SDC's port lists
foreach direction {input output} {
  set names {}
  foreach port [get_ports *] {
    if {[get_property $port direction] eq $direction} {
      lappend names [get_full_name $port]
    }
  }
  puts $file [list $direction $names]
}
close $file
puts "[get_full_name $pin]: late [format %.2f [sta::time_sta_ui $late]] ps, early [format %.2f [sta::time_sta_ui $early]] ps"
