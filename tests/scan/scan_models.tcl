# Kit cell models for the scan shift simulation with layout delays:
#   tclsh tests/scan/scan_models.tcl OUTPUT_FOLDER MODEL...
lassign $argv folder
set models [lrange $argv 1 end]
file mkdir $folder

# Wires in front of a scan flop's clock and scan input
# Icarus's SDF wire delays (INTERCONNECT) made the partition's run over ten times longer, so these
# two wires are gates whose delays scan_sdf.tcl sets for each flop. The flop's function reads the
# delayed pins, while its timing checks keep delayed_CLK and delayed_SI, which Icarus drives as
# plain copies of the pins.
set wires "\t// Function\n\tparameter real CLOCK_RISE = 0.0, CLOCK_FALL = 0.0, SCAN_RISE = 0.0, SCAN_FALL = 0.0;\n"
append wires "\twire clock_pin, scan_pin;\n"
append wires "\tbuf #(CLOCK_RISE, CLOCK_FALL) clock_wire (clock_pin, CLK);\n"
append wires "\tbuf #(SCAN_RISE, SCAN_FALL) scan_wire (scan_pin, SI);\n"

set flops 0
foreach model $models {
  set channel [open $model]
  set text [read $channel]
  close $channel

  # The kit's models round delays to 10 ps
  regsub -all {`timescale 1ns/10ps\n} $text "`timescale 1ns/1ps\n" text

  set written ""
  while {[regexp -indices {\nmodule SDF\w+? \(QN, D, SE, SI, CLK\);.*?\nendmodule} $text range]} {
    lassign $range first last
    set module [string range $text $first $last]
    if {![regexp -indices {\n\t// Function\n.*?\n\t// Timing\n} $module function]} {
      puts stderr "no function section in a scan flop of $model"
      exit 1
    }
    set body [string range $module {*}$function]
    regsub -all {\mdelayed_CLK\M} $body clock_pin body
    regsub -all {\mdelayed_SI\M} $body scan_pin body
    regsub {^\n\t// Function\n} $body "\n$wires" body
    append written [string range $text 0 $first-1] [string range $module 0 [lindex $function 0]-1] $body \
      [string range $module [lindex $function 1]+1 end]
    set text [string range $text $last+1 end]
    incr flops
  }
  append written $text

  # Untimed twins
  # Cells off the clock and scan paths stay at zero delay in the simulation. Without a specify
  # block they run about a third faster.
  set untimed $written
  regsub -all {\n\tspecify\n.*?\tendspecify\n} $untimed "\n" untimed
  regsub -all {\nprimitive .*?\nendprimitive\n} $untimed "\n" untimed
  set renamed [regsub -all {\nmodule (\w+_ASAP7_75t_R)\M} $untimed "\nmodule \\1_untimed" untimed]
  if {$renamed != [regexp -all {\nmodule } $written] || [regexp {\mspecify\M} $untimed]} {
    puts stderr "untimed twins of $model incomplete"
    exit 1
  }

  set name [file rootname [file tail $model]]
  foreach {suffix content} [list "" $written _untimed $untimed] {
    set channel [open $folder/$name$suffix.v w]
    puts -nonewline $channel $content
    close $channel
  }
}
if {$flops == 0} {
  puts stderr "no scan flops among the models"
  exit 1
}
puts "$flops scan flop models with wires in $folder"
