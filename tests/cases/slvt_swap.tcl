# Fault case for the SLVT share: every third logic cell of a level is swapped to its SLVT twin
#   SWAP_INPUT=build/vrc_bank/6_final.odb SWAP_OUTPUT=build/checks/slvt/swapped.odb openroad -exit tests/cases/slvt_swap.tcl
read_db $::env(SWAP_INPUT)
set db [ord::get_db]
set swapped 0
set position 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin] || [incr position] % 3 != 0} continue
  set master [$db findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"
write_db $::env(SWAP_OUTPUT)
