# ============================================================================
# eco.tcl : timing ECO rounds of the raised clock
# ============================================================================

# clk period of the raised revision, ps, given to the SDC as CLK_PERIOD
set raise_period           841.7

# Moves by name (flow/eco.mk gives each round its moves)
set raise_sequence(vt)     vt_swap
set raise_sequence(size)   sizeup,swap
set raise_sequence(buffer) buffer,split

set raise_setup_margin     5.0
set raise_hold_margin      10.0
set raise_repair_tns       100
set raise_passes           4
set raise_buffer_pct       2
set raise_slew_margin      10
set raise_cap_margin       10

# Added plus moved cells over all rounds, as a share of the base's cells (fill, taps and decaps aside)
set raise_disturbance_pct  3.0
