# ============================================================================
# taps.tcl : well taps and end caps
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_checkpoint 2_4_pdn

tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

connect_supplies
check_supplies

save_checkpoint 3_1_taps
