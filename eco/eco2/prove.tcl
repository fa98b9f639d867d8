# Proof of ECO 2's patch: the patched unit against the changed netlist's, and every other unit of
# the top against its base
# yosys -c eco/eco2/prove.tcl, with BASE_NETLIST, ECO_NETLIST, PATCHED_UNIT, UNIT and BANK_LIB set
yosys -import

set base_netlist $::env(BASE_NETLIST)
set eco_netlist $::env(ECO_NETLIST)
set patched_unit $::env(PATCHED_UNIT)
set unit $::env(UNIT)

# Cells, macros and the partition as boxes
# The logic cells get their functions again for the proofs, once the netlists are read.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set logic_libs [lsort [glob $lib_dir/asap7sc7p5t_*_LVT_SS_nldm_2*.lib.gz]]
foreach lib $logic_libs {
  read_liberty -lib $lib
}
read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach macro {fakeram7_64x28 fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty -lib $lib_dir/$macro.lib
}
read_liberty -lib $::env(BANK_LIB)

# Both netlists
# A unit's module is renamed SIDE_UNIT, UNIT being its instance with other characters than letters
# and digits as _, and the top SIDE_top. The base's copy of the patched unit is replaced by the
# patched netlist.
proc unit_name {instance} {
  return [regsub -all {[^A-Za-z0-9]} $instance _]
}
set units {}
foreach {side netlist} [list base $base_netlist eco $eco_netlist] {
  read_verilog $netlist
  yosys rename batna_vrc ${side}_top
  foreach line [split [tee -q -s result.string ls] "\n"] {
    set module [string trimleft [string trim $line] "\\"]
    if {[regexp {^vrc_\w+\$batna_vrc\.(.+)$} $module -> instance]} {
      if {$side eq "base"} {
        lappend units [unit_name $instance]
      }
      yosys rename "\\$module" ${side}_[unit_name $instance]
      chtype -map "\\$module" ${side}_[unit_name $instance] ${side}_top
    }
  }
}
set patched base_[unit_name $unit]
yosys delete $patched
read_verilog $patched_unit
yosys rename patched_unit $patched
splitnets -ports base_* eco_*

# Registers, clock gates, macros, partitions and units become pairs of ports named after their
# pins, so that each output of a miter is one register input, macro or unit input, or port.
# The units' own ports come first, so that their instances in the top then show all of them.
expose -evert base_*/t:DFFHQN* base_*/t:ICG* base_*/t:fake* eco_*/t:DFFHQN* eco_*/t:ICG* eco_*/t:fake*
expose -evert base_top/t:base_* base_top/t:vrc_bank eco_top/t:eco_* eco_top/t:vrc_bank
splitnets -ports base_* eco_*
foreach lib $logic_libs {
  read_liberty -overwrite -ignore_miss_func $lib
}

proc ports {module} {
  set names {}
  foreach line [split [tee -q -s result.string select -list $module/i:* $module/o:*] "\n"] {
    if {[regexp "^$module/(.+)$" [string trim $line] -> name]} {
      lappend names $name
    }
  }
  return $names
}
proc proved {signal value module} {
  return [regexp {SUCCESS!} [tee -q -s result.string sat -prove $signal $value -timeout 600 $module]]
}

# Each unit against the changed netlist's, the patched one first. The proof stops at the first
# unit that differs.
set failed 0
set order [concat [unit_name $unit] top [lsearch -all -inline -exact -not $units [unit_name $unit]]]
foreach name $order {
  set base_ports [ports base_$name]
  set eco_ports [ports eco_$name]
  foreach port $base_ports {
    if {[lsearch -exact $eco_ports $port] < 0} {
      error "$name: $port of the base is missing from the changed netlist"
    }
  }

  # A register that only the changed netlist has must be in the patch
  foreach port $eco_ports {
    if {[lsearch -exact $base_ports $port] < 0} {
      puts "$name: $port only in the changed netlist"
      incr failed
    }
  }
  if {$failed} {
    break
  }

  miter -equiv -flatten -make_outcmp base_$name eco_$name miter_$name
  set points {}
  # The trigger is 1 where any output differs, and each cmp_ output 1 where its pair agrees.
  if {![proved trigger 0 miter_$name]} {
    foreach port [ports miter_$name] {
      if {[regexp {^cmp_(.+)$} $port -> point] && ![proved "\\$port" 1 miter_$name]} {
        lappend points $point
      }
    }
  }
  puts "PROOF $name: [expr {[llength $points] ? "[llength $points] points differ: [lrange $points 0 9]" : "equal"}]"
  incr failed [llength $points]
  if {$failed} {
    break
  }
}
if {$failed} {
  error "the patched netlist differs from the changed one"
}
puts "PROOF PASS"
