# ============================================================================
# synth.tcl : synthesis targets and cell choice
# ============================================================================

# The RTL is pipelined for the raised clock, so synthesis maps for it.
set synth_period_ps    841.7
set synth_vt           {LVT RVT}
set synth_clock_gate   ICGx1_ASAP7_75t_R
set synth_gate_min     4
set synth_dont_use     {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL* *ASRH*}
