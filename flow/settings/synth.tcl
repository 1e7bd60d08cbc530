# ============================================================================
# synth.tcl : synthesis targets and cell choice
# ============================================================================

# The RTL is pipelined for the raised clock, so synthesis maps for it.
set synth_period_ps    841.7
# Units mapped first, each to a delay of its own. ABC's delay leaves out clock-to-output, setup,
# uncertainty and wires, about 200 ps at SS, and maps the period's full 841.7 ps as logic, so on
# run 29 the window, cadence matcher and difference unit came out at 833 to 837 ps in ABC's
# reckoning and missed 877 ps after placement, where the fitter's units, at 590 to 722 ps, did
# not. 640 ps is the period less that allowance; ABC reaches it where the logic allows and
# otherwise maps each unit as fast as it can (run 29's trial: 721, 784 and 678 ps for about
# 5 um2 more).
set synth_unit_periods {cmd_cadence* 640 cmd_window* 640 cmd_diff* 640 cmd_region_acc* 640}
set synth_vt           {LVT RVT}
set synth_clock_gate   ICGx1_ASAP7_75t_R
set synth_gate_min     4
set synth_dont_use     {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL* *ASRH*}

# ----------------------------------------------------------------------------
# Registers kept for the rtl check
# ----------------------------------------------------------------------------

# Phase bits that only ever load 1 (instance, word, bit, constant)
set synth_constant_registers {
  u_cadence  s4_phase[1]  1  1
  u_cadence  s4_phase[2]  2  1
  u_cadence  s5_phase[1]  2  1
}

# Low sum bits, unread once the carry bits below them fold to 0 (instance, register, bits)
set synth_unused_registers {
  u_vec_path.u_fit_solve  residual_sum  {0 1 2 3}
}
