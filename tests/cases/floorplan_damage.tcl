# A placed partition with one fault for each floorplan check, written beside the original
read_db build/vrc_bank/3_3_place.odb
set block [ord::get_db_block]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# The data macros from west to east
set data [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [instances_of fakeram_256x128]]

# Orientation: the east data macro turned to face the core's east edge
set east [lindex $data end]
set box [$east getBBox]
$east setPlacementStatus PLACED
place_macro -macro_name [$east getName] -orientation MY -allow_overlap \
  -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]

# Keep-out: one flop moved against the west data macro's pin edge
set west [lindex $data 0]
set flop [lindex [instances_of SDFHx1_ASAP7_75t_R] 0]
set box [$west getBBox]
$flop setLocation [expr {[$box xMax] + [ord::microns_to_dbu 0.5]}] [expr {([$box yMin] + [$box yMax]) / 2}]

# Pin side: a lookup input on the west edge
place_pin -pin_name lk_valid -layer M4 -location {0 60} -pin_size {0.2 0.024} -force_to_die_boundary

# Chains: one flop loses its scan input, which cuts its chain in two
[[lindex [instances_of SDFHx1_ASAP7_75t_R] 100] findITerm SI] disconnect

# Utilization: 2,000 large buffers in the north-east corner
set buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set core [$block getCoreArea]
for {set index 0} {$index < 2000} {incr index} {
  set inst [odb::dbInst_create $block $buffer filler_$index]
  $inst setLocation [expr {[$core xMax] - [ord::microns_to_dbu 5.0]}] [expr {[$core yMax] - [ord::microns_to_dbu 5.0]}]
  $inst setPlacementStatus PLACED
}

write_db build/vrc_bank/floorplan_damaged.odb
