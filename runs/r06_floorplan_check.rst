===================================
Run 06: the floorplan check failing
===================================

1 Run
=====

``scripts/check_floorplan.py`` holds a placed build to the floorplan and the scan plan. It was run on a
scratch copy of a placed database in which one window macro had been turned to R0 and the pin
``res_tdata[0]`` had been moved to the west edge, both by hand. It exited with status 1 and named both
faults among its failures::

    FAIL  window pairs R180/MX facing across their channels: R0 MX R180 MX R180 MX R180 MX
    FAIL  window macros along the south edge
    FAIL  u_window.g_macro\[0\].u_slots.u_mem keep-out of 1.08 um
    FAIL  no cell inside a macro keep-out (1687 found)
    FAIL  pins on their edges and layers (1 misplaced: res_tdata[0] west M4 (0.1, 20.0))
    FAIL: 8 of the floorplan and scan checks failed

2 Faults it found in the flow
=============================

On the unmodified build of the same run the check failed twice::

    FAIL  starting utilization 54.49 % on the scan-inserted netlist (plan 53 %)
    FAIL  18356 registers, all SDFH scan flip-flops (177 others)

Timing-driven placement had upsized 177 flip-flops to ``DFFHQNx2`` and ``DFFHQNx3`` before the scan
swap, which took only ``DFFHQNx1``, so those registers were on no chain. The scan script now swaps each
drive strength to the SDFH of the same strength. The utilization was measured after placement buffering,
while the plan takes it on the synthesized netlist with scan flip-flops. The check now measures the
synthesized netlist of the floorplan checkpoint, counting each flip-flop at its scan size.

3 Flow failures seen
====================

The flow's own stops were each seen once on a scratch copy of the flow:

============================================  =============================  ======================================
Bad input                                     Stage                          Message
============================================  =============================  ======================================
SDC names port ``pix_tstrb``                  floorplan                      constraint names an object that does
                                                                             not exist
Output delays on ``res_*`` removed            floorplan (check_setup)        134 unconstrained endpoints
Vector pair channel set to -20 um             macros                         MPL-0041 overlap with other macros
Port buffer added after the supply connect    scan                           2 supply pins are unconnected
============================================  =============================  ======================================

The macro overlap was stopped by ``place_macro`` itself before the script's own macro check ran. That
check (fixed, on the manufacturing grid, inside the core, no overlap) was then seen to fail on its own, on
a scratch copy of the macro checkpoint with the region accumulator moved 100 um down::

    macro outside the core: u_region_acc.u_entries.u_mem
    Error: macro2.tcl, 8 1 illegal macro placements
