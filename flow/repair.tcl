# Slew, capacitance, fanout and hold repair on the routed database
set ::env(CORNER) {slow fast}
set build build/$::env(DESIGN)
set ::clock_tree_built 1
source flow/common.tcl
source flow/budgets.tcl
load_design $build/5_route.odb
set block [ord::get_db_block]

# As after the tree: scan_en's setup belongs to shift mode, and its hold stays checked
set_false_path -setup -from [get_ports scan_en]

# Layers and global-route capacity, as in the first global route
set top_layer [dict get {vrc_bank M6 batna_vrc M7} $design]
set_routing_layers -signal M2-$top_layer -clock $clock_layers
set_global_routing_layer_adjustment M2-$top_layer 0.25

# Net names that equal an instance's name
# As in the final stage. The SPEF would otherwise name a clock net's nodes like that
# instance's pins, and those nets would lose their parasitics.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# Parasitics
# The kit has one set of extraction rules, read by each corner on its own.
define_process_corner -ext_model_index 0 X
proc extract {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}
extract $build/5_2_repair.spef
set budget_lines [list [read_budgets {
  foreach corner $corners {
    read_spef -corner $corner $build/5_2_repair.spef
  }
}]]
set_false_path -setup -from [get_ports scan_en]

# Figures for the report
# Misses are counted in report_check_types, since sta::max_fanout_violation_count crashes here.
proc misses {check} {
  sta::redirect_string_begin
  report_check_types -$check -violators
  return [regexp -all {VIOLATED} [sta::redirect_string_end]]
}
proc figures {stage} {
  return [format "%-16s %6d %6d %6d %10.1f %10d %10.1f" $stage \
    [misses max_slew] [misses max_capacitance] [misses max_fanout] \
    [sta::worst_slack -min -scene fast] [sta::endpoint_violation_count min] \
    [sta::worst_slack -max -scene slow]]
}
set figures [list [format "%-16s %6s %6s %6s %10s %10s %10s" stage slew cap fanout "fast hold" "hold ends" "slow setup"]]
lappend figures [figures extracted]
set setup_before [sta::worst_slack -max -scene slow]

# Cells and places before repair
remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair on the extraction
# The extraction stands in for placement estimates, so that repair estimates only the nets that
# it changes and keeps the extracted parasitics of every other net.
est::set_parasitics_src placement
global_route -start_incremental

# Spine against the partitions
# On route-05 the placement and global-route estimates missed the top's extracted clock by 30 to
# 120 ps, so the top's balance is struck again here, on the extraction, with both levels read
# flat as the flat-timing check reads them. The side whose registers come early gets BUFx12f
# stages at its root beside the clock port, until the middles of the two windows agree within
# half a stage.
if {$design eq "batna_vrc"} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $build/5_2_repair_flat.v
  catch {exec env MODE=func CORNER=SS TOP_NETLIST=$build/5_2_repair_flat.v TOP_SPEF=$build/5_2_repair.spef \
    BANK_NETLIST=build/vrc_bank/6_final.v BANK_SPEF=build/vrc_bank/6_final.spef \
    sta -no_init -no_splash -exit -threads 4 tests/timing/flat_timing.tcl 2>@1} flat
  set windows [dict create]
  foreach line [split $flat "\n"] {
    if {[regexp {^(top|u_bank\d): \d+ clock pins, insertion ([-0-9.]+) to ([-0-9.]+) ps} $line -> level early late]} {
      set side [expr {$level eq "top" ? "spine" : "trunk"}]
      if {[dict exists $windows $side]} {
        lassign [dict get $windows $side] first last
        set early [expr {min($early, $first)}]
        set late [expr {max($late, $last)}]
      }
      dict set windows $side [list $early $late]
    }
  }
  if {[dict size $windows] != 2} {
    error "flat clock windows not read:\n$flat"
  }
  lassign [dict get $windows spine] spine_early spine_late
  lassign [dict get $windows trunk] bank_early bank_late
  set gap [expr {($bank_early + $bank_late - $spine_early - $spine_late) / 2.0}]
  set balance_lines [list [format "extracted: spine registers %.1f to %.1f ps, partition registers %.1f to %.1f ps" \
    $spine_early $spine_late $bank_early $bank_late]]
  set side [expr {$gap > 0 ? "spine" : "trunk"}]
  set clock_net [[$block findBTerm clk] getNet]
  set head ""
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [string match clock_${side}_* [[$iterm getInst] getName]]} {
      set head "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set remaining [expr {abs($gap)}]
  set count 0
  while {$remaining > 11.0} {
    set before [get_property [get_pins $head] arrival_max_rise]
    set name clock_${side}_balance_$count
    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [$clock_net getName] -load_pins $head \
      -location [list 1.0 [ord::dbu_to_microns [lindex [[$block findBTerm clk] getFirstPinLocation] 2]]] \
      -buffer_name $name -net_name $name]
    set stage [expr {[get_property [get_pins $head] arrival_max_rise] - $before}]
    set remaining [expr {$remaining - $stage}]
    lappend balance_lines [format "%s before the %s: %.1f ps" [get_full_name $buffer] $side $stage]
    set head [get_full_name $buffer]/A
    incr count
  }
  lappend balance_lines [format "left: %.1f ps between the windows' middles" $remaining]

  # Gates against their columns
  # The tree stage balances each gate on placement estimates, and at global route route-07 already
  # had fetch data registers under a gate 67 ps before the free register that launches into them.
  # So each gate moves again on the extraction, along its column's tree within 40 um of it.
  source flow/clock_gates.tcl
  set balance_lines [concat $balance_lines [balance_gates 40.0]]
  foreach line $balance_lines {
    puts $line
  }

  # The balance moved the registers' arrivals, so the budgets count from a register chosen again.
  # The SPEF is not read again, because the new buffers split nets that it describes, and the SDC
  # sets the loads that it set before.
  lappend budget_lines "after the balance: [read_budgets {}]"
  set_false_path -setup -from [get_ports scan_en]
}
foreach line $budget_lines {
  puts $line
}

