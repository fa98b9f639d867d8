set build build/$::env(DESIGN)
source flow/common.tcl
load_design $build/2_2_scan.odb

# Supplies
supply_connections
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and the partition's own straps; the M6 straps are the bank's
# supply pins, which the top reaches from M7
if {$design eq "vrc_bank"} {
  define_pdn_grid -name core -voltage_domains CORE -pins M6
} else {
  define_pdn_grid -name core -voltage_domains CORE -pins M9
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Top mesh over the banks and the spine. The cut pitches keep the V6 and V8
# arrays at the deck's spacing, which the default arrays break.
# M8 and M9 carry no signals, so they are dense. The 5.4 um pitch keeps every
# bump feed point in the sign-off configuration on a strap of its own net.
if {$design eq "batna_vrc"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 4.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 4.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # Banks: M7 straps at twice the core density drop onto their M6 supply pins,
  # since most of the top's current enters there. A halo of 1 um keeps the core
  # M5 straps over the last row below each bank.
  define_pdn_grid -name banks -macro -cells vrc_bank -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
  add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
  add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid banks -layers {M7 M8}
}

# SRAMs and register files
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "vrc_bank"} {
    lappend sram_masters [$master getName]
  }
}

# M5 straps of their own cross the M4 rails every 1.08 um, clear of the pin
# edge, and meet the core M6 straps above. The small halo keeps the grids of
# the abutting tag macros from trimming each other.
define_pdn_grid -name srams -macro -cells [lsort -unique $sram_masters] -voltage_domains CORE \
  -halo {0.2 0.2 0.2 0.2}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# Register files at the top: M7 straps over each one carry its current up to M8
if {$design eq "batna_vrc"} {
  add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 0.4 -pitch 2.16 -offset 0.6
  add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid srams -layers {M7 M8}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_3_pdn.odb
