# Port budgets on the stage's parasitics
# The SDC counts every port budget from the register nearest the mean clock arrival, chosen when it
# is read. load_design reads it before any parasitics, when that choice rests on an unannotated
# tree, so each stage that times ports reads it again once its parasitics are in, as sign-off
# reads it after its extraction. The parasitics go in once more after it, because a load that the
# SDC sets after a SPEF is not timed until the SPEF is read again.
proc read_budgets {parasitics} {
  read_design_sdc
  uplevel #0 $parasitics
  set pin [lindex [at_mean_arrival clk] end]
  set means {}
  foreach corner $::corners {
    lappend means [format "%s %.1f ps" $corner [mean_clock_arrival clk $corner]]
  }
  return "port budgets count from [get_full_name $pin] (mean arrival [join $means {, }])"
}
