# ============================================================================
# eco.tcl : timing ECO of the base and rounds of the raised clock
# ============================================================================

# ECO stage of the base on the routed block (flow/eco.tcl). Slew and capacitance first, then setup by
# the moves that keep nets whole (on run 15's layout, repair of every violating endpoint had sized
# 1,217 cells for 0.5% of the TNS when stopped), then hold in both modes. With the tree nets renamed
# apart before extraction, the flow read run 19's routed database as sign-off did (setup -39.75 ps,
# TNS -351.95 ps, hold -8.13 ps, against -39.8 ps, -0.352 ns and -8.1 ps); before, it had read -22.3
# and -6.45 ps. An empty sequence skips setup.
# Repair times the nets that it changes on placement estimates until they are routed again, and on
# run 20 these read 16 to 25 ps better than the routed wires: the ECO stage's sizing ended at +3.2 ps
# and sign-off read -21.6 ps, and round 1 at 841.7 ps ended at -22.8 ps and routed at -38.7 ps. The
# setup margins cover that loss.
set eco_setup_margin    40.0
set eco_setup_sequence  "vt_swap,sizeup,swap"
set eco_setup_tns       100
set eco_setup_passes    4
set eco_hold_margin     10.0
set eco_slew_margin     10
set eco_cap_margin      10
# 1 destroys every signal wire after the moves, so that the router routes the whole block again on
# the new guides (the sign-off tool's help on closing, ASAP7 section), and 0
# only the nets whose pins changed or moved.
set eco_reroute_all     0
# Cells within this reach (um, in their row and the rows above and below) of an added, resized or
# moved cell have their signal nets routed again too, for the router's pin access.
set eco_neighbour_reach 1.0

# clk period of the raised revision, ps, given to the SDC as CLK_PERIOD
set raise_period           841.7

# Moves by name (flow/eco.mk gives each round its moves)
set raise_sequence(vt)     vt_swap
set raise_sequence(size)   sizeup,swap
set raise_sequence(buffer) buffer,split

set raise_setup_margin     20.0
set raise_hold_margin      10.0
set raise_repair_tns       100
set raise_passes           4
set raise_buffer_pct       2
set raise_slew_margin      10
set raise_cap_margin       10

# Added plus moved cells over all rounds, as a share of the base's cells (fill, taps and decaps aside)
set raise_disturbance_pct  3.0
