# ============================================================================
# cts.tcl : clock tree cells, wires and repair margins
# ============================================================================

set cts_root_buffer          BUFx16f_ASAP7_75t_L
set cts_branch_buffer        BUFx12f_ASAP7_75t_L
set cts_buffers              {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_wire_layer           M5
set cts_cluster_size         16
set cts_cluster_diameter     40
# No delay buffers between the macros' and the registers' trees (the macro clock pins are off the tree
# while it is built). The builder still balances gated subtrees with chains of delay buffers.
set cts_delay_buffer_derate  0.0
# The builder's chains of delay buffers can be trimmed while every register below stays within a
# tolerance of the median latency, after the buffers inside a chain become a smaller delay cell
# (cts.tcl). Both are off (empty). Tried on the placement of the RTL of 9c2b131: trimming at 10 ps
# removed 50 of 402 delay buffers, and with BUFx2 inside the chains it removed 161, but the clk
# registers on port paths within 5% of the period fell from 252 to 206 and 202 of 268 (with BUFx2,
# hclk's within 15 ps of their mean fell from 276 to 3), and the free registers stayed late
# (median 787 and 803 ps against 721 to 755 behind gates). Left for a tree that balances its
# branches itself.
set cts_trim_tolerance       {}
set cts_delay_cell           {}
set cts_gates_at_root        [expr {[info exists ::env(CTS_GATES_AT_ROOT)] ? $::env(CTS_GATES_AT_ROOT) : 1}]
set cts_gate_spacing         1.08

# Macro clock pins land ahead of the registers by the lead, for the SRAM's input hold. The buffer and
# wire delays estimate a tap's arrival at the pin, fitted on a trial tree of the run 12 placement.
set cts_macro_buffer         BUFx12f_ASAP7_75t_L
# Lead by instance pattern, first match. The register file and the window macros take their write data
# from logic, so they lead by less than the vector store. Run 16's first tree, with no lead for the
# register file, clocked it 33 ps late against an estimate on time, and hold repair then put chains of up
# to 25 buffers into its write data (-844.2 ps of setup at global route).
set cts_macro_leads          {u_region_acc.* 25.0 u_window.* 25.0 * 50.0}
set cts_macro_buffer_delay   45.0
set cts_macro_wire_delay     0.55
# A macro clock pin further than this from its target after the first estimate is moved once measured.
set cts_macro_tolerance      10.0

# Registers on port paths move to a leaf of their own branch within the reach whose registers are clocked
# within the tolerance of the mean arrival, from which the port budgets count.
set cts_port_reach           60
set cts_port_tolerance       15.0
set cts_port_buffer          BUFx4_ASAP7_75t_L
set cts_port_buffer_delay    25.0
set cts_port_group           12

# Register clock pins farther than the reach from their driver go to a buffer of their own, in groups
# of the given span, to bound clock-pin slew (60 ps at the typical corner in the specification's limits).
set cts_split_buffer         BUFx8_ASAP7_75t_L
set cts_split_reach          45.0
set cts_split_group          20.0

set cts_setup_margin         0.0
set cts_hold_margin          15.0
