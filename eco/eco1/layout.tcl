# ECO 1 on the routed partition: the patch, its scan and clock, placement, repair and global route
set ::env(CORNER) {slow fast}
set ::clock_tree_built 1
source flow/common.tcl
source flow/budgets.tcl
set base build/vrc_bank
set build build/eco1/layout
file mkdir $build/reports
load_design $base/6_final.odb
set block [ord::get_db_block]

# The base's wires, against which the route counts the nets that it changed
source eco/wires.tcl
write_wire_texts $build/base_wires.txt

# As in the base's repair stage: scan_en's setup belongs to shift mode, and its hold stays checked
set_false_path -setup -from [get_ports scan_en]

# Layers and global-route capacity, as in the base's routing
set_routing_layers -signal M2-M6 -clock $clock_layers
set_global_routing_layer_adjustment M2-M6 0.25

# The base's extraction for every net that stays; repair estimates the ones that change
foreach corner $corners {
  read_spef -corner $corner $base/6_final.spef
}
puts [read_budgets {
  foreach corner $corners {
    read_spef -corner $corner $base/6_final.spef
  }
}]
set_false_path -setup -from [get_ports scan_en]
est::set_parasitics_src placement
set setup_before [sta::worst_slack -max -scene slow]

# Figures for the report
# Misses are counted in report_check_types, since sta::max_fanout_violation_count crashes here.
proc misses {check} {
  sta::redirect_string_begin
  report_check_types -$check -violators
  return [regexp -all {VIOLATED} [sta::redirect_string_end]]
}
proc figures {stage} {
  return [format "%-16s %6d %6d %10.1f %10d %10.1f" $stage [misses max_slew] [misses max_capacitance] \
    [sta::worst_slack -min -scene fast] [sta::endpoint_violation_count min] [sta::worst_slack -max -scene slow]]
}
set figures [list [format "%-16s %6s %6s %10s %10s %10s" stage slew cap "fast hold" "hold ends" "slow setup"]]
lappend figures [figures base]

# Cells of the base
proc physical {inst} {
  return [regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]
}
proc filler {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  if {[filler $inst]} continue
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental

# Database names escape the brackets of netlist names
proc db_name {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}
proc find_net {name} {
  set net [[ord::get_db_block] findNet [db_name $name]]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}
proc loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# A net as its logic drives it, before repair's buffers
proc source_net {net} {
  while 1 {
    set iterm [driver $net]
    if {$iterm eq "NULL" || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$iterm getInst] findITerm A] getNet]
  }
}

# Patch
set file [open $build/patch.txt]
set records [lmap line [split [read $file] "\n"] {expr {[string match "#*" $line] || $line eq "" ? [continue] : $line}}]
close $file
set aliases [dict create]
set cuts [dict create]
set driven [dict create]
set touched {}
set dead {}
set added {}

# New registers, as the scan flops of their drive and Vt
foreach record $records {
  lassign $record kind name master
  if {$kind ne "register"} continue
  regsub {^DFFHQN} $master SDFH scan_master
  lappend added [odb::dbInst_create $block [[ord::get_db] findMaster $scan_master] [db_name $name]]
}

# Nets that the database has: register outputs, unit ports, and proved-equal register inputs
foreach record $records {
  lassign $record kind name how instance pin
  switch $kind {
    alias {
      dict set aliases $name $how
    }
    cut {
      switch $how {
        driver {
          set iterm [[find_inst $instance] findITerm $pin]
          if {[$iterm getNet] eq "NULL"} {
            $iterm connect [odb::dbNet_create $block [db_name $instance]_$pin]
          }
          dict set cuts $name [$iterm getNet]
        }
        load {
          dict set cuts $name [source_net [[[find_inst $instance] findITerm $pin] getNet]]
        }
        net {
          dict set cuts $name [source_net [find_net $instance]]
        }
      }
    }
    endpoint {
      if {$how eq "net"} {
        dict set driven $name [find_net $instance]
      }
    }
  }
}
proc patch_net {name} {
  while {[dict exists $::aliases $name]} {
    set name [dict get $::aliases $name]
  }
  foreach table {driven cuts} {
    if {[dict exists [set ::$table] $name]} {
      return [dict get [set ::$table] $name]
    }
  }
  regsub {^(.*/)?_?(.*?)_?$} $name {\1eco1_net_\2} new_name
  set net [[ord::get_db_block] findNet [db_name $new_name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [db_name $new_name]]
  }
  return $net
}

# Unit outputs driven anew: their old drivers let go
dict for {name net} $driven {
  set iterm [driver $net]
  if {$iterm ne "NULL"} {
    lappend dead [[$iterm getInst] getName]
    $iterm disconnect
  }
}

