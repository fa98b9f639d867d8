set build build/$::env(DESIGN)
source flow/common.tcl
load_design $build/1_synth.v

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Outline
set site asap7sc7p5t
set halo 2.0
if {$design eq "vrc_bank"} {
  # The core holds cells, taps and macros at 46%, 1:1.6 upright, once routed. Flops count at
  # their scan size, since the scan step swaps every one for SDFHx1 after this stage, and taps
  # and end caps take about 0.4% of the core. Placement, the clock tree and hold repair then
  # add 7%, as measured from this netlist to the tree in run cts-01 (6,985 to 7,478 um2 without
  # taps), so the derivation divides the grown area by 45.6%.
  set growth 1.07
  set scan_growth [expr {[master_area SDFHx1_ASAP7_75t_R] - [master_area DFFHQNx1_ASAP7_75t_R]}]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set area [expr {$area + [master_area [[$inst getMaster] getName]]}]
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
      set area [expr {$area + $scan_growth}]
    }
  }
  set core_area [expr {$area * $growth / (0.46 - 0.004)}]
  set core_width [expr {round(sqrt($core_area / 1.6) / 0.054) * 0.054}]
  set core_height [expr {round(1.6 * $core_width / 0.27) * 0.27}]
  puts [format "Core %.3f x %.3f um for %.0f um2 of cells and macros" $core_width $core_height $area]

  # The margin gives the edge rails room for their vias.
  set margin 0.54
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
} else {
  # Four banks in a row along the north, a spine for the shared logic below
  set bank_master [[ord::get_db] findMaster vrc_bank]
  set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
  set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
  set side_margin 10.0
  set north_margin 8.0
  set channel 10.0
  set spine 70.0
  set margin 0.54
  set die_width [expr {2 * $side_margin + 4 * $bank_width + 3 * $channel}]
  set die_height [expr {$spine + $halo + $bank_height + $north_margin}]
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# Routing layers
if {$design eq "vrc_bank"} {
  set_routing_layers -signal M2-M6 -clock M2-M6
} else {
  set_routing_layers -signal M2-M7 -clock M2-M7
}

source flow/macros.tcl
source flow/pins.tcl

# Taps and row cuts around the macros
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

report_design_area
write_db $build/2_1_floorplan.odb
