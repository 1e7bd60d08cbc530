# ============================================================================
# floorplan.tcl : outline sizing
# ============================================================================

set floor_utilization  0.53
set floor_aspect       1.6
# East and west margins hold the pins, and the north and south margins follow from the die's 1.6:1.
# Both are whole steps of the grid on which rows, sites and the M1 to M4 tracks repeat from the die's
# corner (0.432 um across, 2.16 um up), because the tracks start at the die's corner: margins of
# 4.32 and 2.599 um put the rows off the M2 and M4 tracks, and the router found no access to the
# vector store's pins.
set floor_margin       3.456
set floor_align        {0.432 2.16}
set floor_scan_flop    SDFHx1_ASAP7_75t_R

# Core width and height in um, fixed at RTL freeze (commit 2a4656c) from the 53% rule on that
# netlist: 99,760 cells, 15,916.4 um2 of standard cells counted as scan flip-flops, 17,134.7 um2 of
# macros, 52.94% (build/cmd/reports/2_1_floorplan.txt). Empty sizes the outline from the rule.
set floor_fixed_core   {315.900 197.640}
