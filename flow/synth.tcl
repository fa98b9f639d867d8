# Synthesis of one level: yosys -c flow/synth.tcl, with DESIGN set
yosys -import

set design $::env(DESIGN)
set build build/$design
file mkdir $build

# Slow-corner Liberty: LVT logic, RVT flops and clock gates, the macros as black boxes
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set logic_libs [lsort [glob $lib_dir/asap7sc7p5t_*_LVT_SS_nldm_2*.lib.gz]]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set macro_libs {}
foreach macro {fakeram7_64x28 fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
  lappend macro_libs $lib_dir/$macro.lib
}
foreach lib [concat $logic_libs [list $flop_lib] $macro_libs] {
  read_liberty -lib $lib
}

# RTL
# The top sees each bank as a black box with the bank's own ports; the bank is hardened on its own.
set blackboxes {}
if {$design eq "batna_vrc"} {
  set blackboxes {--blackboxed-module vrc_bank}
}
read_slang --top $design --keep-hierarchy --ignore-assertions -y rtl --libext .sv \
  {*}$blackboxes rtl/vrc_pkg.sv rtl/$design.sv
hierarchy -check -top $design

# The banks take their default parameters, and the netlist readers accept no parameter values
if {$design eq "batna_vrc"} {
  set bank_cells [tee -q -s result.string dump $design/t:vrc_bank]
  foreach {line name} [regexp -all -inline {parameter \\(\S+)} $bank_cells] {
    setparam -unset $name $design/t:vrc_bank
  }
}

# Every unit that the level instantiates stays a module, so its cells keep the unit's name
setattr -mod -set keep_hierarchy 1 $design/c:* %M A:blackbox %d

# Generic synthesis
# No adder cells and no ABC here, so that the final ABC run maps the whole logic for delay
synth -top $design -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Register rules
# SDFH, the scan flop that every flop becomes, has no set or reset and takes the rising edge.
select -assert-none {t:$_DLATCH*} {t:$_SR_*}
select -assert-none {t:$_DFF_P??_} {t:$_DFFE_P???_} {t:$_DFFSR*} {t:$_ALDFF*}
select -assert-none {t:$_DFF_N*} {t:$_DFFE_N*} {t:$_SDFF_N*} {t:$_SDFFE_N*} {t:$_SDFFCE_N*}

# Flops take the names of their outputs, for equivalence and for the scan chains
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Flops
# DFFHQx4 has no scan twin, so every flop becomes DFFHQN and later SDFH.
dfflibmap -liberty $flop_lib -dont_use DFFHQx4* -dont_use DFFASRHQN* -dont_use DFFL* -dont_use SDF* -dont_use ICG*
opt

# Logic
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
set abc_libs {}
foreach lib $logic_libs {
  lappend abc_libs -liberty $lib
}
setundef -zero

# Of the three ABC scripts tried on the bank, the flow's speed script gave the shortest worst path,
# for about a fifth more cells than the default script.
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$abc_libs -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -constr $constraints
splitnets
opt_clean -purge

# Ties and pass-through wires
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Reports and netlist
set stat_libs {}
foreach lib [concat $logic_libs [list $flop_lib] $macro_libs] {
  lappend stat_libs -liberty $lib
}
tee -o $build/1_synth.stat stat -top $design {*}$stat_libs
write_verilog -noexpr -noattr -nohex -nodec $build/1_synth.v
