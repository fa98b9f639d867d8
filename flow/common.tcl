# Libraries, wire parasitics and constraints for every OpenROAD stage
set design $::env(DESIGN)
set platform $::env(FLOW_HOME)/platforms/asap7

# The partition's views
# Every stage of the top reads the routed partition's abstract. The top's database then keeps its
# module hierarchy from the netlist to the end, which OpenROAD's read_spef needs to find the
# spine's cells; read from DEF to bring a newer abstract in, route-07's top had no hierarchy and
# 30,958 drivers without parasitics in its repair stage. The placed partition's abstract and trial
# views serve the early checks, which run before the partition is routed.
set bank_lef build/vrc_bank/vrc_bank.lef
set trial_lef build/vrc_bank/trial/vrc_bank.lef
set bank_lib_pattern build/vrc_bank/vrc_bank_%s.lib
if {[info exists ::env(BANK_VIEWS)]} {
  set bank_lib_pattern $::env(BANK_VIEWS)/vrc_bank_%s.lib
}
set sdc_file constraints/$design.sdc

set corners slow
if {[info exists ::env(CORNER)]} {
  set corners $::env(CORNER)
}

# Cells that no stage adds
# The fractional drives crowd the pins, DFFHQx4 and the asynchronous, negative-edge and latch
# cells have no scan twin, clock gates come only from the RTL, and flops stay RVT. SLVT is kept
# for timing repair, which frees it with unset_dont_use $slvt_cells and then sets $dont_use_cells
# again.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQN* DFFL* SDFL* DHL* DLL* ICG* SDFH*_ASAP7_75t_L}
set slvt_cells *_ASAP7_75t_SL

set macros {fakeram7_64x28 fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64}

# Routing layers of clock nets above the leaves; the leaves take the signal layers
set clock_layers [dict get {vrc_bank M4-M6 batna_vrc M6-M7} $design]

# The kit's Liberty warns of timing groups on outputs
suppress_message STA 1212

# Liberty by corner
# Cells come first, because the first library sets the units (ps and fF) that the SDC is written in.
# The macros have a typical view only, which stands in at every corner.
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set kit_corner [dict get {slow SS typical TT fast FF} $corner]
  set corner_option {}
  if {[llength $corners] > 1} {
    set corner_option [list -corner $corner]
  }
  foreach vt {LVT RVT SLVT} {
    foreach name [list AO_${vt}_${kit_corner}_nldm_211120.lib.gz INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz \
        OA_${vt}_${kit_corner}_nldm_211120.lib.gz SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz \
        SEQ_${vt}_${kit_corner}_nldm_220123.lib] {
      read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  foreach macro $macros {
    read_liberty {*}$corner_option $platform/lib/NLDM/$macro.lib
  }
  if {$design eq "batna_vrc"} {
    read_liberty {*}$corner_option [format $bank_lib_pattern $corner]
  }
}

# Every cell's supply pins, on cells placed now and on those that later stages add
proc supply_connections {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
}

# The design from a netlist or a database, with its cell choices, parasitics and constraints
proc load_design {input} {
  set extension [file extension $input]
  if {$extension eq ".v"} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
      read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $::macros {
      read_lef $::platform/lef/$macro.lef
    }
    if {$::design eq "batna_vrc"} {
      read_lef $::bank_lef
    }
    read_verilog $input
    link_design $::design
  } else {
    read_db $input
  }

  # Cell choices
  set_dont_use $::dont_use_cells
  set_dont_use $::slvt_cells

  # Wire parasitics
  source $::platform/setRC.tcl

  # Clock nets above the leaves are routed on M5 in the partition, at 19 ohm/um against the
  # platform's estimate of 51, and on M6 and M7 at the top.
  set_wire_rc -clock -layer [dict get {vrc_bank M5 batna_vrc M6} $::design]

  # M8 and M9 have no resistance in the technology LEF; these are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  read_design_sdc
}

# The design's constraints, in the flow's mode unless SIGNOFF_MODE names one
proc read_design_sdc {} {
  read_sdc $::sdc_file
}
