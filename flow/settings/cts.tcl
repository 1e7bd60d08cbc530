# ============================================================================
# cts.tcl : clock tree levels, cells and repair margins
# ============================================================================

# Clock wires are estimated on this layer in every stage (common.tcl)
set cts_wire_layer           M5

# Cells by level. Every register sees the same levels: port buffer, root buffer, gate or free
# driver and branch buffer at the centre, three H-tree levels, region driver, gate level, leaf.
set tree_port_buffer         BUFx16f_ASAP7_75t_L
set tree_root_buffer         BUFx16f_ASAP7_75t_L
set tree_free_driver         BUFx8_ASAP7_75t_L
set tree_unit_gate           ICGx4_ASAP7_75t_L
set tree_branch_buffer       BUFx16f_ASAP7_75t_L
set tree_htree_buffer        BUFx16f_ASAP7_75t_L
set tree_region_buffer       BUFx16f_ASAP7_75t_L
set tree_gate_buffer         BUFx12f_ASAP7_75t_L
set tree_synthesis_gate      ICGx5_ASAP7_75t_L
set tree_leaf_buffer         BUFx6f_ASAP7_75t_L
set tree_leaf_buffers        {16 BUFx6f_ASAP7_75t_L 32 BUFx12f_ASAP7_75t_L 1000000 BUFx16f_ASAP7_75t_L}

# H-tree of 4 x 2 regions over the core
set tree_columns             4
set tree_rows                2

# Leaf: registers per buffer and their spread (half-perimeter, um). Gate level: leaves per buffer.
set tree_leaf_size           16
set tree_leaf_span           30.0
set tree_gate_size           8
set tree_gate_span           60.0
set tree_region_fanout       12

# Buffers keep this far from a macro's edge, um
set tree_macro_clearance     2.0

# Macro clock pins by instance pattern, first match: gate, a gate-level buffer and a leaf buffer of
# their own like the registers; leaf, a leaf buffer on the region driver, one stage early; region,
# a leaf buffer on the H-tree, two stages early. On the first placement of the frozen RTL the H-tree
# nodes above the vector store were loaded by synthesis gates of the region level, and two of its
# macros came 34 ps late with region; with leaf every macro led by 3 to 32 ps but two window macros.
# Each macro's level follows its own slack on run 19's routed database (SS setup, hold at the fast
# corner; lead with leaf, SS): the register file's inputs missed by 39.7 ps with a 20.6 ps lead while
# its outputs had 547.1 ps, and vector store 1's inputs missed by 5.2 ps with its outputs at 426.5 ps
# (every vector store's outputs at 373.6 ps or more, inputs' hold 5.6 ps or more): both kinds take no
# lead (gate). The window macros' outputs had 45.8 to 240.0 ps, less the 35.3 ps that the raised clock
# takes, and keep theirs (leaf).
set tree_macro_level         {*u_region_acc.u_entries* gate *u_vec_store* gate * leaf}

# Setup repaired on placement estimates came back as -136.6 ps on global-route parasitics in run 18
# (+0.1 ps after the tree stage's repair), so the tree stage repairs with a margin. Sign-off reads
# the committed SDC without it.
set cts_setup_margin         50.0
set cts_hold_margin          15.0

# Port registers of clk (port_balance.tcl): each leaf's registers within the window of the target,
# which is the clock's mean arrival at SS on global-route parasitics plus the offset (see there), in at
# most this many rounds of global routing. Moves are sizes from the list below for leaf and gate-level
# buffers, and at most this many balancing buffers ahead of a leaf. The slew limit at the registers'
# clock pins is read at SS on placement estimates; sign-off's limit is 60 ps at TT, and run 21's tree
# stage read 46.7 ps at SS where its routed database had 51.1 ps at TT.
set tree_port_window         6.0
set tree_port_offset         8.0
set tree_port_rounds         3
set tree_port_balance_depth  2
set tree_port_balance_buffer BUFx2_ASAP7_75t_R
set tree_port_slew           45.0
set tree_port_masters        {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                              BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
