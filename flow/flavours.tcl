# Cell flavours that bring the routed top's setup and slew within their limits, as a list of
# swaps for the final stage (FLAVOURS names the file)
set ::env(CORNER) {slow fast}
set ::env(SIGNOFF_MODE) func
set build build/$::env(DESIGN)
set ::clock_tree_built 1
source flow/common.tcl
source flow/budgets.tcl
source eco/wires.tcl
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

# Loads still over the slew limit
# Where the driver is already SLVT, the wire alone keeps the far pin over the limit. A buffer at
# that pin then takes a narrower buffer of its flavour with less input capacitance, left-aligned
# in its place, so long as every via that the wires land on its pins still meets the new pins
# where it met the old, and no other shape of the new cell. The final stage fills the gap.
proc pin_rects {master pin_name origin_x origin_y} {
  set rects {}
  foreach mpin [[$master findMTerm $pin_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M1"} continue
      lappend rects [list [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
        [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
    }
  }
  return $rects
}
proc other_rects {master pin_name origin_x origin_y} {
  set rects {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] eq $pin_name} continue
    lappend rects {*}[pin_rects $master [$mterm getName] $origin_x $origin_y]
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M1"} {
      lappend rects [list [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
        [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
    }
  }
  return $rects
}
proc overlap {first second} {
  lassign $first a0 b0 a1 b1
  lassign $second c0 d0 c1 d1
  if {max($a0, $c0) >= min($a1, $c1) || max($b0, $d0) >= min($b1, $d1)} {
    return {}
  }
  return [list [expr {max($a0, $c0)}] [expr {max($b0, $d0)}] [expr {min($a1, $c1)}] [expr {min($b1, $d1)}]]
}
proc inside {rect rects} {
  lassign $rect x0 y0 x1 y1
  foreach other $rects {
    lassign $other a0 b0 a1 b1
    if {$x0 >= $a0 && $y0 >= $b0 && $x1 <= $a1 && $y1 <= $b1} {
      return 1
    }
  }
  return 0
}
# M1 enclosures of the vias that land on the instance's pins
proc pin_vias {inst} {
  set box [$inst getBBox]
  set enclosures {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach shape [wire_boxes $net] {
      if {[lindex $shape 0] ne "via"} continue
      lassign $shape kind via x y
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
      foreach via_box [$via getBoxes] {
        if {[$via_box getTechLayer] eq "NULL" || [[$via_box getTechLayer] getName] ne "M1"} continue
        lappend enclosures [list [[$iterm getMTerm] getName] [list [expr {$x + [$via_box xMin]}] \
          [expr {$y + [$via_box yMin]}] [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]]
      }
    }
  }
  return $enclosures
}
proc pins_kept {inst master} {
  lassign [$inst getLocation] x y
  set old [$inst getMaster]
  foreach entry [pin_vias $inst] {
    lassign $entry pin_name enclosure
    if {[$master findMTerm $pin_name] eq "NULL"} {
      return 0
    }
    foreach rect [pin_rects $old $pin_name $x $y] {
      set touch [overlap $enclosure $rect]
      if {[llength $touch] && ![inside $touch [pin_rects $master $pin_name $x $y]]} {
        return 0
      }
    }
    foreach rect [other_rects $master $pin_name $x $y] {
      if {[llength [overlap $enclosure $rect]]} {
        return 0
      }
    }
  }
  return 1
}
proc input_capacitance {master_name} {
  set cell [lindex [get_lib_cells */$master_name] 0]
  return [get_property [lindex [get_lib_pins -of_objects $cell -filter "direction == input"] 0] capacitance]
}

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)/(\w+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin]} {
      lappend pins [list $inst_name $pin]
    }
  }
  return $pins
}