# Logic of the changed netlist, named eco1_N after its gate _N_
foreach record $records {
  lassign $record kind name master connections
  if {$kind ne "cell"} continue
  regsub {^(.*/)?_?(.*?)_?$} $name {\1eco1_\2} new_name
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [db_name $new_name]]
  foreach {pin net_name} $connections {
    [$inst findITerm $pin] connect [patch_net $net_name]
  }
  lappend added $inst
}

# Register inputs, clock-gate enables and macro pins take the patch's nets
# A pin reached through a chain of buffers that serve it alone keeps the chain, and the chain's
# first buffer takes the new net.
foreach record $records {
  lassign $record kind name how instance pin
  if {$kind ne "endpoint" || $how ne "pin"} continue
  set iterm [[find_inst $instance] findITerm $pin]
  while {[set net [$iterm getNet]] ne "NULL" && [llength [loads $net]] == 1 && [llength [$net getBTerms]] == 0} {
    set source [driver $net]
    if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} break
    set iterm [[$source getInst] findITerm A]
  }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $name]
  if {$old ne "NULL"} {
    lappend touched [$old getName]
    set source [driver $old]
    if {$source ne "NULL"} {
      lappend dead [[$source getInst] getName]
    }
  }
}

# Dead logic
# Gates whose outputs no longer reach a load go, and then the gates that only fed them.
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical $inst] || [regexp {^(SDFH|DFF|ICG)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [loads $net]] || [llength [$net getBTerms]])} {
      return 0
    }
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}
set removed {}
while {[llength $dead]} {
  set dead [lassign $dead name]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![sweepable $inst]} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$iterm isInputSignal]} {
      lappend inputs [$net getName]
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  foreach net_name [lsort -unique $inputs] {
    set net [$block findNet $net_name]
    set source [driver $net]
    if {$source ne "NULL"} {
      lappend dead [[$source getInst] getName]
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    } else {
      lappend touched [$net getName]
    }
  }
}
puts "Patch: [llength $added] cells added, [llength $removed] removed"

# Places of the new cells
# Each new cell goes to the middle of the cells that it connects to, weighted by net size, and
# cells that connect only to new ones settle between them over a few rounds.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set targets [dict create]
foreach inst $added {
  dict set targets [$inst getName] {}
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set weight 0.0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      set others [lmap other [$net getITerms] {expr {[$other getInst] eq $inst ? [continue] : [$other getInst]}}]
      if {![llength $others]} continue
      set share [expr {1.0 / [llength $others]}]
      foreach other $others {
        set name [$other getName]
        if {[dict exists $targets $name]} {
          set point [dict get $targets $name]
          if {![llength $point]} continue
        } else {
          set point [centre $other]
        }
        set sum_x [expr {$sum_x + $share * [lindex $point 0]}]
        set sum_y [expr {$sum_y + $share * [lindex $point 1]}]
        set weight [expr {$weight + $share}]
      }
    }
    if {$weight > 0} {
      dict set targets [$inst getName] [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]]
    }
  }
}

# Scan chains
# Each new register joins the chain after the nearest register, which is not a chain's last, and
# takes that register's scan enable.
set chains [dict create]
set file [open $base/scan_chains.txt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
    dict lappend chains $chain $name
  }
}
close $file
set new_registers [lmap inst $added {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]
foreach inst $new_registers {
  lassign [dict get $targets [$inst getName]] x y
  set best ""
  dict for {chain members} $chains {
    foreach name [lrange $members 0 end-1] {
      lassign [centre [$block findInst $name]] member_x member_y
      set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $chain $name]
        set best_distance $distance
      }
    }
  }
  lassign $best chain name
  set members [dict get $chains $chain]
  set position [lsearch -exact $members $name]
  set previous [$block findInst $name]
  set next [$block findInst [lindex $members [expr {$position + 1}]]]
  set shift [[$previous findITerm QN] getNet]
  [$inst findITerm SI] connect $shift
  [$inst findITerm SE] connect [[$previous findITerm SE] getNet]
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]
  lappend touched [$shift getName]
  dict set chains $chain [linsert $members [expr {$position + 1}] [$inst getName]]
  puts "[$inst getName]: chain $chain after $name"
}
set file [open $build/scan_chains.txt w]
puts $file "# chain position flop; shift data inverts at every flop"
dict for {chain members} [lsort -stride 2 -integer -index 0 $chains] {
  set position 0
  foreach name $members {
    puts $file "$chain $position $name"
    incr position
  }
}
close $file

