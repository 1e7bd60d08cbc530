# ============================================================================
# resize.tcl : placement repair margins
# ============================================================================

set repair_setup_margin 0.0
set repair_hold_margin  10.0
set repair_slvt_cap_pct 35.0
set repair_slew_margin  10
set repair_cap_margin   10
