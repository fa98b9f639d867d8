proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# Pins evenly from START to END along one edge, in the order given, taking the layers in turn,
# each on the nearest track of its layer. The pin placer packs each interface close to the logic
# that it sees at the floorplan, up to 11 pins a micron, which overflowed global routing at both
# levels, so pins are placed one by one.
proc spread_pins {names edge start end layers} {
  set block [ord::get_db_block]
  set spacing [expr {($end - $start) / [llength $names]}]
  set position [expr {$start + $spacing / 2}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set width [ord::dbu_to_microns [$tech_layer getWidth]]
    set grid [$block findTrackGrid $tech_layer]
    if {$edge eq "bottom"} {
      lassign [$grid getGridPatternX 0] origin count step
    } else {
      lassign [$grid getGridPatternY 0] origin count step
    }
    set origin [ord::dbu_to_microns $origin]
    set step [ord::dbu_to_microns $step]
    set track [expr {$origin + round(($position - $origin) / $step) * $step}]
    switch $edge {
      bottom { set location [list $track 0]; set size [list $width 0.4] }
      left { set location [list 0 $track]; set size [list 0.4 $width] }
      right { set location [list $::die_width $track]; set size [list 0.4 $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $spacing}]
    incr index
  }
}

if {$design eq "vrc_bank"} {
  # Signal pins along the whole south edge on M5, about 0.16 um apart. Each data macro's half of
  # the two vertex buses sits below it, write and read bits alternating, and the control
  # interfaces lie between them, so no 128-bit half crosses the channel. M3 stays free for the
  # port registers below the pins.
  proc bus_bits {bus low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend names "$bus\[$bit\]"
    }
    return $names
  }
  proc interleave {first second} {
    set names {}
    foreach a $first b $second {
      lappend names $a $b
    }
    return $names
  }
  set pins [concat \
    [interleave [bus_bits vw_data 0 127] [bus_bits rr_data 0 127]] \
    [port_names {vw_valid vw_slot* vd_*}] \
    [port_names {lk_*}] \
    [port_names {lr_*}] \
    [port_names {rl_*}] \
    [port_names {rst_n scan_*}] \
    [port_names {vr_* rr_valid rr_slot*}] \
    [interleave [bus_bits vw_data 128 255] [bus_bits rr_data 128 255]]]
  spread_pins $pins bottom $core_lx $core_ux M5

  # Clock at the middle of the north edge, below the top's trunk
  place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] $die_height] \
    -pin_size {0.024 0.4} -force_to_die_boundary

} else {
  # Interfaces by edge, within the spine's height on the west and east, M4 and M6 in turn
  set spine_top [expr {$spine - 2.0}]
  spread_pins [port_names {pt_* rst_n scan_en scan_in*}] left 2.0 $spine_top {M4 M6}
  spread_pins [port_names {pa_* fr_* fd_* rel_* scan_out*}] right 2.0 $spine_top {M4 M6}

  # Dispatch and write-back in the south middle, between banks 1 and 2
  spread_pins [port_names {ds_* wb_*}] bottom [lindex $bank_centers 1] [lindex $bank_centers 2] M5

  # Clock at the northwest corner, in the north margin where the trunk starts
  place_pin -pin_name clk -layer M4 -location [list 0 [expr {$die_height - $north_margin / 2}]] \
    -pin_size {0.4 0.024} -force_to_die_boundary
}