# Clock
# A new register joins the free-running leaf of the nearest register that hangs on one. Leaves
# are found as the tree was built: down from the clock port through buffers only, so a gated
# branch is never taken.
set clock_net [[$block findBTerm clk] getNet]
set nets [list $clock_net]
set leaves {}
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    lappend nets $output
    lappend leaves [$output getName]
  }
}
foreach inst $new_registers {
  lassign [dict get $targets [$inst getName]] x y
  set best ""
  foreach other [$block getInsts] {
    if {![string match SDFH* [[$other getMaster] getName]] || $other in $new_registers} continue
    set net [[$other findITerm CLK] getNet]
    if {$net eq "NULL" || [$net getName] ni $leaves} continue
    lassign [centre $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
      set nearest [$other getName]
    }
  }
  [$inst findITerm CLK] connect $best
  puts "[$inst getName]: clock [$best getName], as $nearest"
}

# Room for new cells
# The base's decap and fill cells cover every free site. Each new cell takes the free span nearest
# its place, in a row of the right orientation, and only the fill cells on that span go; fill
# closes the rest of the gaps again after routing.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set occupied [dict create]
set fills [dict create]
proc occupy {y x0 x1} {
  dict lappend ::occupied $y [list $x0 $x1]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set y [expr {[$box yMin] - [$box yMin] % $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
    if {[filler $inst]} {
      dict lappend fills $y [list [$box xMin] [$box xMax] $inst]
    } else {
      occupy $y [$box xMin] [$box xMax]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  for {set y [expr {[$box yMin] - [$box yMin] % $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
    occupy $y [$box xMin] [$box xMax]
  }
}

proc make_room {inst} {
  upvar ::site_width site ::row_height height
  set width [[$inst getMaster] getWidth]
  lassign [dict get $::targets [$inst getName]] x y
  set best ""
  dict for {row_y segments} $::rows {
    set dy [expr {abs($row_y + $height / 2.0 - $y)}]
    if {$dy > 20 * $height} continue
    set taken [lsort -integer -index 0 [expr {[dict exists $::occupied $row_y] ? [dict get $::occupied $row_y] : {}}]]
    foreach segment $segments {
      lassign $segment start end orient
      set free $start
      foreach span [concat $taken [list [list $end $end]]] {
        lassign $span x0 x1
        if {$x0 > $free && min($x0, $end) - $free >= $width} {
          set gap_end [expr {min($x0, $end)}]
          set left [expr {round($x - $width / 2.0)}]
          set left [expr {max($free, min($gap_end - $width, $left))}]
          set left [expr {$start + (($left - $start) / $site) * $site}]
          if {$left < $free} {
            incr left $site
          }
          if {$left + $width <= $gap_end} {
            set distance [expr {abs($left + $width / 2.0 - $x) + $dy}]
            if {$best eq "" || $distance < $best_distance} {
              set best [list $left $row_y $orient]
              set best_distance $distance
            }
          }
        }
        set free [expr {max($free, $x1)}]
      }
    }
  }
  if {$best eq ""} {
    error "no room for [$inst getName]"
  }
  lassign $best left row_y orient
  set kept {}
  foreach fill [expr {[dict exists $::fills $row_y] ? [dict get $::fills $row_y] : {}}] {
    lassign $fill x0 x1 cell
    if {$x1 > $left && $x0 < $left + $width} {
      odb::dbInst_destroy $cell
      incr ::fills_removed
    } else {
      lappend kept $fill
    }
  }
  dict set ::fills $row_y $kept
  occupy $row_y $left [expr {$left + $width}]
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
}
set fills_removed 0
foreach inst $added {
  make_room $inst
}

# Legalize the new cells, every other cell locked
proc legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    if {$status eq "LOCKED"} continue
    if {[filler $inst] || ([dict exists $::cells_before $name]
        && [dict get $::cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]])} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst $status
    }
  }
  detailed_placement
  foreach {inst status} $locked {
    $inst setPlacementStatus $status
  }
}
legalize

# Repair on estimates of the changed nets
# As in the base's repair stage: slew and capacitance with a 20% margin, then hold with 10 ps,
# keeping every path that hold repair buffers at or above the base's worst setup slack. SLVT is
# freed for timing repair only.
# Every other net and cell of the base is held, so that repair works on the patch alone. The
# base's gates on the patch's nets stay free to change size or Vt in place.
set free [dict create]
foreach name $touched {
  dict set free $name 1
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set free [[$iterm getNet] getName] 1
    }
  }
}
proc sizable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical $inst] || [$master isSequential] || [regexp {^(SDFH|DFF|ICG)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $::free [$net getName]]} {
      return 1
    }
  }
  return 0
}
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $free [$net getName]]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set sizable 0
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && ![$inst isDoNotTouch]} {
    if {[sizable $inst]} {
      incr sizable
      continue
    }
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
puts "Repair: [dict size $free] nets and $sizable cells of the base free"

# Worst setup slack through the patch's nets
set patch_nets [get_nets -quiet [lmap name [dict keys $free] {expr {[$block findNet $name] eq "NULL" ? [continue] : [db_name $name]}}]]
proc patch_setup {} {
  set paths [find_timing_paths -path_delay max -through $::patch_nets -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return 0.0
  }
  return [get_property [lindex $paths 0] slack]
}
proc figures {stage} {
  return [format "%-16s %6d %6d %10.1f %10d %10.1f %11.1f" $stage [misses max_slew] [misses max_capacitance] \
    [sta::worst_slack -min -scene fast] [sta::endpoint_violation_count min] [sta::worst_slack -max -scene slow] \
    [patch_setup]]
}
lset figures 0 "[lindex $figures 0] [format %11s {patch setup}]"
lset figures 1 "[lindex $figures 1] [format %11s -]"
lappend figures [figures patched]
repair_design -slew_margin 20
lappend figures [figures "design repair"]

# Setup of the patch's paths
# The patch adds loads to nets of the base, and eco-1b missed setup by 1.3 ps once routed, from
# buffer_valid[0] through the base's AND2 and its buffers to the tracker. The estimate gave that
# path 41.1 ps, since it reads the wires of the patch's nets about a third short, so its paths are
# repaired to a 60 ps margin. Base cells are only resized, and new load can go behind a new buffer.
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin 60 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_size_down \
  -skip_buffer_removal
lappend figures [figures "setup repair"]
repair_timing -hold -hold_margin 10 -setup_margin [expr {max(0.0, $setup_before)}]
set_dont_use $slvt_cells
set_dont_use $dont_use_cells
lappend figures [figures "hold repair"]
foreach object $held {
  $object setDoNotTouch 0
}

# Repair's buffers take free spans as the patch did, and resized cells push only fill aside
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[filler $inst]} continue
  if {![dict exists $cells_before $name]} {
    if {$inst in $added} continue
    dict set targets $name [centre $inst]
    make_room $inst
    lappend added $inst
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    set box [$inst getBBox]
    set y [$box yMin]
    set kept {}
    foreach fill [expr {[dict exists $fills $y] ? [dict get $fills $y] : {}}] {
      lassign $fill x0 x1 cell
      if {$x1 > [$box xMin] && $x0 < [$box xMax]} {
        odb::dbInst_destroy $cell
        incr fills_removed
      } else {
        lappend kept $fill
      }
    }
    dict set fills $y $kept
  }
}
legalize

