# The base top's routed database with ECO 1's partition abstract in place of the base's
# BASE_DEF, BANK_LEF and OUTPUT name the files. The top's cells, wires and grid come from the
# base's DEF as they are.
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x28 fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_lef $::env(BANK_LEF)
read_def $::env(BASE_DEF)

# Every partition must take the new abstract
set block [ord::get_db_block]
set banks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vrc_bank"} {
    incr banks
  }
}
if {$banks != 4} {
  error "$banks partitions in the database, not 4"
}
write_db $::env(OUTPUT)
