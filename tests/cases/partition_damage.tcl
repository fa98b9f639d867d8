# Fault case for the partition check: the bank loses a data macro, or the top moves u_bank3 east
#   DAMAGE_INPUT=build/vrc_bank/6_final.odb DAMAGE_OUTPUT=build/checks/partitions/damaged.odb openroad -exit tests/cases/partition_damage.tcl
read_db $::env(DAMAGE_INPUT)
set block [ord::get_db_block]
if {[$block getName] eq "vrc_bank"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      puts "removed [$inst getName]"
      odb::dbInst_destroy $inst
      break
    }
  }
} else {
  set bank [$block findInst u_bank3]
  lassign [$bank getLocation] x y
  $bank setPlacementStatus PLACED
  $bank setLocation [expr {$x + [ord::microns_to_dbu 6.0]}] $y
  puts "moved u_bank3 6 um east"
}
write_db $::env(DAMAGE_OUTPUT)
