# ============================================================================
# eco_ports_study.tcl : the port-leaf sizing of flow/eco_ports.tcl on a routed database, not saved
# ============================================================================
# Loads a routed database and its SPEF as the ECO stage does (flow/eco.tcl: the SPEF before the SDC,
# for both corners), runs flow/eco_ports.tcl and prints its lines. Nothing is written. Environment:
#   BUILD_DIR   build folder of the run, such as build/cmd
#   CHECKPOINT  routed database without .odb (5_3_eco_named, as the ECO stage reads it)
#   SPEF        its SPEF without .spef (5_3_routed)
#   BUILD_DIR=$PWD/build/cmd CHECKPOINT=5_3_eco_named SPEF=5_3_routed \
#     openroad -no_init -no_splash -exit scripts/eco_ports_study.tcl

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow routed.tcl]
set ::clock_tree_built 1
set_thread_count $threads
foreach name [list $::env(CHECKPOINT).odb $::env(SPEF).spef] {
  if {![file exists $build_dir/$name]} {
    error "no $build_dir/$name"
  }
}
load_routed $::env(CHECKPOINT) 1 {
  estimate_parasitics -placement
  read_spef -corner slow $build_dir/$::env(SPEF).spef
  read_spef -corner fast $build_dir/$::env(SPEF).spef
}
set block [ord::get_db_block]
source [file join [file dirname [info script]] .. flow eco_ports.tcl]
