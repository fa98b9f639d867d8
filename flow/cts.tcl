# Clock tree, then timing repair against the propagated clock
# Hold is repaired at the fast corner in the same session, so both corners are loaded.
set ::env(CORNER) {slow fast}
set build build/$::env(DESIGN)
source flow/common.tcl

load_design $build/3_3_place.odb
set block [ord::get_db_block]
estimate_parasitics -placement

# Macro clock pins
# The tree builder would give the SRAMs and register files a macro tree of their own, clocked
# well before the registers, so their clock pins leave the net now and join the register tree
# afterwards. The banks' clock pins leave it too, for the top's own trunk along the north margin.
set clock_net [[$block findBTerm clk] getNet]
set macro_clocks {}
set bank_clocks {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq "vrc_bank"} {
    lappend bank_clocks $iterm
  } else {
    lappend macro_clocks $iterm
  }
}
foreach iterm [concat $macro_clocks $bank_clocks] {
  $iterm disconnect
}

# Clock buffers placed by hand, legalized later with the repair buffers
set clock_buffer BUFx12f_ASAP7_75t_L
proc add_clock_buffer {name x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_buffer] $name]
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}

# Register tree
# BUFx12f on the clock layers (set_wire_rc -clock in load_design) keeps the insertion short. At
# the slow corner it gave the partition's registers about 35 ps less latency than BUFx12. The
# buffers are LVT: with RVT ones the top's latest register came at 633 ps, over the 595 ps
# limit, and at 548 ps with LVT.
set cts_options [list -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable \
  -repair_clock_nets]
if {$design eq "vrc_bank"} {
  clock_tree_synthesis {*}$cts_options
} else {
  # Clock gates by column
  # The spine is cut into eight columns, each with a tap of the trunk below. A gate's registers
  # can spread over 200 um of the spine: bank 0's write registers lie between the write-back
  # entries in the middle and bank 0's pins. On route-06 such gated trees took 140 to 230 ps
  # against about 120 ps for a column's free tree, and no place on the tree suited the whole
  # gate. So each gate is cloned into one gate per column of its registers, with the same enable
  # and test enable, and each gate stands in the middle of its registers. A column with fewer
  # than 16 of a gate's registers joins the nearest column that has more.
  set columns 8
  set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
  set column_width [expr {$die_width / $columns}]
  proc column_of {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [expr {min($::columns - 1, int([ord::dbu_to_microns $x] / $::column_width))}]
  }
  set originals {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend originals $inst
    }
  }
  set gates {}
  foreach gate $originals {
    set output [[$gate findITerm GCLK] getNet]
    set groups [dict create]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        dict lappend groups [column_of $iterm] $iterm
      }
    }
    if {[dict size $groups] == 0} continue

    # Small groups to the nearest large one
    set sizes [lsort -integer -decreasing -stride 2 -index 1 \
      [concat {*}[dict map {column sinks} $groups {llength $sinks}]]]
    set large {}
    foreach {column size} $sizes {
      if {$size >= 16 || [llength $large] == 0} {
        lappend large $column
      }
    }
    foreach {column size} $sizes {
      if {$column in $large} continue
      set nearest [lindex $large 0]
      foreach candidate $large {
        if {abs($candidate - $column) < abs($nearest - $column)} {
          set nearest $candidate
        }
      }
      dict set groups $nearest [concat [dict get $groups $nearest] [dict get $groups $column]]
      dict unset groups $column
    }

    # The largest group keeps the gate
    foreach column $large {
      set sinks [dict get $groups $column]
      if {$column eq [lindex $large 0]} {
        set target $gate
      } else {
        set target [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_column_$column"]
        foreach pin {CLK ENA SE} {
          [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$output getName]_column_$column"]
        $net setSigType CLOCK
        [$target findITerm GCLK] connect $net
        foreach iterm $sinks {
          $iterm disconnect
          $iterm connect $net
        }
      }
      set sum_x 0
      set sum_y 0
      foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      $target setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
      $target setPlacementStatus PLACED
      lappend gates $target
      puts [format "%s: %d registers in column %d" [$target getName] [llength $sinks] $column]
    }
  }

  # Spine trunk
  # The clock comes down the west margin from the port to the spine's trunk line, and runs east
  # to the middle of the die, where a binary tree splits it three times to eight taps, one in the
  # middle of each column of the spine. Each split point holds a buffer for each of its two
  # branches, so that no trunk net carries more than one branch: on route-05 one buffer drove
  # both 115 um branches and that stage took 120 ps. Every tap is the same wire length and the
  # same number of buffers from the port. Each tap's own tree is built below, on its column's
  # registers and gates.
  set repeater_distance 100.0
  set sinks_y 0.0
  set sinks [$clock_net getITerms]
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set sinks_y [expr {$sinks_y + [ord::dbu_to_microns $y] / [llength $sinks]}]
  }
  set trunk_line [expr {round($sinks_y)}]
  lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y
  set feed_x 5.0
  set feed_y [ord::dbu_to_microns $port_y]
  set points {}
  set steps [expr {int(ceil(($feed_y - $trunk_line) / $repeater_distance))}]
  for {set step 1} {$step <= $steps} {incr step} {
    lappend points [list $feed_x [expr {$feed_y - ($feed_y - $trunk_line) * $step / $steps}]]
  }
  set steps [expr {int(ceil(($die_width / 2 - $feed_x) / $repeater_distance))}]
  for {set step 1} {$step < $steps} {incr step} {
    lappend points [list [expr {$feed_x + ($die_width / 2 - $feed_x) * $step / $steps}] $trunk_line]
  }
  set spine_net $clock_net
  set count 0
  foreach point $points {
    lassign $point x y
    set spine_net [add_clock_buffer clock_spine_feed_$count $x $y $spine_net]
    incr count
  }
  set level_nets [list [list $spine_net [expr {$die_width / 2}]]]
  set offset [expr {$die_width / 4}]
  for {set level 1} {[llength $level_nets] < $columns} {incr level} {
    set next {}
    set index 0
    foreach item $level_nets {
      lassign $item net x
      foreach side {-1 1} {
        set branch_x [expr {$x + $side * $offset}]
        lappend next [list [add_clock_buffer clock_spine_${level}_$index $x $trunk_line $net] $branch_x]
        incr index
      }
    }
    set level_nets $next
    set offset [expr {$offset / 2}]
  }

  # Registers and gates to their column's tap
  set tap_nets [lmap item $level_nets {lindex $item 0}]
  foreach iterm $sinks {
    set column [column_of $iterm]
    $iterm disconnect
    $iterm connect [lindex $tap_nets $column]
  }
  set gated_nets [lmap gate $gates {[[$gate findITerm GCLK] getNet] getName}]

  # Leaf clusters at most 20 um across
  # Leaf nets are routed on the signal layers, at two to four times the resistance of the M6
  # that the tree's estimate assumes. With the tree builder's clusters of up to 50 um, leaves of
  # 22 registers drove 33 fF with 85 ps of slew, and the spine's registers spread over 160 ps.
  clock_tree_synthesis {*}$cts_options -sink_clustering_size 16 -sink_clustering_max_diameter 20 \
    -clk_nets [join [concat [lmap net $tap_nets {$net getName}] $gated_nets]]
}

