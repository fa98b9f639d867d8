# Scan flops in place of plain ones, on the floorplan and before placement
source flow/common.tcl
set floorplan_odb build/$design/2_1_floorplan.odb
set scan_odb build/$design/2_2_scan.odb
load_design $floorplan_odb

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[string match DFFHQNx* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# Each DFFHQN becomes the SDFH of its drive and Vt, under its own name and at its place.
# Both have only QN, so functional nets keep their polarity. Shift data inverts at every stage.
foreach flop $flops {
  set name [$flop getName]
  regsub {^DFFHQN} [[$flop getMaster] getName] SDFH scan_name
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster $scan_name] ${name}_scan]
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  $scan_flop setOrient [$flop getOrient]
  $scan_flop setLocation {*}[$flop getLocation]
  $scan_flop setPlacementStatus [$flop getPlacementStatus]
  odb::dbInst_destroy $flop
  $scan_flop rename $name
}
puts "Scan flops: [llength $flops]"

# Every flop must now have a scan input
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    error "[$inst getName] ($master) has no scan twin"
  }
}

write_db $scan_odb
