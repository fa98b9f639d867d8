# Delays of a level's final layout for the scan shift simulation, at one corner:
#   LEVEL=batna_vrc CORNER=FF NETLIST=... SPEF=... BANK_NETLIST=... BANK_SPEF=... OUTPUT=... sta -exit tests/scan/scan_sdf.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)
set output $::env(OUTPUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set banks {u_bank0 u_bank1 u_bank2 u_bank3}

# Cells of the corner, macros typical
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
foreach macro {fakeram7_64x28 fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# The netlists that the simulation reads, with fill and tap cells as empty boxes
if {$level eq "vrc_bank"} {
  read_verilog $::env(NETLIST)
} else {
  read_verilog $::env(BANK_NETLIST)
  read_verilog $::env(NETLIST)
}
link_design $level
read_spef $::env(SPEF)
if {$level eq "batna_vrc"} {
  foreach bank $banks {
    read_spef -path $bank $::env(BANK_SPEF)
  }
}

# Shift mode, so that scan_en is no constant and the scan paths keep their arcs
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
read_sdc constraints/$level.sdc

# Every driver with a load is annotated, or the SPEF belongs to another netlist
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    incr unannotated
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr unannotated
  }
}
if {$unannotated > 0} {
  puts "FAIL sdf/$level/$corner: $unannotated loaded drivers without parasitics"
  exit 1
}

