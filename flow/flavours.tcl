# Cell flavours that bring the routed top's setup and slew within their limits, as a list of
# swaps for the final stage (FLAVOURS names the file)
set ::env(CORNER) {slow fast}
set ::env(SIGNOFF_MODE) func
set build build/$::env(DESIGN)
set ::clock_tree_built 1
source flow/common.tcl
load_design $build/5_2_repair.odb
set block [ord::get_db_block]
foreach corner $corners {
  read_spef -corner $corner $build/5_2_repair.spef
}

# The resizer's moves need incremental routing open
est::set_parasitics_src placement
global_route -start_incremental
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
puts [format "before: setup %.1f ps, hold at FF %.1f ps" \
  [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast]]

# Cells with under 25 ps of hold slack keep their flavour
set held {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_min]
    if {$slack ne "" && $slack < 25.0} {
      $inst setDoNotTouch 1
      lappend held $inst
      break
    }
  }
}
puts "[llength $held] cells kept for hold"

# Setup
unset_dont_use $slvt_cells
repair_timing -setup -sequence vt_swap -setup_margin 5 -repair_tns 100 -skip_pin_swap \
  -skip_last_gasp -skip_gate_cloning -skip_buffering -skip_buffer_removal

# Drivers of pins over the slew limit
sta::redirect_string_begin
report_check_types -max_slew -violators
set violators [sta::redirect_string_end]
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
foreach line [split $violators "\n"] {
  if {![regexp {^(\S+)/(\w+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin]} continue
  if {![dict exists $instances $inst_name]} continue
  set net [[[dict get $instances $inst_name] findITerm $pin] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regsub {_ASAP7_75t_[RL]$} [[$inst getMaster] getName] _ASAP7_75t_SL faster]} {
      $inst swapMaster [[ord::get_db] findMaster $faster]
    }
  }
}
puts [format "after: setup %.1f ps, hold at FF %.1f ps" \
  [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast]]

# The swaps
set file [open $::env(FLAVOURS) w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] ne $master} {
    puts $file "[$inst getName] $master"
  }
}
close $file
