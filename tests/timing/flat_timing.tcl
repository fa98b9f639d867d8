# Flat timing of the top with its four partitions, one mode at one corner:
#   MODE=func CORNER=SS TOP_NETLIST=... TOP_SPEF=... BANK_NETLIST=... BANK_SPEF=... sta -exit tests/timing/flat_timing.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set banks {u_bank0 u_bank1 u_bank2 u_bank3}

# Clock limits in ps, checked in func at the slow corner
set insertion_limit 595.0
set skew_limit 100.0
set partition_skew_limit 80.0

# Cells first, because the first library sets the units (ps and fF) that the SDC is written in.
# The macros have a typical view only, which stands in at every corner.
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
foreach macro {fakeram7_64x28 fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Both levels' netlists, and each partition copy with its own parasitics
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design batna_vrc
read_spef $::env(TOP_SPEF)
foreach bank $banks {
  read_spef -path $bank $::env(BANK_SPEF)
}

# The top's constraints on the built tree. The partition's SRAMs get the derate that its own
# constraints give them, since the top's constraints name only the top's macros.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc constraints/batna_vrc.sdc
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x28 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x28 */fakeram_256x128}]
if {[info exists ::env(CHECK_FAULT)]} {
  source $::env(CHECK_FAULT)
}

set failures 0
proc verdict {name passed detail} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
  if {!$passed} {
    incr ::failures
  }
}

# Parasitics: every driver with a load is annotated
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    incr unannotated
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr unannotated
  }
}
verdict "parasitics/$mode/$corner" [expr {$unannotated == 0}] "$unannotated loaded drivers without parasitics"

# Setup and hold
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_total [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set hold_total [expr {[sta::total_negative_slack_cmd min] * 1e12}]
verdict "setup/$mode/$corner" [expr {$setup >= 0}] [format "WNS %.1f ps, TNS %.1f ps" $setup $setup_total]
verdict "hold/$mode/$corner" [expr {$hold >= 0}] [format "WNS %.1f ps, TNS %.1f ps" $hold $hold_total]
if {$setup < 0} {
  report_checks -path_delay max -format end -group_path_count 5
}
if {$hold < 0} {
  report_checks -path_delay min -format end -group_path_count 5
}

# Clock insertion from the clk port to every flop and SRAM clock pin, late edge at the slow corner
if {$mode eq "func" && $corner eq "SS"} {
  set arrivals [dict create top {}]
  foreach bank $banks {
    dict set arrivals $bank {}
  }
  set unclocked 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      incr unclocked
      continue
    }
    set level [lindex [split [get_full_name $pin] /] 0]
    if {$level ni $banks} {
      set level top
    }
    dict lappend arrivals $level $arrival
  }
  verdict clocked [expr {$unclocked == 0}] "$unclocked clock pins without a clock arrival"

  set all {}
  dict for {level times} $arrivals {
    if {[llength $times] == 0} {
      verdict "sinks/$level" 0 "no clock pins"
      continue
    }
    set all [concat $all $times]
    set early [tcl::mathfunc::min {*}$times]
    set late [tcl::mathfunc::max {*}$times]
    puts [format "%s: %d clock pins, insertion %.1f to %.1f ps" $level [llength $times] $early $late]
    if {$level ne "top"} {
      verdict "skew/$level" [expr {$late - $early <= $partition_skew_limit}] \
        [format "%.1f ps, limit %.0f ps" [expr {$late - $early}] $partition_skew_limit]
    }
  }
  if {[llength $all] > 0} {
    set early [tcl::mathfunc::min {*}$all]
    set late [tcl::mathfunc::max {*}$all]
    verdict insertion [expr {$late <= $insertion_limit}] [format "%.1f ps, limit %.0f ps" $late $insertion_limit]
    verdict skew [expr {$late - $early <= $skew_limit}] \
      [format "%.1f ps across both levels, limit %.0f ps" [expr {$late - $early}] $skew_limit]
  }
}

exit [expr {$failures > 0}]