# Cells that can change a shift
# With scan_en high every flop takes SI and every clock gate is open, so only the clock network,
# the flops and the cells between a flop's QN and the next SI or a scan_out port need delays. The
# rest of the logic stays at zero delay, which changes no flop and keeps the run short. Names are
# kept as the SDF writes them, and the level's own cells also as the netlist does.
sta::worst_slack_cmd max
set timed [dict create]
set own {}
proc keep_cell {cell} {
  set name [get_name $cell]
  set prefix [string range [get_full_name $cell] 0 end-[string length $name]]
  if {$prefix eq ""} {
    lappend ::own $name
  }
  dict set ::timed $prefix[string map {/ \\/ [ \\[ ] \\] . _} $name] 1
}
foreach pin [concat [get_pins -hierarchical */Y] [get_pins -hierarchical */GCLK]] {
  if {[sta::is_clock $pin]} {
    keep_cell [get_cells -of_objects $pin]
  }
}
set scan_ends [concat [get_pins -hierarchical */SI] [get_ports scan_out*]]
foreach cell [get_fanin -to $scan_ends -flat -only_cells -trace_arcs all] {
  if {[string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
    keep_cell $cell
  }
}
set channel [open $output.timed w]
puts $channel [join [lsort -unique $own] "\n"]
close $channel

# SDF for Icarus
# Icarus reads the middle value of each triple and takes every number in the annotated module's
# unit whatever the TIMESCALE, so each triple becomes the corner's one delay (the fast corner's
# early one, the slow corner's late one) in ns. Its SDF reader splits names at an escaped dot, so
# dots become underscores, as in the simulated netlist. It fails on COND and on timing checks, so a
# COND arc stays only where the cell has no plain one.
set raw $output.raw
write_sdf -divider / -digits 3 -no_timestamp -no_version $raw
set side [dict get {SS 2 FF 1} $corner]

proc delay_values {line {extra 0.0}} {
  set rebuilt ""
  set start 0
  foreach {range first second} [regexp -all -inline -indices {\(([-0-9.]+)::([-0-9.]+)\)} $line] {
    set value [expr {[string range $line {*}[lindex [list $first $second] $::side-1]] + $extra}]
    append rebuilt [string range $line $start [lindex $range 0]-1] [format "(%.6f)" [expr {$value / 1000.0}]]
    set start [expr {[lindex $range 1] + 1}]
  }
  return $rebuilt[string range $line $start end]
}

# A flop's place in the simulation, from its SDF name
proc verilog_path {instance} {
  set path scan_shift_tb.dut
  foreach part [regexp -all -inline {(?:[^/\\]|\\.)+} $instance] {
    set part [string map {\\ ""} $part]
    if {[regexp {^[A-Za-z_]\w*$} $part]} {
      append path .$part
    } else {
      append path ".\\$part "
    }
  }
  return $path
}

set in [open $raw]
set out [open $output w]
set parameters [open $output.v w]
fconfigure $in -buffersize 1048576
fconfigure $out -buffersize 1048576
puts $parameters "`timescale 1ns/1ps\nmodule scan_wires;"
set wires [dict create]
set cells 0
set flops 0
set found 0
set late_outputs 0
set cell {}
while {[gets $in line] >= 0} {
  set line [string map {\\. _} $line]

  # Header
  if {$cell eq {} && $line ne " (CELL"} {
    if {[regexp {^ \((VOLTAGE|PROCESS|TEMPERATURE) } $line]} continue
    if {[string match " (TIMESCALE *" $line]} {
      if {$line ne " (TIMESCALE 1ps)"} {
        puts "FAIL sdf/$level/$corner: unexpected time unit, $line"
        exit 1
      }
      set line " (TIMESCALE 1ns)"
    }
    puts $out $line
    continue
  }
  lappend cell $line
  if {$line ne " )"} continue

  # Wires, which the level's own entry holds and which come first
  # Icarus's wire delays (INTERCONNECT) made the partition's run over ten times longer. So a wire
  # into a scan flop's clock or scan input sets the delay of the gate that scan_models.tcl puts
  # there, and any other wire is added to the arcs of the cell that it feeds.
  regexp {^  \(CELLTYPE "(\S+)"\)$} [lindex $cell 1] -> cell_type
  regexp {^  \(INSTANCE ?(\S*)\)$} [lindex $cell 2] -> instance
  if {$cell_type eq $level} {
    foreach entry $cell {
      if {[regexp {^    \(INTERCONNECT \S+ (\S+) (.*)\)$} $entry -> sink values]
          && [regexp {^(.*[^\\])/([A-Za-z0-9_]+)$} $sink -> sink_instance pin]} {
        set edges {}
        foreach {triple first second} [regexp -all -inline {\(([-0-9.]+)::([-0-9.]+)\)} $values] {
          lappend edges [lindex [list $first $second] $side-1]
        }
        if {[llength $edges] == 1} {
          lappend edges [lindex $edges 0]
        }
        dict set wires [list $sink_instance $pin] $edges
      }
    }
    set cell {}
    continue
  }

  # One kit cell on the clock or a scan path
  if {![regexp {^(\S+)_ASAP7_75t_(L|SL|R)$} $cell_type -> function] || ![dict exists $timed $instance]} {
    set cell {}
    continue
  }
  incr found

  # Wires of a scan flop
  # A flop in the simulation samples SI at one instant, while the cell needs SI held until its
  # hold time after the clock edge, which differs for a rising and a falling SI. So the clock wire
  # is longer by the larger hold time, and the scan wire by the difference for each edge. Data
  # that changes inside the hold window is then taken by the simulation as well, and fails the
  # chain. QN is still timed from the clock pin, with the clock wire alone.
  if {[string match SDF* $function]} {
    set hold [dict create rise 0.0 fall 0.0]
    foreach entry $cell {
      if {[regexp {^    \(HOLD \((pos|neg)edge SI\) \((pos|neg)edge CLK\) \(([-0-9.]+)::([-0-9.]+)\)\)$} $entry \
          -> data_edge clock_edge first second]} {
        dict set hold [expr {$data_edge eq "pos" ? "rise" : "fall"}] [expr {max($first, $second)}]
      }
    }
    set window [expr {max([dict get $hold rise], [dict get $hold fall])}]
    set path [verilog_path $instance]
    foreach {pin parameter} {CLK CLOCK SI SCAN} {
      set edges {0.0 0.0}
      if {[dict exists $wires [list $instance $pin]]} {
        set edges [dict get $wires [list $instance $pin]]
      }
      foreach edge $edges transition {RISE FALL} {
        if {$pin eq "CLK"} {
          set delay [expr {$edge + $window}]
        } else {
          set delay [expr {$edge + $window - [dict get $hold [string tolower $transition]]}]
        }
        puts $parameters [format "  defparam %s.%s_%s = %.6f;" $path $parameter $transition \
          [expr {max(0.0, $delay) / 1000.0}]]
      }
    }
    foreach entry $cell {
      if {[regexp {^    \(IOPATH CLK \S+ (.*)\)$} $entry -> values]} {
        foreach value [regexp -all -inline {[-0-9.]+} $values] {
          if {$value < $window} {
            incr late_outputs
          }
        }
      }
    }
    incr flops
  }

  set timing_checks 0
  set condition 0
  set plain {}
  foreach entry $cell {
    if {[regexp {^    \(IOPATH (\S+) (\S+) } $entry -> from to]} {
      lappend plain "$from $to"
    }
  }
  foreach entry $cell {
    set extra 0.0
    if {[regexp {^ +\(IOPATH (\S+) } $entry -> from] && [dict exists $wires [list $instance $from]]} {
      set edges [lsort -real [dict get $wires [list $instance $from]]]
      set extra [lindex $edges [expr {$side == 1 ? 0 : "end"}]]
    }
    if {$timing_checks} {
      set timing_checks [expr {$entry ne "  )"}]
    } elseif {$entry eq "  (TIMINGCHECK"} {
      set timing_checks 1
    } elseif {[string match "    (COND *" $entry]} {
      set condition 1
    } elseif {$condition} {
      set condition 0
      if {[regexp {^     \(IOPATH (\S+) (\S+) (.*)\)\)$} $entry -> from to values] && "$from $to" ni $plain} {
        lappend plain "$from $to"
        puts $out [delay_values "    (IOPATH $from $to $values)" $extra]
      }
    } elseif {[regexp {^  \(CELLTYPE } $entry]} {
      puts $out "  (CELLTYPE \"${function}_ASAP7_75t_R\")"
      incr cells
    } else {
      puts $out [delay_values $entry $extra]
    }
  }
  set cell {}
}
puts $parameters "endmodule"
close $in
close $out
close $parameters
file delete $raw

# Every cell that should carry delays got them
if {$found != [dict size $timed]} {
  puts "FAIL sdf/$level/$corner: [expr {[dict size $timed] - $found}] of [dict size $timed] clock and scan cells not in the SDF"
  exit 1
}

# A hold time longer than the flop's clock to QN would delay its QN in the simulation
if {$late_outputs > 0} {
  puts "FAIL sdf/$level/$corner: $late_outputs clock to QN arcs shorter than their flop's hold time"
  exit 1
}
puts [format "PASS sdf/%s/%s: %d clock and scan cells with %s delays, %d of them scan flops" $level $corner \
  $cells [dict get {SS late FF early} $corner] $flops]
