proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

set core [[ord::get_db_block] getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set site_width 0.054
set row_height 0.27

if {$design eq "vrc_bank"} {
  # Data macros against the west and east edges, pins facing each other across the channel,
  # low half west. They stand on a strip along the south edge that holds the port registers,
  # so that the 648 signal pins can spread over the whole edge. With the macros on the edge
  # and the pins in the channel between them, detailed routing left 6,200 of its 8,300
  # violations in the southern 10 um after two rounds (run route-01).
  set port_strip 10.26
  lassign [master_size fakeram_256x128] data_width data_height
  set data_y [expr {$core_ly + $port_strip}]
  foreach half {low high} {
    set data_$half [lindex [instances_of fakeram_256x128] [lsearch [instances_of fakeram_256x128] *u_$half.*]]
  }
  place_macro -macro_name $data_low -location [list $core_lx $data_y] -orientation MY
  place_macro -macro_name $data_high -location [list [expr {$core_ux - $data_width}] $data_y] -orientation R0

  # Tag ways as a 2 x 2 block in the north, back to back with pins facing out,
  # centered between the data macros' tops and the core's top
  lassign [master_size fakeram7_64x28] tag_width tag_height
  set ways [instances_of fakeram7_64x28]
  set block_x [snap [expr {($core_lx + $core_ux) / 2 - $tag_width}] $site_width]
  set block_y [snap [expr {($data_y + $data_height + $core_uy) / 2 - $tag_height}] $row_height]
  set east_x [expr {$block_x + ceil($tag_width / $site_width) * $site_width}]
  set upper_y [expr {$block_y + ceil($tag_height / $row_height) * $row_height}]
  place_macro -macro_name [lindex $ways 0] -location [list $block_x $block_y] -orientation R0
  place_macro -macro_name [lindex $ways 1] -location [list $block_x $upper_y] -orientation R0
  place_macro -macro_name [lindex $ways 2] -location [list $east_x $block_y] -orientation MY
  place_macro -macro_name [lindex $ways 3] -location [list $east_x $upper_y] -orientation MY
} else {
  # Banks in a row along the north, west to east
  set bank_y [expr {$die_height - $north_margin - $bank_height}]
  set bank_centers {}
  set index 0
  foreach bank [instances_of vrc_bank] {
    set bank_x [expr {$side_margin + $index * ($bank_width + $channel)}]
    place_macro -macro_name $bank -location [list $bank_x $bank_y] -orientation R0
    lappend bank_centers [expr {$bank_x + $bank_width / 2}]
    incr index
  }

  # Miss queues on the spine's south edge, each below its bank, pins facing the
  # dispatch logic in the middle
  lassign [master_size fakeregfile_64x64] queue_width queue_height
  set die_center [expr {$die_width / 2}]
  foreach queue [instances_of fakeregfile_64x64] center $bank_centers {
    set queue_x [snap [expr {$center - $queue_width / 2}] $site_width]
    set orientation [expr {$center < $die_center ? "MY" : "R0"}]
    place_macro -macro_name $queue -location [list $queue_x $core_ly] -orientation $orientation
  }

  # Ordered queue at the east end, pins west towards the ready map, leaving a
  # column for the east port registers
  lassign [master_size fakeregfile_128x64] order_width order_height
  set order [instances_of fakeregfile_128x64]
  set order_x [snap [expr {$core_ux - $side_margin - $order_width}] $site_width]
  place_macro -macro_name $order -location [list $order_x $core_ly] -orientation R0

  # Keep global placement out of the channels and margins around the banks;
  # clock and repair buffers may still be legalized there
  create_blockage -soft -region [list $core_lx [expr {$bank_y - $halo}] $core_ux $core_uy]
}

# Macros stay put through placement
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