# Slew, capacitance and fanout
# With no margin, 120 of the top's 372 slew misses remained after repair, so nets are repaired to
# 20% under the limit. At the top, route-06 still left three repeater inputs at 330 ps after the
# second route, whose long nets detour more than the estimate of a new net allows, so the top's
# nets are repaired to 30% under.
repair_design -slew_margin [dict get {vrc_bank 20 batna_vrc 30} $design]
lappend figures [figures "design repair"]

# Setup and hold
# SLVT is freed for timing repair only. Buffer removal is left out, because the incremental global
# route then fails to merge the two nets' routes (GRT-0703).
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal

# Hold repair keeps every path that it buffers at or above the worst setup slack of the routed
# database, so that setup gets no worse. The 10 ps hold margin covers the top's flat timing,
# which reads hold inside a partition 4 to 6 ps worse than the partition alone, and the change of
# the new nets from estimate to extraction. That change took 10 ps from one scan input of the top
# on route-06, so the top keeps 15 ps.
set setup_floor [expr {max(0.0, $setup_before)}]
repair_timing -hold -hold_margin [dict get {vrc_bank 10 batna_vrc 15} $design] -setup_margin $setup_floor
set_dont_use $slvt_cells
set_dont_use $dont_use_cells
lappend figures [figures "timing repair"]

# Legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Changed cells
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr changed
  }
}
set removed [expr {[dict size $cells_before] - ([llength [$block getInsts]] - $added)}]

# Global route of the changed nets
global_route -end_incremental -allow_congestion \
  -congestion_report_file $build/reports/5_2_repair_overflow.rpt

# Decap and fill, as before the first detailed route
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement -prefix FILL_ $fillers
global_connect
check_placement -verbose

# Detailed route
# Every signal wire is destroyed and routed again along its guides. Read back from the database,
# the old wires gave the router over a million violations in its first pass, even with only the
# changed nets left to route.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# The thread count is pinned for each level, as in the first detailed route.
set_thread_count [dict get {vrc_bank 8 batna_vrc 12} $design]
detailed_route -output_drc $build/reports/5_2_repair_drc.rpt -droute_end_iter 64 -verbose 1
set_thread_count 4

write_db $build/5_2_repair.odb

# Report
extract $build/5_2_repair.spef
lappend figures [figures routed]
set violations 0
if {[file exists $build/reports/5_2_repair_drc.rpt]} {
  set file [open $build/reports/5_2_repair_drc.rpt]
  set violations [regexp -all {violation type:} [read $file]]
  close $file
}
set report $build/reports/5_2_repair.rpt
tee -file $report -quiet [list puts "Misses and worst slack in ps, flow mode (scan_en free)"]
foreach line $budget_lines {
  tee -file $report -append -quiet [list puts $line]
}
foreach line $figures {
  tee -file $report -append -quiet [list puts $line]
}
tee -file $report -append -quiet [list puts "cells: $added added, $removed removed, $changed resized or moved"]
tee -file $report -append -quiet [list puts "detailed route: $violations violations"]
if {$design eq "batna_vrc"} {
  foreach line $balance_lines {
    tee -file $report -append -quiet [list puts "clock balance: $line"]
  }
  foreach line [balance_gates 0] {
    tee -file $report -append -quiet [list puts "routed: $line"]
  }
}
tee -file $report -append -quiet {report_design_area}
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append -quiet {report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1}
