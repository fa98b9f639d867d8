# Functional patch of ECO 1, found between the base's netlist and the changed RTL's
# yosys -c eco/eco1/patch.tcl, with BASE_NETLIST, ECO_NETLIST, ECO_UNITS and PATCH_FILE set
yosys -import

set base_netlist $::env(BASE_NETLIST)
set eco_netlist $::env(ECO_NETLIST)
set patch_file $::env(PATCH_FILE)
set work [file dirname $patch_file]
file mkdir $work

# Cells as boxes
# The logic cells get their functions back for the proofs, once the netlists' tables are written.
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
proc is_state {type} {
  foreach pattern $::state_cells {
    if {[string match $pattern $type]} {
      return 1
    }
  }
  return 0
}

# Both netlists
# Synthesis keeps every unit a module, so units, registers and unit ports match by name, while
# gate and net names differ between runs. A module is renamed SIDE_UNIT, where UNIT is its
# instance with every character but letters and digits made _.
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
      set unit [unit_name $instance]
      dict set instances $unit $instance
      yosys rename "\\$module" ${side}_$unit
      chtype -map "\\$module" ${side}_$unit ${side}_top
    }
  }
}
splitnets -ports base_* eco_*

# Connectivity of both netlists
# Each row holds module, cell, cell type, pin, direction and net; a bus pin's net is a list, most
# significant bit first.
write_table $work/netlists.table
set file [open $work/netlists.table]
set rows [split [string trim [read $file]] "\n"]
close $file
proc net_name {text} {
  return [string trimleft $text "\\"]
}
foreach row $rows {
  lassign [split $row "\t"] module cell type pin direction net
  if {![string match base_* $module] && ![string match eco_* $module]} continue
  if {$direction in {pi po}} {
    set ports($module,$direction,$cell) [net_name $net]
    lappend port_names($module,$direction) $cell
    continue
  }
  if {![info exists types($module,$cell)]} {
    lappend cells($module) $cell
  }
  set types($module,$cell) $type
  set bits [list $pin [net_name $net]]
  if {[string match "\{*" $net]} {
    set nets [lmap bit [string trim $net "{} "] {net_name $bit}]
    set width [llength $nets]
    set bits {}
    for {set index 0} {$index < $width} {incr index} {
      lappend bits $pin\[$index\] [lindex $nets [expr {$width - 1 - $index}]]
    }
  }
  foreach {bit net} $bits {
    lappend pins($module,$cell) $bit $net
    if {$direction eq "in"} {
      lappend loads($module,$net) [list $cell $bit]
    } else {
      set drivers($module,$net) [list $cell $bit]
    }
  }
}

design -save netlists

# Proofs of each unit against its base
# Flops, clock gates, macros and units become pairs of ports named after their pins, and only
# ports keep their names, so that each register input, macro pin and unit output is proved on
# its cone. A proof may assume the outputs that the unit reads internally, so every output that
# fails is left unmatched in a further round, until no other output fails.
proc ports {module} {
  set names {}
  foreach line [split [tee -q -s result.string select -list $module/i:* $module/o:*] "\n"] {
    if {[regexp "^$module/(.+)$" [string trim $line] -> name]} {
      lappend names $name
    }
  }
  return $names
}
proc prove {units} {
  set boxes {}
  foreach side {base eco} {
    lappend boxes ${side}_*/t:DFFHQN* ${side}_*/t:ICG* ${side}_*/t:fakeram* ${side}_top/t:${side}_*
  }
  expose -evert {*}$boxes
  foreach lib $::logic_libs {
    read_liberty -overwrite -ignore_miss_func $lib
  }
  flatten -wb base_* eco_*

  set changed [dict create]
  foreach unit $units {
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
    foreach side {base eco} {
      yosys rename -hide ${side}_$unit/w:* ${side}_$unit/i:* ${side}_$unit/o:* %d
    }

    set failed {}
    set unmatched {}
    while 1 {
      set file [open $::work/unmatched.txt w]
      puts $file [join $unmatched "\n"]
      close $file
      equiv_make -blacklist $::work/unmatched.txt base_$unit eco_$unit equiv_$unit
      equiv_simple equiv_$unit
      set status [tee -q -s result.string equiv_status equiv_$unit]
      delete equiv_$unit
      set round {}
      set inner 0
      foreach line [split $status "\n"] {
        if {![string match "*Unproven*" $line]} continue
        if {[regexp {Unproven \$equiv \S+: \\(\S+)_gold(?: \[(\d+)\])? } $line -> name bit]} {
          lappend failed [expr {$bit eq "" ? $name : "$name\[$bit\]"}]
          lappend round $name
        } else {
          incr inner
        }
      }
      if {![llength $round]} {
        if {$inner} {
          error "$unit: $inner points inside the logic failed, with no port left to blame"
        }
        break
      }
      lappend unmatched {*}[lsort -unique $round]
    }
    regexp {Of those cells (\d+) are proven} $status -> proven
    puts "$unit: $proven points proved equal, [llength $failed] changed"
    if {[llength $failed]} {
      dict set changed $unit [lsort -unique $failed]
    }
  }
  return $changed
}