# Changed cells
set counts [dict create added {} removed $removed resized {} moved {}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[filler $inst]} continue
  if {![dict exists $cells_before $name]} {
    dict lappend counts added $name
    continue
  }
  lassign [dict get $cells_before $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    dict lappend counts resized $name
  }
  if {[list $x $y] ne [$inst getLocation]} {
    dict lappend counts moved $name
  }
}

# Global route of the changed nets
# Every net of a new, resized or moved cell, and every net that lost a load, is routed again.
foreach kind {added resized moved} {
  foreach name [dict get $counts $kind] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched [$net getName]
      }
    }
  }
}
set rerouted 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/eco1_overflow.rpt

# Fill the gaps that the new cells left, as in the base
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement -prefix ECO1_FILL_ $fillers
global_connect
check_placement -verbose

write_db $build/eco1_placed.odb
set file [open $build/eco1_nets.txt w]
foreach name [lsort -unique $touched] {
  if {[$block findNet $name] ne "NULL"} {
    puts $file $name
  }
}
close $file

# Report
set fills_added 0
foreach inst [$block getInsts] {
  if {[string match ECO1_FILL_* [$inst getName]]} {
    incr fills_added
  }
}
set report [open $build/reports/eco1_cells.rpt w]
foreach kind {added removed resized moved} {
  puts $report "$kind: [llength [dict get $counts $kind]]"
}
puts $report "fill and decap cells: $fills_removed removed, $fills_added added"
puts $report "nets routed again: $rerouted"
puts $report "Misses and worst slack in ps, flow mode (scan_en free), on estimates of the changed nets"
foreach line $figures {
  puts $report $line
}
foreach kind {added removed resized moved} {
  foreach name [lsort [dict get $counts $kind]] {
    puts $report "$kind $name"
  }
}
close $report
