# Timing view of one level at one corner, and at the slow corner also its abstract and netlists
# Each corner runs in a session of its own: with several corners loaded, the fast view got the
# slow corner's clock-to-output.
set ::clock_tree_built 1
set source $::env(HANDOFF_SOURCE)
set output $::env(HANDOFF_OUTPUT)
source flow/common.tcl
if {[llength $corners] != 1} {
  error "views.tcl writes one corner a run, not $corners"
}
read_db $source/6_final.odb
read_spef $source/6_final.spef

# Constraints without port drivers or case analysis
# write_timing_model would count a driver's delay into every arc of its port, and a scan_en held
# at 0 would leave the scan ports without arcs for the shift mode.
set file [open $::env(HANDOFF_SDC)]
set constraints {}
foreach line [split [read $file] "\n"] {
  if {![regexp {^(set_driving_cell|set_case_analysis) } $line]} {
    lappend constraints $line
  }
}
close $file
set file [open $output/work/${design}_$corners.view.sdc w]
puts $file [join $constraints "\n"]
close $file
read_sdc $output/work/${design}_$corners.view.sdc

# The model counts source latency into its arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corners -cell_name $design $output/${design}_$corners.lib

if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $output/$design.lef

  # Netlists, with every cell and its supply pins, and without the cells that have no logic
  write_verilog -include_pwr_gnd $output/${design}_pg.v
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $output/$design.v
}
