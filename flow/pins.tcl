proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

if {$design eq "vrc_bank"} {
  # Signal pins on the south edge between the data macros, one stretch per
  # interface in proportion to its width, write at the west and read at the east
  set interfaces {
    write {vw_* vd_*}
    lookup {lk_*}
    result {lr_*}
    release {rl_*}
    control {rst_n scan_*}
    read {vr_* rr_*}
  }
  set channel_west [expr {$core_lx + $data_width + $halo}]
  set channel_east [expr {$core_ux - $data_width - $halo}]
  set total 0
  dict for {interface patterns} $interfaces {
    incr total [llength [port_names $patterns]]
  }
  set start $channel_west
  dict for {interface patterns} $interfaces {
    set names [port_names $patterns]
    set end [expr {$start + ($channel_east - $channel_west) * [llength $names] / $total}]
    set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" $start $end]
    set start $end
  }

  # Clock at the middle of the north edge, below the top's trunk
  place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] $die_height] \
    -pin_size {0.024 0.4} -force_to_die_boundary

  place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 1 -min_distance_in_tracks
} else {
  # Interfaces by edge, within the spine's height on the west and east
  set spine_top [expr {$spine - 2.0}]
  set_io_pin_constraint -pin_names [port_names {pt_* rst_n scan_en scan_in*}] \
    -region [format "left:2.0-%.3f" $spine_top]
  set_io_pin_constraint -pin_names [port_names {pa_* fr_* fd_* rel_* scan_out*}] \
    -region [format "right:2.0-%.3f" $spine_top]

  # Dispatch and write-back in the south middle, between banks 1 and 2
  set south_west [lindex $bank_centers 1]
  set south_east [lindex $bank_centers 2]
  set_io_pin_constraint -pin_names [port_names {ds_* wb_*}] \
    -region [format "bottom:%.3f-%.3f" $south_west $south_east]

  # Clock at the northwest corner, in the north margin where the trunk starts
  place_pin -pin_name clk -layer M4 -location [list 0 [expr {$die_height - $north_margin / 2}]] \
    -pin_size {0.4 0.024} -force_to_die_boundary

  place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 1 -min_distance_in_tracks
}
