# Placed level against its floorplan and scan targets:
#   DESIGN=vrc_bank CHECK_DATABASE=build/vrc_bank/3_3_place.odb openroad -exit check_floorplan.tcl
set design $::env(DESIGN)
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Targets by level
set halo 2.0
set facing_depth 5.0
if {$design eq "vrc_bank"} {
  # 46% once routed, less the 7% that the clock tree and hold repair add after placement
  set utilization_range {41.0 45.0}
  set top_layer M6
  set chain_count 4
  set sides {
    bottom {lk_* lr_* vw_* vd_* vr_* rr_* rl_* rst_n scan_*}
    top {clk}
  }
  # Data halves by bit range (BUS LOW HIGH), the other groups by pattern
  set groups {
    data_low {{vw_data 0 127} {rr_data 0 127}}
    write {vw_valid vw_slot* vd_*}
    lookup {lk_*}
    result {lr_*}
    release {rl_*}
    control {rst_n scan_*}
    read {vr_* rr_valid rr_slot*}
    data_high {{vw_data 128 255} {rr_data 128 255}}
  }
} else {
  set utilization_range {}
  set top_layer M7
  set chain_count 16
  set north_margin 8.0
  set sides {
    left {clk pt_* rst_n scan_en scan_in*}
    bottom {ds_* wb_*}
    right {pa_* fr_* fd_* rel_* scan_out*}
  }
  set groups {}
}

set failures 0
proc verdict {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Placement: every instance placed
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
verdict placed [expr {$unplaced == 0}] "$unplaced unplaced instances"

# Utilization: cells, taps and macros over the core
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / $core_area}]
if {[llength $utilization_range] == 2} {
  lassign $utilization_range low high
  verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% (%.0f of %.0f um2), target %.0f to %.0f%%" $utilization $area $core_area $low $high]
} else {
  puts [format "INFO utilization: %.1f%% (%.0f of %.0f um2)" $utilization $area $core_area]
}

# Keep-outs: no cell within the halo of a macro, and no macro outside the core
set halo_dbu [ord::microns_to_dbu $halo]
set keepouts {}
set outside {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keepouts [list [$macro getName] [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$macro getName]
  }
}
set intruders {}
foreach cell $cells {
  set box [$cell getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend intruders "[$cell getName] near $name"
    }
  }
}
verdict keep-out [expr {[llength $intruders] == 0 && [llength $outside] == 0}] \
  "[llength $intruders] cells inside a ${halo} um halo [lrange $intruders 0 2], [llength $outside] macros outside the core $outside"

# Pin sides: each port on its interface's edge
proc edge_of {bterm} {
  global die
  set box [$bterm getBBox]
  set slack [ord::microns_to_dbu 0.5]
  if {[$box yMin] - [$die yMin] <= $slack} { return bottom }
  if {[$die yMax] - [$box yMax] <= $slack} { return top }
  if {[$box xMin] - [$die xMin] <= $slack} { return left }
  if {[$die xMax] - [$box xMax] <= $slack} { return right }
  return inside
}
set misplaced {}
set unmatched {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set wanted ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  if {$wanted eq ""} {
    lappend unmatched $name
  } elseif {[edge_of $bterm] ne $wanted} {
    lappend misplaced "$name on [edge_of $bterm], not $wanted"
  }
}
verdict pin-side [expr {[llength $misplaced] == 0 && [llength $unmatched] == 0}] \
  "[llength $misplaced] ports off their edge [lrange $misplaced 0 2], [llength $unmatched] ports of no interface [lrange $unmatched 0 2]"

# Pin groups: each interface's stretch of the edge holds no other interface's pin
set spans {}
dict for {group patterns} $groups {
  set low ""
  set high ""
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      set name [$bterm getName]
      if {[llength $pattern] == 3} {
        lassign $pattern bus low high
        set member [expr {[regexp {^(\w+)\[([0-9]+)\]$} $name -> base bit] && $base eq $bus \
          && $bit >= $low && $bit <= $high}]
      } else {
        set member [string match $pattern $name]
      }
      if {$member} {
        set x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
        if {$low eq "" || $x < $low} { set low $x }
        if {$high eq "" || $x > $high} { set high $x }
      }
    }
  }
  lappend spans [list $group $low $high]
}
set overlaps {}
foreach first $spans {
  foreach second $spans {
    lassign $first name_a low_a high_a
    lassign $second name_b low_b high_b
    if {[string compare $name_a $name_b] < 0 && $low_a <= $high_b && $low_b <= $high_a} {
      lappend overlaps "$name_a/$name_b"
    }
  }
}
if {[llength $groups] > 0} {
  verdict pin-group [expr {[llength $overlaps] == 0}] "[llength $spans] interfaces, overlapping: $overlaps"
}