# Leaf buffers of the free-running tree: a walk down from the clock port that stops at the
# clock gates and at the tree builder's dummy loads, which drive nothing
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
    foreach load [$output getITerms] {
      if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
        lappend leaves $inst
        break
      }
    }
  }
}

# Each macro gets a leaf buffer of its own beside its clock pins, driven from the net above the
# nearest leaf buffer, so it sits as many stages down the tree as the registers. Hung directly on
# a leaf net 14 to 25 um away, a register file at the top was clocked 138 ps after the earliest
# register, through 37 ps of wire and a leaf slowed by the extra load.
set macro_pins [dict create]
foreach iterm $macro_clocks {
  dict lappend macro_pins [[$iterm getInst] getName] $iterm
}
set count 0
dict for {macro iterms} $macro_pins {
  set pin_x 0.0
  set pin_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set pin_x [expr {$pin_x + $x / [llength $iterms]}]
    set pin_y [expr {$pin_y + $y / [llength $iterms]}]
  }
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set net [add_clock_buffer clock_macro_$count [ord::dbu_to_microns [expr {round($pin_x)}]] \
    [ord::dbu_to_microns [expr {round($pin_y)}]] \
    [[$best findITerm A] getNet]]
  foreach iterm $iterms {
    $iterm connect $net
  }
  puts "$macro: clock_macro_$count beside its clock pins, fed above [$best getName]"
  incr count
}
estimate_parasitics -placement

