# SLVT share of a level's standard cells:
#   CHECK_DATABASE=build/vrc_bank/6_final.odb openroad -exit tests/layout/slvt_share.tcl
set limit 25.0
read_db $::env(CHECK_DATABASE)

# Taps, fill and decap are left out of the count, and so are macros and partitions.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || ![$inst isPlaced]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "FAIL slvt: no placed standard cells in $::env(CHECK_DATABASE)"
  exit 1
}

set share [expr {100.0 * $slvt / $cells}]
set result [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s slvt: %.1f%% (%d of %d cells), limit %.0f%%" $result $share $slvt $cells $limit]
exit [expr {$result eq "PASS" ? 0 : 1}]
