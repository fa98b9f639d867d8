# ECO 2 on the top's final database, up to the incremental global route: openroad -exit
# eco/eco2/layout.tcl, with DESIGN, ECO_BASE, ECO_SPEF, ECO_PATCH, ECO_CHAINS and ECO_OUTPUT set
set ::env(CORNER) {slow fast}
set ::clock_tree_built 1
source flow/common.tcl
source flow/budgets.tcl
source eco/eco2/figures.tcl
set base_odb $::env(ECO_BASE)
set output $::env(ECO_OUTPUT)
file mkdir $output/reports
load_design $base_odb
set block [ord::get_db_block]
source $::env(ECO_PATCH)
source eco/wires.tcl
write_wire_texts $output/base_wires.txt

# As in repair: scan_en's setup belongs to shift mode, and its hold stays checked
set_false_path -setup -from [get_ports scan_en]

set top_layer [dict get {vrc_bank M6 batna_vrc M7} $design]
set_routing_layers -signal M2-$top_layer -clock $clock_layers
set_global_routing_layer_adjustment M2-$top_layer 0.25

# Parasitics
# The base's SPEF, read by each corner on its own (%s in the name stands for the corner); nets
# that the ECO changes take placement estimates. Repair refuses a routed database on estimates
# alone (EST-0104).
foreach corner $corners {
  read_spef -corner $corner [string map [list %s $corner] $::env(ECO_SPEF)]
}
puts [read_budgets {
  foreach corner $corners {
    read_spef -corner $corner [string map [list %s $corner] $::env(ECO_SPEF)]
  }
}]
set_false_path -setup -from [get_ports scan_en]
est::set_parasitics_src placement

set figures [list [figures_header]]
lappend figures [figures base]
set setup_before [sta::worst_slack -max -scene slow]

# Nets near the slew limit
# A net that is routed again can go over the limit where the base left it just under: on eco-2,
# whose route laid every wire anew, the scan enable of u_wb's bank 0 clock gates went from 319.7
# to 326.3 ps. A net that loses its wires, with loads above 90% of the SDC's limit on the base's
# parasitics, gets a buffer for those loads, placed halfway between its driver and them. Slew
# repair does not add it, because it judges the net on placement estimates, which put it inside
# the limit.
set sdc [open $sdc_file]
if {![regexp {set_max_transition\s+(\S+)\s+\[current_design\]} [read $sdc] -> slew_limit]} {
  error "no set_max_transition on the design in $sdc_file"
}
close $sdc
set guards {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set slew [get_property [sta::find_pin $pin] slew_max]
    if {$slew > 0.9 * $slew_limit} {
      set box [$iterm getBBox]
      lappend far [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $slew]
    }
  }
  if {[llength $far]} {
    lappend guards [list [$net getName] $far]
  }
}