if {$design eq "batna_vrc"} {
  proc clock_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
  }

  # The spine's tree hangs on the port net; keep its roots for the balance below
  set spine_roots {}
  foreach iterm [$clock_net getITerms] {
    lappend spine_roots "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }

  # North trunk
  # A binary tree in the north margin: one line from the clock port to the middle between banks
  # 1 and 2, which splits to the middle of each pair of banks and then to each bank's pin. All
  # four paths have the same length and the same buffers, so the pins need no delay to agree,
  # and the latest pin is one stage earlier than at the end of a chain along the margin. As in
  # the spine trunk, each branch has a buffer of its own at its split point.
  lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y
  set trunk_y [ord::dbu_to_microns $port_y]
  set banks {}
  foreach iterm $bank_clocks {
    lassign [$iterm getAvgXY] found x y
    lappend banks [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $iterm]
  }
  set banks [lsort -real -index 0 $banks]
  set middle [expr {([lindex $banks 1 0] + [lindex $banks 2 0]) / 2}]
  set trunk [add_clock_buffer clock_trunk_root 1.0 $trunk_y $clock_net]
  set trunk [add_clock_buffer clock_trunk_repeater [expr {$middle / 2}] $trunk_y $trunk]
  set taps {}
  foreach side {west east} pair {{0 1} {2 3}} {
    lassign $pair first second
    set pair_x [expr {([lindex $banks $first 0] + [lindex $banks $second 0]) / 2}]
    set branch [add_clock_buffer clock_trunk_$side $middle $trunk_y $trunk]
    foreach index $pair {
      set iterm [lindex $banks $index 2]
      $iterm connect [add_clock_buffer clock_tap_$index $pair_x $trunk_y $branch]
      lappend taps "[[$iterm getInst] getName]/clk"
    }
  }
  estimate_parasitics -placement
  foreach pin $taps {
    puts [format "%s: %.1f ps" $pin [clock_arrival $pin]]
  }

  # Clock sinks below a net, through buffers
  proc tree_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          # the tree builder's dummy loads drive nothing
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend nets $output
          }
        } else {
          lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    return $sinks
  }
  proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [clock_arrival $pin]}]
    }
    return [expr {$sum / max(1, [llength $pins])}]
  }
  set gate_pins [lmap gate $gates {format %s/CLK [$gate getName]}]
  proc free_sinks {tap} {
    set free {}
    foreach pin [tree_sinks $tap] {
      if {[lsearch -exact $::gate_pins $pin] < 0} {
        lappend free $pin
      }
    }
    return $free
  }

  # Columns against each other
  # The tree builder builds each tap's tree on its own, so the columns' free registers come at
  # different times: 451 to 530 ps on average at this stage, before this step. An early column
  # gets BUFx12f stages between its tap buffer and its tree until its free registers are within
  # half a stage of the latest column's. The step runs again after the gates have moved, since a
  # moved gate loads the net that it moved to.
  proc balance_columns {} {
    set means [dict create]
    foreach tap $::tap_nets {
      dict set means $tap [mean_arrival [free_sinks $tap]]
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    foreach tap $::tap_nets {
      set gap [expr {$latest - [dict get $means $tap]}]
      puts [format "%s: free registers %.1f ps before the latest column's" [$tap getName] $gap]
      while {$gap > 11.0} {
        set loads {}
        foreach iterm [$tap getITerms] {
          if {[$iterm isInputSignal]} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
          }
        }
        lassign [[[$tap getFirstOutput] getInst] getLocation] x y
        set name clock_column_delay_$::column_delays
        insert_buffer -buffer_cell $::clock_buffer -net [$tap getName] -load_pins $loads \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name
        incr ::column_delays
        estimate_parasitics -placement
        set gap [expr {$latest - [mean_arrival [free_sinks $tap]]}]
        puts [format "%s: %.1f ps before the latest column's after %s" [$tap getName] $gap $name]
      }
    }
  }
  set column_delays 0

  # Gated registers against free ones
  # The tree builder hangs each gate's clock pin on its column's tree like a register, so the
  # gated registers come the gate and the gated tree later than the free ones. Each gate moves to
  # the net of the tree above it, from its leaf up to the tap's own net, whose arrival brings its
  # registers nearest to the column's free registers. A net's arrival is read at its loads. The
  # gate never leaves its column's tree: on route-06 six write-back gates hung on a trunk net
  # 50 um past its end came 60 to 70 ps late, and delayed the taps below that net. The free trees
  # are never delayed for a gate, since that made the whole column late on route-05.
  set column_gates [dict create]
  set gate_leaves [dict create]
  foreach tap $tap_nets {
    dict set column_gates $tap {}
    foreach pin [tree_sinks $tap] {
      set index [lsearch -exact $gate_pins $pin]
      if {$index >= 0} {
        set gate [lindex $gates $index]
        dict lappend column_gates $tap $gate
        dict set gate_leaves $gate [[$gate findITerm CLK] getNet]
      }
    }
  }
  proc tree_chain {leaf tap} {
    set chain {}
    set net $leaf
    while 1 {
      lappend chain $net
      if {$net eq $tap} break
      set driver [[$net getFirstOutput] getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
    return $chain
  }
  proc net_arrival {net skip} {
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && $iterm ne $skip} {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {[llength $pins] == 0} {
      set driver [$net getFirstOutput]
      return [clock_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    }
    return [mean_arrival $pins]
  }
  proc balance_gates {} {
    foreach tap $::tap_nets {
      set free_mean [mean_arrival [free_sinks $tap]]
      foreach gate [dict get $::column_gates $tap] {
        set clock [$gate findITerm CLK]
        set from [$clock getNet]
        set late [expr {[mean_arrival [tree_sinks [[$gate findITerm GCLK] getNet]]] - $free_mean}]
        set now [clock_arrival "[$gate getName]/CLK"]
        set best $from
        set best_late $late
        foreach net [tree_chain [dict get $::gate_leaves $gate] $tap] {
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
        puts [format "%s: gated registers %.1f ps after the free ones, %.1f ps expected on %s" \
          [$gate getName] $late $best_late [$best getName]]
      }
    }
    estimate_parasitics -placement
  }

  # Columns and gates twice, since delayed columns move the gates' target
  foreach pass {1 2} {
    balance_columns
    balance_gates
  }
  foreach tap $tap_nets {
    set free_mean [mean_arrival [free_sinks $tap]]
    foreach gate [dict get $column_gates $tap] {
      set late [expr {[mean_arrival [tree_sinks [[$gate findITerm GCLK] getNet]]] - $free_mean}]
      puts [format "%s: gated registers %.1f ps after the free ones on %s" [$gate getName] $late \
        [[[$gate findITerm CLK] getNet] getName]]
    }
  }

  # Spine against the banks
  # A bank's registers see its pin's arrival plus the latency inside it, which its slow timing
  # view gives as the clock pin's insertion delay (the mean of its earliest and latest register).
  # The trunk's arrival is the late one, 5% over the mean by the SDC's derate. Whichever side is
  # early gets BUFx12f stages ahead of its root until the two means agree within half a stage.
  set file [open [format $bank_lib_pattern slow]]
  set view [read $file]
  close $file
  regexp {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $view -> first_register
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $view -> last_register
  set internal [expr {($first_register + $last_register) / 2}]
  set ::clock_tree_built 1
  set heads [dict create spine $spine_roots trunk clock_trunk_root/A]
  set count 0
  while 1 {
    set latest 0.0
    foreach pin $taps {
      set latest [expr {max($latest, [clock_arrival $pin])}]
    }
    set banks_mean [expr {$latest / 1.05 + $internal}]
    set spine_mean [mean_clock_arrival clk slow]
    set gap [expr {$banks_mean - $spine_mean}]
    puts [format "bank registers %.1f ps, spine registers %.1f ps" $banks_mean $spine_mean]
    if {abs($gap) < 17.5} break
    set side [expr {$gap > 0 ? "spine" : "trunk"}]
    set name clock_${side}_delay_$count
    set buffer [insert_buffer -buffer_cell $clock_buffer -net clk -load_pins [dict get $heads $side] \
      -location [list 1.0 $trunk_y] -buffer_name $name -net_name $name]
    puts "inserted $buffer"
    dict set heads $side [get_full_name $buffer]/A
    estimate_parasitics -placement
    incr count
  }
}

# Constraints against the built tree
set ::clock_tree_built 1
read_design_sdc

# Shift mode times scan_en against its own 10 ns clock, and functional mode holds it still. The
# flow's 1 ns clock would send setup repair after the scan enable tree, which spans the whole die
# at the top, so that setup is left out here. Its hold stays checked.
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement
file mkdir $build/reports
set report $build/reports/4_cts_clock.rpt
tee -file $report -quiet {report_clock_latency -scenes slow}
tee -file $report -append -quiet {report_clock_latency -include_internal_latency -scenes slow}
tee -file $report -append -quiet {report_clock_skew -scenes slow}
tee -file $report -append -quiet {report_clock_latency -scenes fast}
tee -file $report -append -quiet {report_clock_skew -hold -scenes fast}

# Repair
# SLVT is freed for repair only. The hold margin covers the gap between this estimate and the
# extracted fast corner, and the few picoseconds that the top's flat timing loses.
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 20
set_dont_use $slvt_cells
set_dont_use $dont_use_cells

detailed_placement
check_placement -verbose
write_db $build/4_cts.odb

# Reports
estimate_parasitics -placement
set report $build/reports/4_cts.rpt
tee -file $report -quiet {report_design_area}
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
  incr cells
  if {[string match $slvt_cells $master]} {
    incr slvt
  }
}
tee -file $report -append -quiet [list puts [format "SLVT: %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]]
foreach corner $corners {
  foreach {check side} {setup max hold min} {
    set line [format "%s %s: worst slack %.1f ps, total negative slack %.1f ps" $corner $check \
      [sta::worst_slack -$side -scene $corner] [sta::total_negative_slack -$side -scene $corner]]
    tee -file $report -append -quiet [list puts $line]
  }
}
tee -file $report -append -quiet {report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1}
tee -file $report -append -quiet {report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1}
tee -file $report -append -quiet {report_clock_latency -scenes slow}
tee -file $report -append -quiet {report_clock_skew -scenes slow}