# Changed points
# Only the units that ECO_UNITS names may change; any other is a fault of the netlists.
set changed [prove [dict keys $instances]]
dict for {unit points} $changed {
  puts "$unit changed: $points"
  if {$unit ni $::env(ECO_UNITS)} {
    error "$unit changed ([llength $points] points), outside the ECO's units $::env(ECO_UNITS)"
  }
}

# Changed points, given the changed unit outputs
# The patch drives a changed unit output's net anew, and the rest of the unit keeps its base logic
# behind that net. A point that this logic still gets wrong is patched too; a unit output among
# them joins the driven ones, and the proof runs again.
set patched [dict create]
dict for {unit points} $changed {
  set outputs [lmap point $points {
    expr {[info exists ports(eco_$unit,po,$point)] ? $point : [continue]}
  }]
  while 1 {
    design -load netlists
    foreach side {base eco} {
      set module ${side}_$unit
      foreach port $outputs {
        set net $ports($module,po,$port)
        if {![info exists loads($module,$net)]} continue
        set cut cut_[lsearch -exact [lsort $port_names(eco_$unit,po)] $port]
        add -input $cut 1 $module
        yosys cd $module
        foreach load $loads($module,$net) {
          lassign $load cell pin
          if {[string match {*\[*} $pin]} {
            error "$module: $port reaches the bus pin $cell/$pin"
          }
          connect -port $cell $pin $cut
        }
        yosys cd ..
      }
    }
    set points [dict get [prove [list $unit]] $unit]
    set more [lmap point $points {
      expr {[info exists ports(eco_$unit,po,$point)] && $point ni $outputs ? $point : [continue]}
    }]
    if {![llength $more]} break
    lappend outputs {*}$more
  }
  dict set patched $unit $points
  puts "$unit patched: $points"
}

# Patch
# For each patched point, the changed netlist's logic in front of it, back to nets that the routed
# database already has: register, clock gate and macro outputs, unit inputs, unit outputs (the
# changed ones are driven anew), and nets that also reach an unchanged register, gate or macro pin,
# whose function is proved the same in both netlists.
set file [open $patch_file w]
puts $file "# ECO 1 patch of the routed partition, written by eco/eco1/patch.tcl"
dict for {unit points} $patched {
  set module eco_$unit
  set prefix [dict get $instances $unit]
  set parent ""
  if {$prefix ne ""} {
    set parent [dict create {*}$pins(eco_top,$prefix)]
    append prefix /
  }
  puts $file [list unit $unit]

  # Unit ports by net, named as the database names them
  foreach direction {pi po} {
    foreach port $port_names($module,$direction) {
      set outside [expr {$parent eq "" ? $port : [dict get $parent $port]}]
      set port_nets($direction,$ports($module,$direction,$port)) [list $port $outside]
    }
  }

  # New registers
  foreach cell $cells($module) {
    if {[is_state $types($module,$cell)] && ![info exists types(base_$unit,$cell)]} {
      puts $file [list register $prefix$cell $types($module,$cell)]
    }
  }

  # Endpoints
  set starts {}
  foreach point $points {
    if {[info exists ports($module,po,$point)]} {
      set net $ports($module,po,$point)
      puts $file [list endpoint $prefix$net net [lindex $port_nets(po,$net) 1]]
      lappend starts $net
      continue
    }
    if {![regexp {^(.+)\.([^.]+)$} $point -> cell pin] || ![info exists types($module,$cell)]} {
      error "$unit: $point is neither a unit output nor a cell pin"
    }
    set net [dict get $pins($module,$cell) $pin]
    if {$pin eq "CLK"} {
      if {$net ne $ports($module,pi,clk)} {
        error "$unit: $point is clocked by $net, not by the unit's clock"
      }
      puts $file [list clock $prefix$cell $pin]
      continue
    }
    puts $file [list endpoint $prefix$net pin $prefix$cell $pin]
    lappend starts $net
  }

  # Cones
  proc reference {net start} {
    upvar module module prefix prefix port_nets port_nets unit unit
    if {[info exists ::drivers($module,$net)]} {
      lassign $::drivers($module,$net) cell pin
      if {[is_state $::types($module,$cell)]} {
        return [list driver $prefix$cell $pin]
      }
    }
    if {[info exists port_nets(pi,$net)]} {
      return [list net [lindex $port_nets(pi,$net) 1]]
    }
    if {[info exists port_nets(po,$net)] && $net ne $start} {
      return [list net [lindex $port_nets(po,$net) 1]]
    }
    if {[info exists ::loads($module,$net)] && ![info exists port_nets(po,$net)]} {
      foreach load $::loads($module,$net) {
        lassign $load cell pin
        if {[is_state $::types($module,$cell)] && [info exists ::types(base_$unit,$cell)] \
            && "$cell.$pin" ni [dict get $::changed $unit] && $pin ni {CLK clk}} {
          return [list load $prefix$cell $pin]
        }
      }
    }
    if {![info exists ::drivers($module,$net)]} {
      error "$module: $net has no driver"
    }
    return {}
  }
  set aliases [dict create]

  # Synthesis buffers are left out: their loads take the buffer's input, and repair buffers the
  # patch's nets on the layout instead.
  proc through_buffers {net} {
    upvar module module
    while {[info exists ::drivers($module,$net)]} {
      lassign $::drivers($module,$net) cell pin
      if {![string match BUF* $::types($module,$cell)]} break
      set net [dict get $::pins($module,$cell) A]
    }
    return $net
  }
  set copied {}
  set cuts [dict create]
  foreach start $starts {
    set queue [list $start]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {[dict exists $cuts $net]} continue
      set found [reference $net $start]
      if {[llength $found]} {
        dict set cuts $net $found
        continue
      }
      set cell [lindex $drivers($module,$net) 0]
      if {[string match BUF* $types($module,$cell)]} {
        dict set aliases $net [through_buffers $net]
        lappend queue [through_buffers $net]
        continue
      }
      if {$cell in $copied} continue
      lappend copied $cell
      foreach {pin input} $pins($module,$cell) {
        if {[lsearch -exact $loads($module,$input) [list $cell $pin]] >= 0} {
          lappend queue $input
        }
      }
    }
  }
  dict for {net alias} $aliases {
    puts $file [list alias $prefix$net $prefix$alias]
  }
  dict for {net found} $cuts {
    puts $file [list cut $prefix$net {*}$found]
  }
  set counts [dict create]
  foreach cell [lsort $copied] {
    set connections {}
    foreach {pin net} $pins($module,$cell) {
      lappend connections $pin $prefix$net
    }
    puts $file [list cell $prefix$cell $types($module,$cell) $connections]
    dict incr counts $types($module,$cell)
  }
  puts "$unit: [llength $copied] cells to copy, [dict size $cuts] nets to reuse"
  dict for {type count} $counts {
    puts [format "  %-24s %3d" $type $count]
  }
}
close $file
