# ============================================================================
# macros.tcl : macro channels, gaps and halos
# ============================================================================

# Pin channel inside a pair, between facing pin edges
set vector_channel     14.04
set window_channel     10.80
# Gap between the backs of neighbouring pairs
set vector_pair_gap    6.48
set window_pair_pitch  75.0
set window_row_west    10.8
set macro_halo         1.08
