# Figures of ECO 2's reports, in ps
# Misses are counted in report_check_types, since sta::max_fanout_violation_count crashes on the top.
proc misses {check} {
  sta::redirect_string_begin
  report_check_types -$check -violators
  return [regexp -all {VIOLATED} [sta::redirect_string_end]]
}

proc figures_header {} {
  return [format "%-16s %6s %6s %6s %10s %10s %10s" stage slew cap fanout "fast hold" "hold ends" "slow setup"]
}

proc figures {stage} {
  return [format "%-16s %6d %6d %6d %10.1f %10d %10.1f" $stage \
    [misses max_slew] [misses max_capacitance] [misses max_fanout] \
    [sta::worst_slack -min -scene fast] [sta::endpoint_violation_count min] \
    [sta::worst_slack -max -scene slow]]
}

# Slack at the register inputs that the ECO changed
proc endpoint_lines {endpoints} {
  set lines [list [format "%-40s %10s %10s" "changed register input" "setup" "hold"]]
  foreach pin $endpoints {
    set sta_pin [sta::find_pin $pin]
    lappend lines [format "%-40s %10.1f %10.1f" $pin [get_property $sta_pin slack_max] \
      [get_property $sta_pin slack_min]]
  }
  return $lines
}
