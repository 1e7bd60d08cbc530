# ============================================================================
# eco_ports.tcl : clk port leaves sized again on the routed wires
# ============================================================================

# flow/eco_ports.tcl reads one corner per session and tries each size of the list on each clk port
# leaf; flow/eco_ports_choose.tcl takes, furthest leaf first, a leaf whose port registers lie
# further than the window (ps, at any of SS, TT and FF) from the clock's mean, and keeps the size
# that brings the block's worst port register over the three corners nearest the mean, with no
# corner's worst made worse and no clock-pin slew over the limit (ps, at any corner). The bound is
# 5% of the period, 43.85 ps at 877 ps and 42.085 ps at 841.7 ps, and the plan's aim for release
# 1.1 is 30 ps; the window leaves room for the change of the leaves' wires when they are routed again.
set eco_port_window   25.0
set eco_port_masters  {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
                       BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set eco_port_slew     45.0
# Threads of each corner session; the three sessions run side by side on the router's cores
set eco_port_threads  2

# Scan chain ends (flow/eco_chains.tcl): a chain's first or last register further than the window
# from the mean at any corner is replaced by the register nearest to it on the die among the first or
# last eco_chain_candidates registers of its chain whose distance lies within eco_chain_window (ps)
# at all three corners. The candidate's clock path is not touched, so the window needs no room for
# rerouted clock wires; 15 ps leaves 28 ps to the bound at 877 ps and 27 ps at 841.7 ps for the
# ECO revision's moves.
set eco_chain_candidates 400
set eco_chain_window     15.0