# Clock pin: middle of the north edge in the partition, north end of the west edge at the top
set clock [[$block findBTerm clk] getBBox]
if {$design eq "vrc_bank"} {
  set offset [expr {abs([microns [expr {[$clock xMin] + [$clock xMax] - [$die xMin] - [$die xMax]}]] / 2)}]
  verdict clock-pin [expr {$offset <= 2.0}] [format "%.2f um from the middle of the north edge" $offset]
} else {
  set depth [microns [expr {[$die yMax] - [$clock yMin]}]]
  verdict clock-pin [expr {$depth <= $north_margin}] [format "%.2f um below the northwest corner" $depth]
}

# Macro orientation: the strip in front of an SRAM's pin edge lies in the core and clear of
# other macros, so the pins face the logic
set blocked {}
foreach macro $macros {
  set master [$macro getMaster]
  if {[$master getName] eq "vrc_bank"} {
    if {[$macro getOrient] ne "R0"} {
      lappend blocked "[$macro getName] is [$macro getOrient]"
    }
    continue
  }
  set box [$macro getBBox]
  set west 0
  set east 0
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} { incr west }
    if {[$pin xMax] == [$box xMax]} { incr east }
  }
  set depth [ord::microns_to_dbu $facing_depth]
  if {$west > 0 && $east == 0} {
    set strip [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]
  } elseif {$east > 0 && $west == 0} {
    set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]
  } else {
    lappend blocked "[$macro getName] has pins on both or no side"
    continue
  }
  lassign $strip x0 y0 x1 y1
  if {$x0 < [$core xMin] || $x1 > [$core xMax]} {
    lappend blocked "[$macro getName] ([$macro getOrient]) faces the core edge"
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set obox [$other getBBox]
    if {[$obox xMin] < $x1 && [$obox xMax] > $x0 && [$obox yMin] < $y1 && [$obox yMax] > $y0} {
      lappend blocked "[$macro getName] ([$macro getOrient]) faces [$other getName]"
    }
  }
}
verdict orientation [expr {[llength $blocked] == 0}] "[llength $macros] macros, [llength $blocked] facing no logic: $blocked"

# Scan chains: from each scan_in through SI and QN, across buffers and through a bank at the
# top, to the scan_out of the same index
proc scan_targets {net} {
  set targets {}
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend targets [list port [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          lappend targets [list flop $inst]
        } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
          lappend targets [list block $iterm]
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $targets
}

set scan_flops 0
foreach cell $cells {
  if {[[$cell getMaster] findMTerm SI] ne "NULL"} {
    incr scan_flops
  }
}
set chains 0
set chained 0
set problems {}
set lengths {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  set length 0
  set end ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    set targets [scan_targets $net]
    if {[llength $targets] != 1} {
      lappend problems "chain $index: [llength $targets] successors after $length flops"
      break
    }
    lassign [lindex $targets 0] kind target
    if {$kind eq "port"} {
      set end $target
      break
    } elseif {$kind eq "flop"} {
      incr length
      set net [[$target findITerm QN] getNet]
    } else {
      regsub {scan_in} [[$target getMTerm] getName] scan_out output
      set net [[[$target getInst] findITerm $output] getNet]
    }
  }
  if {$end eq "scan_out\[$index\]"} {
    incr chains
    incr chained $length
    lappend lengths $length
  } elseif {$end ne ""} {
    lappend problems "chain $index ends at $end"
  }
}
verdict chains [expr {$chains == $chain_count && $chained == $scan_flops && [llength $problems] == 0}] \
  "$chains of $chain_count chains, $chained of $scan_flops scan flops of this level, lengths $lengths [lrange $problems 0 2]"

# Routing layers: signal routing, ports and supply pins within the level's top layer
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set max_name [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        if {$design eq "vrc_bank" || [$bterm getSigType] ni {POWER GROUND}} {
          lappend high_pins [$bterm getName]
        }
      }
    }
  }
}
set high_pins [lsort -unique $high_pins]
verdict routing-layers [expr {$max_name eq $top_layer && [llength $high_pins] == 0}] \
  "signal routing up to $max_name (target $top_layer), [llength $high_pins] ports above it $high_pins"

if {$design eq "vrc_bank"} {
  set supply_level 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $supply_level} {
          set supply_level [[$box getTechLayer] getRoutingLevel]
        }
      }
    }
  }
  set supply_top [[$tech findRoutingLayer $supply_level] getName]
  set supply_pins {}
  foreach name {VDD VSS} {
    foreach bpin [[$block findBTerm $name] getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
  }
  set supply_pins [lsort -unique $supply_pins]
  verdict supply-layers [expr {$supply_top eq "M6" && $supply_pins eq "M6"}] \
    "grid up to $supply_top, supply pins on $supply_pins"
}

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: every check passed"
