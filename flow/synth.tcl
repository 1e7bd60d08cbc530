# ============================================================================
# synth.tcl : Yosys synthesis of cmd_top
# ============================================================================

yosys -import

set flow_dir  [file dirname [file normalize [info script]]]
source $flow_dir/settings/design.tcl
source $flow_dir/settings/synth.tcl

set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out_dir   $::env(BUILD_DIR)
set rtl_files $::env(RTL_FILES)
file mkdir $out_dir/reports

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------

set cell_libs {}
foreach vt $synth_vt {
  set tag [string index $vt 0]
  foreach group {AO INVBUF OA SIMPLE} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
}
set seq_lib [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]
set macro_libs [lmap name {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} { string cat $lib_dir/$name.lib }]

foreach lib [concat $cell_libs $seq_lib $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set dont_use {}
foreach pattern $synth_dont_use {
  lappend dont_use -dont_use $pattern
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

set blackboxes {}
foreach name {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  lappend blackboxes --blackboxed-module $name
}
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $design_top \
  -G LANES=$design_lanes {*}$blackboxes {*}$rtl_files
setattr -unset init
hierarchy -check -top $design_top

# Unused register bits, kept by name
foreach {instance register bits} $synth_unused_registers {
  set wire "*\$$design_top.$instance/w:$register"
  select -assert-count 1 $wire
  splitnets $wire
  foreach bit $bits {
    select -assert-count 1 "$wire\\\[$bit\\\]"
    setattr -set keep 1 "$wire\\\[$bit\\\]"
  }
}

# ----------------------------------------------------------------------------
# Generic synthesis, hierarchy kept
# ----------------------------------------------------------------------------

# Coarse steps of synth, with arrays only collected. The memory pass of synth
# packs elements into wide words and drops constant bit lanes, which renumbers
# the register bits against the RTL.
yosys proc
check
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt
wreduce
peepopt
opt_clean
booth
alumacc
share
opt
memory_collect
opt_clean

# Arrays become flip-flops ahead of the fine step, so that their words can be named
opt -fast -full
memory_map

# Constant register bits, kept by name. opt_dff folds a flip-flop that only loads a constant
# whatever its keep attribute, but not one whose start value differs, so each bit gets the
# other value until mapping.
foreach {instance word bit value} $synth_constant_registers {
  set wire "*\$$design_top.$instance/w:[string map {[ \\[ ] \\]} $word]"
  select -assert-count 1 $wire
  splitnets $wire
  select -assert-count 1 "$wire\\\[$bit\\\]"
  setattr -set init "1'b[expr {!$value}]" "$wire\\\[$bit\\\]"
}

synth -top $design_top -noabc -extra-map +/choices/kogge-stone.v -run fine:check
opt -purge

# Register names
splitnets
yosys rename -wire

# ----------------------------------------------------------------------------
# Register-level clock gating
# ----------------------------------------------------------------------------

clockgate -pos $synth_clock_gate ENA:CLK:GCLK -tie_lo SE -min_net_size $synth_gate_min

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

set flop_dont_use {}
foreach pattern {DFFHQNx2* DFFHQNx3* DFFHQx4* DFFL* DHL* DLL* SDF* ICG* *ASRH*} {
  lappend flop_dont_use -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$flop_dont_use
setattr -unset init
opt

set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.898"
close $handle

set abc_libs {}
foreach lib $cell_libs {
  lappend abc_libs -liberty $lib
}
# The units of synth_unit_periods first; the second call maps what is left
foreach {unit period} $synth_unit_periods {
  abc -D $period -constr $constraints {*}$abc_libs {*}$dont_use $unit
}
abc -D $synth_period_ps -constr $constraints {*}$abc_libs {*}$dont_use
setundef -zero
opt_clean -purge

# ----------------------------------------------------------------------------
# Area by unit, before flattening
# ----------------------------------------------------------------------------

set stat_libs {}
foreach lib [concat $cell_libs $seq_lib $macro_libs] {
  lappend stat_libs -liberty $lib
}
tee -o $out_dir/reports/1_synth_units.txt stat -top $design_top {*}$stat_libs

# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------

flatten
opt_clean -purge

# Inferred gates get the scan enable, which opens them in shift.
set gates [tee -q -s result.string select -list t:$synth_clock_gate]
foreach gate [split [string trim $gates] "\n"] {
  set name [string range $gate [string first / $gate]+1 end]
  connect -port $name SE scan_en
}
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
splitnets

tee -o $out_dir/reports/1_synth_check.txt check -assert -mapped
tee -o $out_dir/reports/1_synth_stat.txt stat {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
