# ============================================================================
# eco_ports.tcl : port leaves of clk sized again on the routed wires
# ============================================================================

# flow/eco_ports.tcl: a clk port leaf whose port registers lie further than the window (ps, at SS,
# on the routed wires) from the clock's mean tries these sizes, and keeps the one that brings the
# block's worst port register nearest the mean without a clock-pin slew over the limit (ps, SS). The
# bound is 5% of the period: 43.85 ps at 877 ps, 42.085 ps at 841.7 ps. On run 23's routed database
# one leaf lay beyond 27 ps, and four more between 25 and 27 ps.
set eco_port_window  25.0
set eco_port_masters {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set eco_port_slew    45.0
