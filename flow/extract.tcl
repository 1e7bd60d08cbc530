# ============================================================================
# extract.tcl : parasitics of a routed database, in a session of its own
# ============================================================================

# EXTRACT_FROM is the database, EXTRACT_SPEF the SPEF to write, and EXTRACT_SAVE, if given, the
# checkpoint that keeps the database with its nets renamed apart from instances.
#
# Extraction changes the wires in the database that it reads: the router's patches are dropped, and
# routing again on such a database failed in run 19's ECO stage (no violation at 20% of the first pass,
# 1.35 million at 30%, zero-length segments and broken connectivity at its end) both in the session
# that had extracted and in a new session on the database that it saved. So a database that is routed
# again is never one that was extracted: this session writes the SPEF and saves nothing after it.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] netnames.tcl]

read_db $build_dir/$::env(EXTRACT_FROM).odb

# SPEF names nets and instances in one space (netnames.tcl)
puts "nets renamed apart from instances: [rename_nets_apart]"
if {[info exists ::env(EXTRACT_SAVE)]} {
  save_checkpoint $::env(EXTRACT_SAVE)
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$::env(EXTRACT_SPEF).spef
