# ============================================================================
# cts.tcl : clock tree cells, wires and repair margins
# ============================================================================

set cts_root_buffer          BUFx16f_ASAP7_75t_L
set cts_branch_buffer        BUFx12f_ASAP7_75t_L
set cts_buffers              {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_wire_layer           M5
set cts_cluster_size         16
set cts_cluster_diameter     40
set cts_gates_at_root        [expr {[info exists ::env(CTS_GATES_AT_ROOT)] ? $::env(CTS_GATES_AT_ROOT) : 1}]
set cts_gate_spacing         1.08

# Macro clock pins land ahead of the registers by the lead, for the SRAM's input hold. The buffer and
# wire delays estimate a tap's arrival at the pin, fitted on a trial tree of the run 12 placement.
set cts_macro_buffer         BUFx12f_ASAP7_75t_L
set cts_macro_lead           50.0
set cts_macro_buffer_delay   45.0
set cts_macro_wire_delay     0.55

# Registers on port paths move to a leaf of their own branch within the reach whose registers are clocked
# within the tolerance of the mean arrival, from which the port budgets count.
set cts_port_reach           60
set cts_port_tolerance       15.0
set cts_port_buffer          BUFx4_ASAP7_75t_L
set cts_port_buffer_delay    25.0

set cts_setup_margin         0.0
set cts_hold_margin          15.0
