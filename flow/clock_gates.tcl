# Clock gates of the top against their column's free registers, on the session's parasitics

proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock sinks below a net through buffers, and the buffers' output nets on the way
proc tree_walk {net} {
  set sinks {}
  set nets {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        # the tree builder's dummy loads drive nothing
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend todo $output
        }
      } else {
        lappend sinks [pin_name $iterm]
      }
    }
  }
  return [list $sinks $nets]
}

# A net's arrival, read at its loads other than SKIP
proc net_arrival {net skip} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $skip} {
      lappend pins [pin_name $iterm]
    }
  }
  if {[llength $pins] == 0} {
    return [clock_arrival [pin_name [$net getFirstOutput]]]
  }
  return [mean_arrival $pins]
}

# Each gate moves to the net of its column's tree, within REACH um of the gate and up to the tap's
# own net, whose arrival brings the gate's registers nearest to the column's free registers. A
# column's tap is the net of its spine tap buffer (clock_spine_3_N). With a REACH of 0 no gate
# moves. Returns one line per gate.
proc balance_gates {reach} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set gate_pins [lmap gate $gates {pin_name [$gate findITerm CLK]}]
  set lines {}
  foreach inst [$block getInsts] {
    if {![regexp {^clock_spine_3_\d+$} [$inst getName]]} continue
    lassign [tree_walk [[$inst findITerm Y] getNet]] sinks nets
    set free {}
    set column_gates {}
    foreach pin $sinks {
      set index [lsearch -exact $gate_pins $pin]
      if {$index < 0} {
        lappend free $pin
      } else {
        lappend column_gates [lindex $gates $index]
      }
    }
    set free_mean [mean_arrival $free]
    foreach gate $column_gates {
      set clock [$gate findITerm CLK]
      set from [$clock getNet]
      set late [expr {[mean_arrival [lindex [tree_walk [[$gate findITerm GCLK] getNet]] 0]] - $free_mean}]
      set now [clock_arrival [pin_name $clock]]
      lassign [$gate getLocation] gate_x gate_y
      set best $from
      set best_late $late
      foreach net [expr {$reach > 0 ? $nets : {}}] {
        lassign [[[$net getFirstOutput] getInst] getLocation] x y
        if {[ord::dbu_to_microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]] > $reach} continue
        set predicted [expr {$late - $now + [net_arrival $net $clock]}]
        if {abs($predicted) + 3.0 < abs($best_late)} {
          set best $net
          set best_late $predicted
        }
      }
      if {$best ne $from} {
        $clock disconnect
        $clock connect $best
      }
      if {$reach > 0} {
        lappend lines [format "%s: %.1f ps after %s's free registers, %.1f ps expected on %s" \
          [$gate getName] $late [$inst getName] $best_late [$best getName]]
      } else {
        lappend lines [format "%s: %.1f ps after %s's free registers" [$gate getName] $late [$inst getName]]
      }
    }
  }
  return $lines
}