# The strongest buffer that keeps the pins, has less input capacitance, and leaves no pin of the
# buffer or of its output net over the limit
foreach violator [slew_violators] {
  lassign $violator inst_name pin
  set inst_name [string map {\\ {}} $inst_name]
  if {![dict exists $instances $inst_name]} continue
  set inst [dict get $instances $inst_name]
  set master [$inst getMaster]
  if {![regexp {^BUFx\d+f?_ASAP7_75t_(\w+)$} [$master getName] -> flavour]
      || [$inst getOrient] ne "R0"} continue
  set capacitance [input_capacitance [$master getName]]
  set candidates {}
  foreach candidate [[$master getLib] getMasters] {
    set name [$candidate getName]
    if {![regexp "^BUFx\\d+f?_ASAP7_75t_$flavour\$" $name] || [$candidate getWidth] > [$master getWidth]
        || [$candidate getHeight] != [$master getHeight]} continue
    if {[input_capacitance $name] < $capacitance && [pins_kept $inst $candidate]} {
      lappend candidates [list [$candidate getWidth] $candidate]
    }
  }
  set chosen ""
  foreach entry [lsort -integer -decreasing -index 0 $candidates] {
    set candidate [lindex $entry 1]
    $inst swapMaster $candidate
    set loads {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          lappend loads [[$load getInst] getName]
        }
      }
    }
    set left [lmap entry [slew_violators] {
      set name [string map {\\ {}} [lindex $entry 0]]
      expr {$name eq $inst_name || $name in $loads ? $entry : [continue]}
    }]
    if {![llength $left]} {
      set chosen $candidate
      break
    }
  }
  if {$chosen eq ""} {
    $inst swapMaster $master
    puts "narrower load: none for $inst_name"
  } else {
    puts "narrower load: $inst_name [$master getName] to [$chosen getName]"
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

# Paths from the input ports
# Flat timing counts the port budgets from the register nearest the mean clock arrival of both
# levels. On route-10 that register lay 12.8 ps after the top's own, so pt_key paths into
# u_ingress that held +5.9 ps at the top's sign-off read -6.5 ps flat. The top's cells on paths
# from the inputs are swapped until those paths hold 20 ps. A later reference only adds to an
# input path's hold, so a cell kept for hold is swapped too, and taken back if its output is then
# left with under 10 ps of hold.
set on_paths {}
set input_gates {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -slack_max 20 \
    -group_path_count 5000 -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $path endpoint]]
  if {[regexp {^(.*)/ENA$} $endpoint -> gate]} {
    lappend input_gates $gate
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_cells -quiet -of_objects $pin] eq ""} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $instances $name] && $name ni $on_paths} {
      lappend on_paths $name
    }
  }
}
set swapped 0
set taken_back 0
foreach name $on_paths {
  set inst [dict get $instances $name]
  if {![$inst isDoNotTouch]} {
    incr swapped [swap_faster $inst]
    continue
  }
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  set master [$inst getMaster]
  $inst setDoNotTouch 0
  if {![swap_faster $inst]} {
    $inst setDoNotTouch 1
    continue
  }
  set slack ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_min]
    }
  }
  if {$slack ne "" && $slack < 10.0} {
    $inst swapMaster $master
    incr taken_back
  } else {
    incr swapped
  }
  $inst setDoNotTouch 1
}
puts "$swapped cells swapped on paths from the inputs, $taken_back taken back for hold"

# Clock gates whose enable misses setup
# Clock gates are RVT, and no repair move reaches them. On route-08 one write-back gate's enable
# was left 2.6 ps short, behind an input buffer and an AND3 that were already SLVT. The LVT gate's
# enable setup is about 20 ps shorter at the slow corner (trial on route-08: -4.7 to +18.1 ps), so
# a gate that still misses takes LVT. The hold rule above holds such a gate for its output's
# slack, but its own hold check had 127 ps, and the trial left the worst hold at FF as it was.
# A gate whose enable comes from an input takes LVT below 20 ps, as the input paths above: on
# route-10 the write-back gates' enables from wb_valid held 10.0 ps here, already all SLVT, and
# flat timing read -2.8 ps. Since the LVT gate also passes the clock sooner, a swap that lowers
# the worst hold at FF is taken back.
set hold_before [sta::worst_slack -min -scene fast]
foreach inst [$block getInsts] {
  if {![string match ICG*_ASAP7_75t_R [[$inst getMaster] getName]]} continue
  set slack [get_property [get_pins "[$inst getName]/ENA"] slack_max]
  if {$slack eq ""} continue
  set gate [string map {\\ {}} [$inst getName]]
  if {$slack < 5.0 || ($slack < 20.0 && $gate in $input_gates)} {
    set master [$inst getMaster]
    regsub {_R$} [$master getName] _L faster
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $faster]
    set hold [sta::worst_slack -min -scene fast]
    if {$slack >= 5.0 && $hold < $hold_before} {
      $inst swapMaster $master
      puts [format "clock gate %s kept, hold at FF %.1f ps with LVT" [$inst getName] $hold]
      continue
    }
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
