# Stand-alone SDC of one level, mode and corner: tclsh sdc.tcl SDC LEVEL MODE CORNER ARRIVAL OUTPUT
lassign $argv sdc_file level mode corner arrival_file output
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1

set file [open $arrival_file]
set arrival [read $file]
close $file

set file [open $sdc_file]
set sdc_lines [split [read $file] "\n"]
close $file

# The project's SDC runs here with every SDC command recorded as text, and the port delays that it
# places at the register nearest the mean clock arrival get that register's measured arrival as a
# number. The result needs neither sign-off's helper nor a reference pin.
set lines {}
set labelled {}

# Comment above a command
# A command copies the first line of the comment block above it, once, so the output keeps the
# project's labels. Variable settings and an enclosing if may stand between them.
proc label {} {
  set line ""
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [dict get $frame file] eq [file normalize $::sdc_file]} {
      set line [dict get $frame line]
      break
    }
  }
  if {$line eq ""} {
    return
  }
  set number [expr {$line - 2}]
  while {$number >= 0 && [regexp {^\s*(set|if) } [lindex $::sdc_lines $number]]} {
    incr number -1
  }
  set first ""
  while {$number >= 0 && [string match "#*" [string trim [lindex $::sdc_lines $number]]]} {
    set first $number
    incr number -1
  }
  if {$first eq "" || $first in $::labelled} {
    return
  }
  lappend ::labelled $first
  lappend ::lines "" [string trim [lindex $::sdc_lines $first]]
}

proc emit {command arguments} {
  label
  set words [list $command]
  foreach argument $arguments {
    if {[string index $argument 0] eq "\["} {
      lappend words $argument
    } else {
      lappend words [list $argument]
    }
  }
  lappend ::lines [join $words " "]
}

# Object queries stay text
foreach command {get_ports get_clocks get_pins get_cells get_lib_cells} {
  proc $command {args} "return \"\\\[$command \[list {*}\$args\]\\]\""
}
foreach command {all_inputs all_outputs all_clocks current_design} {
  proc $command {} "return {\[$command\]}"
}

# Port names of a query
proc port_names {query} {
  switch -regexp -matchvar match -- $query {
    {^\[all_inputs\]$} {
      return [dict get $::arrival input]
    }
    {^\[all_outputs\]$} {
      return [dict get $::arrival output]
    }
    {^\[get_ports (.*)\]$} {
      set names {}
      foreach pattern [lindex $match 1 0] {
        set pattern [string map {[ {\[} ] {\]}} $pattern]
        foreach name [concat [dict get $::arrival input] [dict get $::arrival output]] {
          if {[string match $pattern $name]} {
            lappend names $name
          }
        }
      }
      return $names
    }
  }
  error "no port list for $query"
}

# Ports of the first query that are not in the second, a whole bus as bus[*]
proc delete_from_list {list remove} {
  set removed [port_names $remove]
  set kept {}
  foreach name [port_names $list] {
    if {$name ni $removed} {
      lappend kept $name
    }
  }
  set all [concat [dict get $::arrival input] [dict get $::arrival output]]
  set patterns {}
  foreach name $kept {
    if {![regexp {^(.*)\[[0-9]+\]$} $name -> bus]} {
      lappend patterns $name
      continue
    }
    set bits [lsearch -all -inline -glob $all "[string map {[ {\[} ] {\]}} $bus]\\\[*\\\]"]
    set whole 1
    foreach bit $bits {
      if {$bit ni $kept} {
        set whole 0
      }
    }
    set pattern [expr {$whole ? "$bus\[*\]" : $name}]
    if {$pattern ni $patterns} {
      lappend patterns $pattern
    }
  }
  return "\[get_ports [list $patterns]\]"
}

# Sign-off's helper
rename source tcl_source
proc source {file} {
  if {![string match /opt/signoff/* $file]} {
    error "$file: the hand-off SDC takes no other file"
  }
}
proc at_mean_arrival {clock} {
  return [list -clock $clock -reference_pin mean_arrival]
}

foreach command {create_clock set_clock_uncertainty set_propagated_clock set_timing_derate set_case_analysis
    set_driving_cell set_load set_max_transition} {
  proc $command {args} "emit $command \$args"
}

# Port delays
# The reference register's late arrival goes into -max delays and its early one into -min, as
# OpenSTA reads a reference pin. An input delay adds the arrival and an output delay subtracts it.
proc port_delay {command arguments} {
  set words {}
  set referenced 0
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word eq "-reference_pin"} {
      incr index
      set referenced 1
      continue
    }
    lappend words $word
  }
  if {$referenced} {
    set side [expr {"-max" in $words ? "late" : ("-min" in $words ? "early" : "")}]
    if {$side eq ""} {
      error "$command names neither -max nor -min: $arguments"
    }
    set shift [dict get $::arrival $side]
    if {[info exists ::env(HANDOFF_SDC_FAULT)]} {
      set shift 0
    }
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set position [lsearch -regexp $words {^-?[0-9.]+$}]
    set value [expr {[lindex $words $position] + $sign * $shift}]
    lset words $position [format %.3f $value]
  }
  emit $command $words
}
proc set_input_delay {args} {
  port_delay set_input_delay $args
}
proc set_output_delay {args} {
  port_delay set_output_delay $args
}

tcl_source $sdc_file

set kit [dict get {slow {SS, 0.63 V, 100 C} typical {TT, 0.70 V, 25 C} fast {FF, 0.77 V, 0 C}} $corner]
set file [open $output w]
puts $file "# $level constraints in $mode mode at the $corner corner ($kit), in ps and fF"
puts $file "# Generated by flow/handoff/sdc.tcl from constraints/$level.sdc and the final database."
puts $file "# Port delays count from the clock's arrival at [dict get $arrival pin], the register nearest"
puts $file "# the mean arrival ([dict get $arrival mean] ps), taken late ([dict get $arrival late] ps) for -max delays and early"
puts $file "# ([dict get $arrival early] ps) for -min delays."
puts $file "current_design $level"
puts $file [join $lines "\n"]
close $file
