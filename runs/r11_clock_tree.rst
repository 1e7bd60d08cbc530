=================================================
Runs 11 and 12: clock tree with gates at the root
=================================================

1 Runs
======

``make tree`` and ``make cts THREADS=8`` on the placed database of run 10 (RTL of commit cfe3126), with the
flow's clock tree stage (flow/cts.tcl, flow/cts_repair.tcl). Both runs place the 13 designed clock gates
(five unit gates and the eight channel gates of the difference unit) in a column at the centroid of the
``clk`` sinks (144.6, 72.6 um), each with its enable register and that register's output inverter beside
it. A BUFx16f root buffer there drives one short root net, which feeds the 13 gates, their enable
registers and a BUFx12f that starts the free branch. The tree builder then builds each gated branch and
the free branch from that point, with clock wires estimated on M5 and BUFx4, BUFx8 and BUFx12f buffers in
clusters of 16 sinks and 40 um at most. The 18 macro clock pins are taken off before the tree.

Run 11 hangs each enable register on its own gate's clock net after the tree (the early branch). Run 12
leaves the enable registers where the builder balances them, at the latency of the registers. In run 12,
each macro clock pin gets a BUFx4 of its own beside the pin, fed from the net above the nearest leaf of
the free branch.

2 Cause and fix
===============

The enable registers of the unit gates cannot sit on the early branch. Their inputs are OR terms of the
unit's pipeline valids, launched at the full latency, and the early branch is about 600 ps ahead of it.
Run 11 before repair (build/cmd/reports/4_cts_before_repair.txt)::

       0* | ... | -554.862 |   -38277.3 |   -95971.2 |   2651 | u_window.gate_en_q$_SDFF_PN1_/D

Run 12 keeps the gates at the root, so every gated branch starts where the free branch starts, and lets
the builder delay the enable registers to the registers' latency. The gate's enable then has the whole
branch below the gate as margin (about 500 ps), and no unit gate's enable is among the setup misses.
The builder's latency balancing put 370 delay buffers in the shallow branches.

The clock latency at the registers' clock pins, slow corner, before repair, by the gates on the path
(diagnostic script reading ``arrival_max_rise`` on 4_1_tree.odb). For comparison the same stage was run
once in a scratch folder with the stock arrangement, the gates left where placement put them
(``CTS_GATES_AT_ROOT=0``).

=========================  =========  ================================  ================================
``clk`` registers          Count      Gates at root, run 12 (ps)        Stock arrangement (ps)
                                      p10 / median / p90                p10 / median / p90
=========================  =========  ================================  ================================
Free branch                912        670 / 810 / 859                   586 / 677 / 714
Behind a synthesis gate    6,457      728 / 755 / 798                   602 / 645 / 707
Behind a unit gate         3,645      709 / 729 / 750                   595 / 616 / 632
Behind both                10,044     691 / 742 / 772                   565 / 592 / 640
All                        21,058     703 / 745 / 783                   569 / 615 / 677
Macro clock pins           18         729 / 875 / 912                   613 / 714 / 815
=========================  =========  ================================  ================================

The arrangement with the gates at the root spreads the registers less (80 ps from p10 to p90 against 108)
but adds about 130 ps of latency. Of the total, 143 ps is the ``clk`` port driving the wire to the root
buffer at the centroid, and about 220 ps is the chain of 13 delay buffers that the builder puts ahead of
the free branch to match the gated branches.

The setup and hold repair after the tree (build/cmd/reports/4_cts_timing.txt and the stage log)::

       0* | ... | -292.489 |   -24207.1 |  -123018.8 |   3039 | u_window.gate_en_q$_SDFF_PN1_/D
    final | ... | -165.984 |    -4929.4 |    -4834.7 |    177 | u_window.gate_en_q$_SDFF_PN1_/D
    [INFO RSZ-0046] Found 14010 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 16488 hold buffers.
    worst slack min -134.13

Hold is the larger problem. With 5% early and late derates on about 450 ps of unshared clock path at the
fast corner, every path between branches loses some 45 ps to OCV before skew, and the scan chains, which
are stitched by location, cross branches at almost every step. The hold misses left after 16,488 buffers
are scan inputs (``u_window.r1_entry[1]/SI``, -134.1 ps) and the ``rst_n`` port register
(``rst_port_q/D``, -91.5 ps), which the tree clocks about 130 ps after the mean arrival.

The worst hold miss shows the largest single cause. The buffer that feeds a window macro's clock pin
taps the net above a leaf of the free branch, and its 50 to 75 um of wire made ``repair_clock_nets`` put
two buffers on that net, which delay every leaf below it by about 73 ps at the fast corner::

      16.94  442.15 ^ wire17975/Y (BUFx16f_ASAP7_75t_SL)
      56.45  498.60 ^ max_length17977/Y (BUFx16f_ASAP7_75t_SL)
      86.70  585.30 ^ clkbuf_leaf_36_clk_free_regs/Y (BUFx8_ASAP7_75t_L)
       1.51  586.81 ^ u_window.r1_entry[1]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
    -134.13   slack (VIOLATED)

The macro clock pins themselves come out late (median 875 ps against 745 ps at the registers), so each
macro input needs its 50 ps of hold plus about 130 ps more. Those hold buffers then sit on the setup
paths into the window macros, which lead the setup misses at global route (run 12,
build/cmd/reports/5_1_timing.txt)::

    u_window.g_macro[7].u_slots.u_mem/addr_in[5] (fakeram_256x64) 1534.13 1844.32 -310.19 (VIOLATED)

A scratch copy of the tree stage with the root buffer at the ``clk`` port, ``repair_clock_nets
-max_wire_length 60`` and BUFx12f macro buffers brought the latest clock pin from 912 to 811 ps and the
hold miss after repair from -134.1 to -120.9 ps; it changes no cause above.

3 What follows
==============

Run 12 goes on to routing. The next tree gives the macros a branch of their own from the root of the
free branch, with buffers near the macro rows sized to land at the registers' mean latency, and taps
no register net. It also puts the root buffer at the ``clk`` port, stitches the chains within one gated
branch where the floorplan allows, hangs the port registers on leaves at the mean arrival, and sets a
balancing target that does not delay the free branch by 220 ps.

4 Not checked
=============

The latency table is one slow-corner reading on placement estimates, not extracted parasitics. The
stock arrangement was not repaired or routed.
