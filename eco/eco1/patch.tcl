# Functional patch of ECO 1, found between the base's and the changed RTL's netlists
# yosys -c eco/eco1/patch.tcl, with BASE_NETLIST, ECO_NETLIST and PATCH_FILE set
yosys -import

set base_netlist $::env(BASE_NETLIST)
set eco_netlist $::env(ECO_NETLIST)
set patch_file $::env(PATCH_FILE)
set work [file dirname $patch_file]
file mkdir $work

# Cells as boxes
# The logic cells get their functions again for the proofs, once the netlist is written out.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set logic_libs [lsort [glob $lib_dir/asap7sc7p5t_*_LVT_SS_nldm_2*.lib.gz]]
foreach lib $logic_libs {
  read_liberty -lib $lib
}
foreach lib [list $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $lib_dir/fakeram7_64x28.lib \
    $lib_dir/fakeram_256x128.lib] {
  read_liberty -lib $lib
}
set state_cells {DFFHQN* ICG* fakeram*}

# Both netlists
# Every unit keeps its module, so registers, units and their ports match by name. A module is
# renamed SIDE_UNIT, UNIT being its instance with other characters than letters and digits as _.
proc unit_name {instance} {
  return [regsub -all {[^A-Za-z0-9]} $instance _]
}
set instances [dict create top ""]
foreach {side netlist} [list base $base_netlist eco $eco_netlist] {
  read_verilog $netlist
  foreach line [split [tee -q -s result.string ls] "\n"] {
    set module [string trimleft [string trim $line] "\\"]
    if {$module eq "vrc_bank"} {
      yosys rename vrc_bank ${side}_top
    } elseif {[regexp {^vrc_\w+\$vrc_bank\.(.+)$} $module -> instance]} {
      dict set instances [unit_name $instance] $instance
      yosys rename "\\$module" ${side}_[unit_name $instance]
      chtype -map "\\$module" ${side}_[unit_name $instance] ${side}_top
    }
  }
}
splitnets -ports base_* eco_*
write_table $work/eco_netlist.table

# Each unit against its base
# Flops, clock gates, macros and units become pairs of ports named after their pins, so that each
# output of the miter below is one register input, macro pin, unit input or port.
set boxes {}
foreach side {base eco} {
  lappend boxes ${side}_*/t:DFFHQN* ${side}_*/t:ICG* ${side}_*/t:fakeram* ${side}_top/t:${side}_*
}
expose -evert {*}$boxes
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
proc proved {signal module} {
  return [regexp {SUCCESS!} [tee -q -s result.string sat -prove $signal 0 $module]]
}

set changed [dict create]
dict for {unit instance} $instances {
  set base_ports [ports base_$unit]
  set eco_ports [ports eco_$unit]
  foreach name $base_ports {
    if {[lsearch -exact $eco_ports $name] < 0} {
      error "$unit: $name of the base is missing from the changed netlist"
    }
  }

  # A new register's pins get ports on the base side too, so that its D input counts as changed
  foreach name $eco_ports {
    if {[lsearch -exact $base_ports $name] >= 0} continue
    if {![regexp {^.+_reg\.(D|CLK|QN)$} $name]} {
      error "$unit: $name is new, and only registers may be"
    }
    add [expr {[string match *.QN $name] ? "-input" : "-output"}] $name 1 base_$unit
  }

  miter -equiv -flatten -make_outcmp base_$unit eco_$unit miter_$unit
  set points {}
  if {![proved trigger miter_$unit]} {
    foreach name [ports miter_$unit] {
      if {[regexp {^cmp_(.+)$} $name -> point] && ![proved "\\$name" miter_$unit]} {
        lappend points $point
      }
    }
  }
  puts "$unit: [llength $points] points changed"
  if {[llength $points]} {
    dict set changed $unit [lsort $points]
  }
}
puts $changed
