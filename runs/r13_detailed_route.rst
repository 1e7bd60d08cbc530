=======================================
Run 13: first detailed routing attempt
=======================================

1 Run
=====

The route stage (flow/route.tcl) on the global-routed database of run 12, with twelve router threads on
twelve pinned cores and up to 64 iterations. Global routing before it (flow/grt_final.tcl, adjustments
of 0.25 on M2 and M3 and 0.15 on M4 to M7) had no overflow::

    Total          8507990       1330235           15.64%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 969310 um
    [INFO GRT-0014] Routed nets: 120375

The database holds 119,698 standard cells (18,232 um2, 57.2% of the core with the macros), of which
16,488 are hold buffers and about 4,000 are clock buffers.

2 Result
========

The first iteration left 36,530 violations, most of them end-of-line keep-out, spacing and shorts on M2
and M3 (build/cmd/logs/5_2_route.log)::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    512      0    348      0     46      0     10      0
    EOL                  0      0   1759      0    385      0    250      0     20      0      9      0      0
    Metal Spacing      159      0    904      0   2202      0    925      0    150      0     65      0      2
    Recheck             22      0   6052      0   3817      0    935      0    171      0     22      0      1
    Short                0      2   3085    117    877     35    720     33    129     11    122      0      0
    eolKeepOut           0      0  10071      0   1315      0   1118      0     84      0     45      0      0
    [INFO DRT-0267] cpu time = 05:05:03, elapsed time = 00:27:04, memory = 37554.99 (MB), peak = 40652.27 (MB)

The second iteration had brought the count to 11,284 at 80% of its work, after 29.6 minutes, when the
kernel stopped the router for lack of memory (44.1 GB resident) while a synthesis and a bench build ran
beside it::

    Out of memory: Killed process 24179 (openroad.bin) total-vm:44873244kB, anon-rss:44144076kB

No routed database was written, so the first full pass did not reach fill, GDS or a full sign-off run.

A second attempt with eight threads on eight cores (build/cmd/logs/5_2_route_t8.log) used about as much
memory at the same point of the first iteration, and was stopped at 80% of it to free the machine::

    Completing 80% with 21374 violations.
    elapsed time = 00:29:04, memory = 36796.25 (MB).

3 Cause and fix
===============

The router's memory follows the design more than the thread count: 38.4 GB at 80% of the first
iteration with twelve threads, 36.8 GB with eight. With a peak above 44 GB on this machine's 47 GB, the
router must run alone, and the route stage now runs eight threads on eight pinned cores. At about 30
minutes per iteration in the first two iterations, routing takes two to three hours, so it has to start
early in a session.

The M2 and M3 violations follow the density after hold repair. Fewer hold buffers (run 12's record gives
the clock tree causes) and a larger global-route adjustment on M2 and M3 are the next changes, to be
judged by the first iteration's count.

4 Not checked
=============

Timing, DRC and LVS of a routed block, the own checks on the routed netlist and the sign-off run are
all still to come.
