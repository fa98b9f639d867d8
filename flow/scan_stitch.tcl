# Scan chains stitched by location, after global placement
source flow/common.tcl
set placed_odb build/$design/3_1_gplace.odb
set stitched_odb build/$design/3_2_stitch.odb
set chain_list build/$design/scan_chains.txt
load_design $placed_odb

set block [ord::get_db_block]

# Flops in the order of a path that sweeps a strip band by band, turning at each band's end
proc sweep {flops band upward} {
  set keyed {}
  foreach flop $flops {
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {!$upward} {
      set y [expr {-$y}]
    }
    lappend keyed [list $flop $x $y]
  }
  set bottom [lindex [lsort -integer -index 2 $keyed] 0 2]
  set banded {}
  foreach entry $keyed {
    lassign $entry flop x y
    set row [expr {($y - $bottom) / $band}]
    lappend banded [list $flop $row [expr {$row % 2 ? -$x : $x}]]
  }
  set order {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $banded]] {
    lappend order [lindex $entry 0]
  }
  return $order
}

# Chain ends
# A bank chain runs from scan_in[i] to scan_out[i]. At the top, chain i runs from scan_in[i]
# to the bank scan input that the port feeds in the netlist, and the bank carries it on.
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set start [$bterm getNet]
  if {$design eq "vrc_bank"} {
    set end [$block findBTerm "scan_out\[$index\]"]
  } else {
    set end [lindex [$start getITerms] 0]
    if {[llength [$start getITerms]] != 1 || ![[[$end getInst] getMaster] isBlock]} {
      error "scan_in\[$index\] should feed one bank scan input"
    }
  }
  set box [$end getBBox]
  lappend chains [list $index $start $end [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set chains [lsort -integer -index 3 $chains]

# Strips
# The flops are cut into one strip of equal count per chain, from west to east, and the chain
# whose end lies furthest west takes the westmost strip.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {[$box xMin] + [$box xMax]}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $chains]
set total [llength $flops]

# Bands of 4 um gave hops of about 2 um at the bank's flop density
set band [ord::microns_to_dbu 4.0]

set file [open $chain_list w]
puts $file "# chain position flop; shift data inverts at every flop"
for {set strip 0} {$strip < $count} {incr strip} {
  lassign [lindex $chains $strip] index start end
  set first [expr {$strip * $total / $count}]
  set last [expr {($strip + 1) * $total / $count - 1}]
  set members {}
  foreach entry [lrange $flops $first $last] {
    lappend members [lindex $entry 0]
  }

  # A bank chain goes north along the strip's west half and comes back along its east half,
  # because both of its ports are on the south edge. A top segment goes north to the bank.
  if {$design eq "vrc_bank"} {
    set half [expr {[llength $members] / 2}]
    set order [concat [sweep [lrange $members 0 [expr {$half - 1}]] $band 1] \
      [sweep [lrange $members $half end] $band 0]]
  } else {
    set order [sweep $members $band 1]
  }

  # Stitch: each flop's QN feeds the next flop's SI
  set net $start
  set position 0
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
    puts $file "$index $position [$flop getName]"
    incr position
  }

  # The chain's end takes the last flop's output
  set dead [$end getNet]
  $end disconnect
  $end connect $net

  # In the bank, the tie cell and buffer that drove scan_out are left without loads and go
  if {$design eq "vrc_bank"} {
    while {$dead ne "NULL" && [llength [$dead getBTerms]] == 0 && [llength [$dead getITerms]] == 1} {
      set driver [lindex [$dead getITerms] 0]
      if {![$driver isOutputSignal]} break
      set input "NULL"
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          set input [$iterm getNet]
        }
      }
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $dead
      set dead $input
    }
  }
  puts "Chain $index: [llength $order] flops"
}
close $file

write_db $stitched_odb