# Cells and places before the ECO
# The fill is taken out for legalization, and its names and places kept for later.
set fills {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend fills [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental

# Nets of the patch
# A base net is found by the first way that the layout still has: a pin of its driver, the port
# that feeds it, or last a load pin, which the report lists since timing repair may have swapped
# that gate's inputs. All are found before any edit.
proc layout_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
set load_lines {}

# Of the nets that buffers copy a port to, the one with most of the unit's loads: that is the
# port's input buffer, while hold buffers feed single registers.
proc port_net {net} {
  set best $net
  set best_count -1
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set count 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match $::patch_unit/* [$inst getName]]} {
        incr count
      }
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    if {$count > $best_count} {
      set best $net
      set best_count $count
    }
  }
  return $best
}

proc patch_net {reference} {
  set kind [lindex $reference 0]
  if {$kind eq "base"} {
    foreach way [lrange $reference 1 end] {
      lassign $way how name pin
      if {$how eq "port"} {
        set bterm [$::block findBTerm $name]
        if {$bterm eq "NULL"} continue
        return [port_net [$bterm getNet]]
      }
      set inst [$::block findInst [layout_name $name]]
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      if {$how eq "load"} {
        lappend ::load_lines "[[$iterm getNet] getName] found by the load pin $name/$pin"
      }
      return [$iterm getNet]
    }
    error "no way to [lrange $reference 1 end] in the layout"
  } elseif {$kind eq "new"} {
    set name [layout_name $::patch_unit/[lindex $reference 1]]
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $name]
    }
    return $net
  }
  error "no net for $reference"
}

set cell_nets {}
foreach entry [concat $patch_cells $patch_registers] {
  lassign $entry name master pins
  foreach {pin reference} $pins {
    if {[lindex $reference 0] ne "clock"} {
      dict set cell_nets $name $pin [patch_net $reference]
    }
  }
}
set input_nets {}
foreach entry $patch_inputs {
  lassign $entry register pin reference
  dict set input_nets $register $pin [patch_net $reference]
}

# Patch cells and the new register
# The register becomes the scan flop of its drive and Vt, as every flop did at the floorplan.
set new_cells {}
set changed_nets {}
foreach entry [concat $patch_cells $patch_registers] {
  lassign $entry name master pins
  regsub {^DFFHQN} $master SDFH master
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [layout_name $patch_unit/$name]]
  dict for {pin net} [dict get $cell_nets $name] {
    [$inst findITerm $pin] connect $net
    lappend changed_nets [$net getName]
  }
  lappend new_cells $inst
}
set registers {}
foreach entry $patch_registers {
  lappend registers [$block findInst [layout_name $patch_unit/[lindex $entry 0]]]
}

# Changed register inputs
set old_nets {}
set endpoints {}
foreach inst $registers {
  lappend endpoints [$inst getName]/D
}
dict for {register pins} $input_nets {
  set inst [$block findInst [layout_name $patch_unit/$register]]
  dict for {pin net} $pins {
    lappend endpoints [$inst getName]/$pin
    set iterm [$inst findITerm $pin]
    lappend old_nets [[$iterm getNet] getName]
    lappend changed_nets [[$iterm getNet] getName] [$net getName]
    $iterm disconnect
    $iterm connect $net
  }
}

# Dead logic
# The old inputs' cones lose the loads that the patch took over, and go where nothing else reads
# them: gates and buffers, never registers, clock gates or macros. Nets go by name, since some
# are destroyed on the way.
set removed_cells {}
while {[llength $old_nets]} {
  set net [$block findNet [lindex $old_nets 0]]
  set old_nets [lrange $old_nets 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
  set driver [lindex [$net getITerms] 0]
  set inst [$driver getInst]
  if {![$driver isOutputSignal] || [$inst isBlock] || [$inst getPlacementStatus] ne "PLACED"
      || [[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend old_nets [[$iterm getNet] getName]
      lappend changed_nets [[$iterm getNet] getName]
    }
  }
  lappend removed_cells [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# Places
# Each new cell goes to the mean of the cells that it connects to, new ones included, which puts
# the patch beside the unit's logic that it reads and feeds.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc place_of {inst} {
  if {[dict exists $::places $inst]} {
    return [dict get $::places $inst]
  }
  return [center $inst]
}
proc spread {cells} {
  for {set round 0} {$round < 20} {incr round} {
    foreach inst $cells {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst} continue
          lassign [place_of [$other getInst]] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if {$count} {
        dict set ::places $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }
}
set unit_x 0
set unit_y 0
set unit_count 0
foreach inst [$block getInsts] {
  if {[string match $patch_unit/* [$inst getName]] && [lsearch -exact $new_cells $inst] < 0} {
    lassign [center $inst] x y
    incr unit_x $x
    incr unit_y $y
    incr unit_count
  }
}
set places [dict create]
foreach inst $new_cells {
  dict set places $inst [list [expr {$unit_x / $unit_count}] [expr {$unit_y / $unit_count}]]
}
spread $new_cells

# Clock
# The round register is clocked ungated, so it joins a leaf of the unit's tree that feeds registers
# without a clock gate above them. It captures a point port, and sign-off holds every port
# register within 50 ps of their mean, so the leaf's registers must lie within the span of the
# unit's registers that capture pt_key, and the nearest such leaf is taken. (The mean of every
# register was the first reference, but on route-08 the unit's ungated leaves come 30 to 41 ps
# after it.) The register then moves to within 5 um of the leaf's buffer, and the rest of the
# patch spreads again around it.
proc gated {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set next ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq ""} {
      return 0
    }
    set net $next
  }
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc port_of {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [lindex $inputs 0]
  }
}
set window {}
foreach inst [$block getInsts] {
  if {![string match $patch_unit/* [$inst getName]] || [lsearch -exact $new_cells $inst] >= 0} continue
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm D] getNet]
  if {$net ne "NULL" && [string match {pt_key*} [port_of $net]]} {
    lappend window [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
}
if {![llength $window]} {
  error "no register of $patch_unit captures pt_key"
}
set early [tcl::mathfunc::min {*}$window]
set late [tcl::mathfunc::max {*}$window]
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match $patch_unit/* [$inst getName]] || [lsearch -exact $new_cells $inst] >= 0} continue
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves $net] || [driver_of $net] eq "" || [gated $net]} continue
  dict set leaves $net [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}
set clock_lines {}
foreach register $registers {
  lassign [place_of $register] x y
  set best ""
  dict for {net arrival} $leaves {
    if {$arrival < $early || $arrival > $late} continue
    lassign [center [driver_of $net]] leaf_x leaf_y
    set length [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $length < $best_length} {
      set best $net
      set best_length $length
    }
  }
  if {$best eq ""} {
    error [format "no ungated leaf of %s within %.1f to %.1f ps, where its pt_key registers are" \
      $patch_unit $early $late]
  }
  [$register findITerm CLK] connect $best
  lappend changed_nets [$best getName]

  lassign [center [driver_of $best]] leaf_x leaf_y
  set reach [ord::microns_to_dbu 5.0]
  set scale [expr {$best_length > $reach ? double($reach) / $best_length : 1.0}]
  dict set places $register [list [expr {int($leaf_x + ($x - $leaf_x) * $scale)}] \
    [expr {int($leaf_y + ($y - $leaf_y) * $scale)}]]
  lappend clock_lines [format "%s on %s (registers at %.1f ps, pt_key registers %.1f to %.1f ps), %.1f um from the patch" \
    [$register getName] [$best getName] [dict get $leaves $best] $early $late [ord::dbu_to_microns $best_length]]
}
set others {}
foreach inst $new_cells {
  if {[lsearch -exact $registers $inst] < 0} {
    lappend others $inst
  }
}
spread $others
dict for {inst place} $places {
  lassign $place x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Legalize new and resized cells only
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict get $::cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize
proc distance {first second} {
  lassign [center $first] x1 y1
  lassign [center $second] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Scan
# The new register goes into the top's chain ahead of the nearest chain flop, whose scan input
# it takes over. Shift data inverts at every flop, so the chain list is written again.
set chain_file [open $::env(ECO_CHAINS)]
set chain_lines [split [string trim [read $chain_file]] "\n"]
close $chain_file
set chain_header [lindex $chain_lines 0]
set chain_entries {}
foreach line [lrange $chain_lines 1 end] {
  lappend chain_entries [split $line " "]
}
set scan_lines {}
foreach register $registers {
  set best ""
  foreach line $chain_entries {
    set flop [$block findInst [lindex $line 2]]
    if {$flop eq "NULL"} {
      error "chain flop [lindex $line 2] missing"
    }
    set length [distance $flop $register]
    if {$best eq "" || $length < $best_length} {
      set best $line
      set best_length $length
    }
  }
  lassign $best chain position name
  set next [$block findInst $name]
  lappend endpoints $name/SI [$register getName]/SI
  set scan_input [[$next findITerm SI] getNet]
  [$register findITerm SI] connect $scan_input
  [$register findITerm SE] connect [[$next findITerm SE] getNet]
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [[$register findITerm QN] getNet]
  lappend changed_nets [$scan_input getName] [[[$register findITerm QN] getNet] getName]

  set entries {}
  foreach line $chain_entries {
    lassign $line index place flop
    if {$index == $chain && $place == $position} {
      lappend entries [list $chain $position [$register getName]]
    }
    if {$index == $chain && $place >= $position} {
      incr place
    }
    lappend entries [list $index $place $flop]
  }
  set chain_entries $entries
  lappend scan_lines [format "%s in chain %d at %d, ahead of %s, %.1f um away" [$register getName] $chain $position \
    $name [ord::dbu_to_microns $best_length]]
}
set chain_file [open $output/scan_chains.txt w]
puts $chain_file $chain_header
foreach line $chain_entries {
  puts $chain_file [join $line " "]
}
close $chain_file

# Slew guards, on the patch's nets and the scan-enable nets
set enable_names {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend enable_names [$net getName]
      break
    }
  }
}
set guard_lines {}
set guard_index 0
foreach guard $guards {
  lassign $guard net_name far
  if {$net_name ni $changed_nets && $net_name ni $enable_names} continue
  set net [$block findNet $net_name]
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [$iterm getBBox]
      set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set pins {}
  set sum_x 0
  set sum_y 0
  set worst 0.0
  foreach entry $far {
    lassign $entry pin x y slew
    lappend pins [sta::find_pin $pin]
    incr sum_x $x
    incr sum_y $y
    set worst [expr {max($worst, $slew)}]
  }
  set x [expr {($driver_x + $sum_x / [llength $far]) / 2}]
  set y [expr {($driver_y + $sum_y / [llength $far]) / 2}]
  insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name slew_guard_$guard_index -net_name slew_guard_net_$guard_index
  lappend changed_nets $net_name slew_guard_net_$guard_index
  lappend guard_lines [format "slew guard %d: %d loads of %s (worst %.1f ps in the base, limit %s ps) behind a buffer at (%.1f, %.1f) um" \
    $guard_index [llength $far] $net_name $worst $slew_limit [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr guard_index
}

# Repair of the changed nets
# Every other net and cell is held, so that repair touches only what the ECO changed: its nets and
# the cells on them. The first slew repair also estimates the changed nets, which timing misses
# until then. Setup repair sizes and buffers the patch, slew repair follows again, since larger
# cells load the nets that the patch taps, and hold repair may then take setup slack down to zero
# on the patch's paths, no further.
# Setup repair gets no margin, and neither pin swaps nor gate clones. The base of route-08 ends
# 5.3 ps above zero, so a 10 ps margin made 17 of its own endpoints misses, and a pin swap on a
# patch gate then tried to disconnect a held net (ODB-0372).
set changed_names [lsort -unique $changed_nets]
set changed_nets {}
foreach name $changed_names {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend changed_nets $net
  }
}

# Estimates for the changed nets
# The base's SPEF still gives a changed net its old wires, without the patch's pins, and repair
# keeps those parasitics. On route-10 the patch's nine loads on the pt_cfg buffer were then seen
# only after legalization, 25 ps over the slew limit.
set estimated 0
foreach net $changed_nets {
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL" || $sta_net eq ""} {
    error "no timing net for [$net getName]"
  }
  est::estimate_parasitic_net $sta_net
  incr estimated
}
puts "estimated: $estimated changed nets"
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [lsearch -exact -sorted $changed_names [$net getName]] < 0 && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set free_cells [dict create]
foreach net $changed_nets {
  foreach iterm [$net getITerms] {
    dict set free_cells [[$iterm getInst] getName] 1
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && ![dict exists $free_cells $name] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
repair_design -slew_margin 20
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning

# Input paths through the patch
# Flat timing counts the port budgets from the register nearest the mean arrival of both levels,
# which lay 12.8 ps after the top's own on route-10, so the final stage swaps input paths until
# they hold 20 ps (flow/flavours.tcl). On eco-2f the swaps left the pt_key path through the patch
# into u_ingress/entry_leader[2] 1.1 ps short of that reading. The patch's cells on input paths
# under 20 ps therefore get a setup repair to 20 ps here, with every other free cell held.
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set input_cells [dict create]
set input_slack 20.0
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -slack_max 20 \
    -group_path_count 5000 -endpoint_path_count 1] {
  set input_slack [expr {min($input_slack, [get_property $path slack])}]
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq ""} continue
    set name [get_full_name $cell]
    if {![dict exists $instances $name]} continue
    set inst [dict get $instances $name]
    if {![$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
      dict set input_cells [$inst getName] 1
    }
  }
}
set input_held {}
foreach inst [$block getInsts] {
  if {[dict exists $input_cells [$inst getName]] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend input_held $inst
}
puts [format "input paths under 20 ps: %d free cells on them, worst slack %.1f ps" [dict size $input_cells] \
  $input_slack]
if {[dict size $input_cells]} {
  repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 20 -skip_buffer_removal -skip_pin_swap \
    -skip_gate_cloning
}
foreach inst $input_held {
  $inst setDoNotTouch 0
}

repair_design -slew_margin 20
repair_timing -hold -hold_margin 10 -setup_margin 0
set_dont_use $slvt_cells
set_dont_use $dont_use_cells
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
legalize
lappend figures [figures repaired]

# Cells added and moved
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  lassign [dict get $cells_before $name] master x y
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved
  }
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed [expr {[dict size $cells_before] - ([llength [$block getInsts]] - $added)}]
set count_line "cells: $added added, $moved moved, $resized resized, $removed removed"

# Global route of the changed nets
# Every net of a new, moved or resized cell is routed again, as are the nets that the patch
# reconnected or that lost a load.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $changed_nets $net] < 0} {
      lappend changed_nets $net
    }
  }
}
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $output/reports/eco2_overflow.rpt

proc write_report {file} {
  tee -file $file -quiet [list puts "Misses and worst slack in ps, flow mode (scan_en free)"]
  foreach line [concat $::figures [endpoint_lines $::endpoints]] {
    tee -file $file -append -quiet [list puts $line]
  }
  foreach line [concat [list $::count_line $::fill_line] $::clock_lines $::scan_lines $::load_lines $::guard_lines] {
    tee -file $file -append -quiet [list puts $line]
  }
  tee -file $file -append -quiet [list puts "removed: $::removed_cells"]
  tee -file $file -append -quiet {report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1}
  tee -file $file -append -quiet {report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1}
  tee -file $file -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}

# Decap and fill, as before the first detailed route
# The filler placement fills every gap again. Where it puts the cell that the base had, the cell
# takes the base's name again, so that only the fill around the changes is new.
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement -prefix ECO2_FILL_ $fillers
global_connect
check_placement -verbose
set old_fill [dict create]
foreach fill $fills {
  lassign $fill name master x y orient
  dict set old_fill "$master $x $y $orient" $name
}
set new_fill 0
foreach inst [$block getInsts] {
  if {![string match ECO2_FILL_* [$inst getName]]} continue
  set key "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  if {[dict exists $old_fill $key]} {
    $inst rename [dict get $old_fill $key]
    dict unset old_fill $key
  } else {
    incr new_fill
  }
}
set fill_line "fill: [dict size $old_fill] of [llength $fills] base cells gone, $new_fill placed new"

# The placed and globally routed ECO, and the register inputs that it changed, for the route and
# its report
write_db $output/eco2_placed.odb
write_report $output/reports/eco2_placed.rpt
set file [open $output/eco2_endpoints.txt w]
puts $file [join $endpoints "\n"]
close $file
if {$added + $moved > 250} {
  error "$count_line, more than the 250 that an ECO may add or move"
}
