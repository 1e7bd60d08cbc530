# ============================================================================
# image.tcl : placed DEF for the layout picture
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/3_4_resize.odb
write_def $build_dir/3_place.def
