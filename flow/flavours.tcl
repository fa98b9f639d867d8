# Cell flavours that bring the routed top's setup and slew within their limits, as a list of
# swaps for the final stage (FLAVOURS names the file)
set ::env(CORNER) {slow fast}
set ::env(SIGNOFF_MODE) func
set build build/$::env(DESIGN)
set ::clock_tree_built 1
source flow/common.tcl
source flow/budgets.tcl
# FLAVOURS_INPUT names another routed database and its SPEF, without the extension (ECO 2's)
set input $build/5_2_repair
if {[info exists ::env(FLAVOURS_INPUT)]} {
  set input $::env(FLAVOURS_INPUT)
}
load_design $input.odb
set block [ord::get_db_block]
foreach corner $corners {
  read_spef -corner $corner $input.spef
}
puts [read_budgets {
  foreach corner $corners {
    read_spef -corner $corner $input.spef
  }
}]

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

# Drivers of pins over the slew limit, but for the cells kept for hold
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
    if {[$inst isDoNotTouch]} continue
    if {[regsub {_ASAP7_75t_[RL]$} [[$inst getMaster] getName] _ASAP7_75t_SL faster]} {
      $inst swapMaster [[ord::get_db] findMaster $faster]
    }
  }
}

# Paths out of the partitions
# The top is timed against the partition's view, and flat timing read scan_out[3] 15.2 ps later
# than that on route-08, through the partition's last chain flop and its own wire to the pin. So
# the top's cells on paths that start at a partition's output are swapped until those paths
# hold 20 ps.
proc swap_faster {inst} {
  if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
    return 0
  }
  if {![regsub {_ASAP7_75t_[RL]$} [[$inst getMaster] getName] _ASAP7_75t_SL faster]} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster $faster]
  return 1
}
set bank_outputs [get_pins -of_objects [get_cells u_bank*] -filter "direction == output"]
set swapped 0
foreach path [find_timing_paths -through $bank_outputs -path_delay max -slack_max 20 \
    -group_path_count 5000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $instances $name]} {
      incr swapped [swap_faster [dict get $instances $name]]
    }
  }
}
puts "$swapped cells swapped on paths out of the partitions"

# Clock gates whose enable misses setup
# Clock gates are RVT, and no repair move reaches them. On route-08 one write-back gate's enable
# was left 2.6 ps short, behind an input buffer and an AND3 that were already SLVT. The LVT gate's
# enable setup is about 20 ps shorter at the slow corner (trial on route-08: -4.7 to +18.1 ps), so
# a gate that still misses takes LVT. The hold rule above holds such a gate for its output's
# slack, but its own hold check had 127 ps, and the trial left the worst hold at FF as it was.
foreach inst [$block getInsts] {
  if {![string match ICG*_ASAP7_75t_R [[$inst getMaster] getName]]} continue
  set slack [get_property [get_pins "[$inst getName]/ENA"] slack_max]
  if {$slack ne "" && $slack < 5.0} {
    regsub {_R$} [[$inst getMaster] getName] _L faster
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $faster]
    puts [format "clock gate %s to %s, enable slack %.1f ps before" [$inst getName] $faster $slack]
  }
}

report_checks -path_delay max -scenes slow -format end -group_path_count 5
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
