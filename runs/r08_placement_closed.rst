=================================================
Run 08: placement within the trial timing target
=================================================

1 Run
=====

``make place THREADS=8`` and ``make congestion`` at 877 ps on the RTL of commit c9bbcb1, which adds the
re-pipelined fold and prediction (982e340), the earlier window sum and the scan stitching from the north
edge down to run 07. Synthesis gave 97,806 cells and 30,823 um2 with the macros.

2 Cause and fix
===============

Run 07 left the fold's y product, the scan-out ports and the window's global sum. All three are gone. The
placed timing at the slow corner (build/cmd/reports/3_4_timing.txt)::

    worst slack max -7.94
    tns max -159.56
    worst slack min -4.16
    tns min -29.73

The remaining setup misses are single paths of 4 to 8 ps in the cadence matcher's score stages
(``u_cadence.s4_score``, ``s3_score``, ``comb_parity_q``), the difference unit's comb counters and one
vector ingest register. They lie within the 5% of the period (44 ps) that the trial allows and are left
to the repair after the clock tree. The hold misses, up to 4.2 ps at the vector store's write-data pins,
are with ideal clocks; the plan repairs hold after the tree.

The table compares the last three placements.

========================  ============  ============  ============
Figure                    Run 05        Run 07        Run 08
========================  ============  ============  ============
Placed cells              97,315        101,256       98,428
Standard cell area (um2)  14,888        16,037        16,046
WNS, slow corner (ps)     -401.8        -64.8         -7.9
TNS, slow corner (ns)     -437.5        -1.09         -0.16
Hold, ideal clocks (ps)   -5.1          -5.0          -4.2
SLVT share                3.98%         2.94%         0.84%
Global route overflow     0             ..            0
========================  ============  ============  ============

Global routing of the placed block on M2 to M7 (build/cmd/reports/3_5_congestion.txt)::

    Total         10938617       1106646           10.12%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 825124 um

The floorplan and scan check passes (21,011 registers on 8 chains, 7 of 2,939 or 2,940 clk registers and
one of 437 hclk registers), and ``signoff run --early`` on the placed database passes lock, placement,
constrained, exceptions and sdc.

.. image:: img/r08_place.png

The picture is drawn as in run 07: macros dark grey, registers coloured by unit, combinational cells light
grey.

3 Not checked
=============

The congestion figure uses no layer adjustment, so it is optimistic for detailed routing. Clock tree,
routing and extraction were not run, so these figures have ideal clocks and estimated wires.
