=========================================================
Run 21 ECO revision: two rounds at 841.7 ps
=========================================================

1 Rounds
========

The ECO revision's rounds (flow/eco.mk) ran on a copy of run 21's final database in the same build
folder, with ``make THREADS=8 eco_round_1 eco_round_2 eco_gds`` on cores 0 to 7, while the base's
sign-off ran on cores 8 to 13. Round 1 swaps threshold voltage, then sizes; round 2 buffers, then
repairs hold. Each round extracts the database of the round before in a session of its own, repairs
with a 20 ps setup margin (e22f146), routes the changed nets and their neighbours, and times the
routed result. Clock nets and the buffers that drive them are held, and registers and clock gates
keep their masters (3b0e041, 72dfee7). Round 1 ran at 41b9104.

Round 2's route stopped at the end of its first attempt::

    [ERROR DRT-1231] Pin u_vec_path.u_fit_solve.stored\[963\]$_SDFF_PP0_/SE does not have access point

The rounds' routing had no second attempt, so 2a824b4 gives it flow/eco_dr.sh, as the base's ECO
stage has. The second attempt was started by hand with that pin, as the script's second attempt
does, with eco_route.tcl of 2a824b4; the round's timing step followed, and the stamps of both rounds
were rewritten for 2a824b4 before ``make eco_gds``.

2 Results
=========

The table gives each round's report (build/cmd_eco/reports/eco_N.txt), timed by the flow on the
routed database with the SPEF of its own extraction. The flow reads routed slack as sign-off does
(design review T16).

================================  ============  ============
Figure                            Round 1       Round 2
================================  ============  ============
cells swapped (Vt)                592           0
cells resized                     5             0
cells added                       0             73
cells moved                       3             0
nets routed again                 1,797         1,336
added and moved, all rounds       0.00%         0.07%
SLVT share                        4.73%         4.72%
router violations                 0             0
setup SS, WNS before (ps)         -28.0         -3.1
setup SS, TNS before (ns)         -0.150        -0.005
setup SS, WNS after (ps)          -3.1          +0.1
setup SS, TNS after (ns)          -0.005        0
setup FF, WNS after (ps)          +121.1        +120.4
hold SS, WNS after (ps)           +24.4         +24.8
hold FF, WNS after (ps)           +3.8          +3.3
equivalence (sign-off equiv)      pass, 6 of 6  pass, 6 of 6
time: extraction, moves (s)       57, 533       79, 556
time: route (s)                   1,608         1,670 stopped, 1,621
time: timing (s)                  509           512
================================  ============  ============

The disturbance counts 73 added and 3 moved cells against the base's 108,360 cells (fill, taps and
decaps aside). Round 2's repair reports 4 slew buffers, 39 setup buffers (one splitting loads) and
26 hold insertions. Before round 1, 458 endpoints missed at 841.7 ps by the repair's count; the worst
after round 1 was the register file's write data (``u_region_acc.u_entries.u_mem/wdata``), which
takes no clock lead. The equivalence rows come from ``signoff run signoff/cmd_eco.toml -D
stage=eco_N --only equiv`` on each round's database (scan_en held at 0, scan outputs not compared).

The final stage (fill, extraction; 504 s) reads setup +0.09 ps at SS and hold +3.34 ps, and the
GDS took 21 s.

3 Sign-off and own checks
=========================

``signoff run signoff/cmd_eco.toml -j 8 --record`` ran on the final database in 68 min (cores 0 to 7),
with the ECO revision's two pending rows for the frozen tree's port-register spread::

    SIGNOFF OPEN cmd_eco (not signed off): 28 passed; open: clocks; not applicable: antenna, rebuilt, levels, faults, record
    fail port_skew/func/SS/clk: 0.053633 ns (at most 0.042085), u_vec_path.u_vec_in.vec_tready$_SDFF_PP0_/CLK at 0.3607, mean 0.4143; 5 of 259 port registers over
    fail port_skew/func/TT/clk: 0.042784 ns (at most 0.042085), u_vec_path.u_vec_in.vec_tready$_SDFF_PP0_/CLK at 0.281, mean 0.3238; 2 of 259 port registers over

The report shows the ECO database timed at 841.7 ps (``period_ns=0.8417``).

==========================================  ==============================
Figure (sign-off)                           ECO revision
==========================================  ==============================
setup, func, SS, TT, FF (ps)                +0.1, +114.3, +143.2
hold, SS, TT, FF (ps)                       +18.3, +16.8, +3.3
frozen logic, tree, pins, ports, outline    0 changes
disturbance (goal, at most 3%)              0.070%
fit time, eight channels (at most 20 us)    16.92 us
IR drop, VDD and VSS                        1.27% (8.87 mV), 1.24% (8.67 mV)
power on the workload at TT (estimate)      124.2 mW
clock-pin slew at TT                        51.5 ps
==========================================  ==============================

Every other check passes, DRC, LVS, routing and the equivalence with the frozen netlist among them.
``make eco_own_checks`` (cores 8 to 14) passed its five checks: scan shift (8 chains, 21,646 flops),
four-state reset, SLVT 4.72% of 108,416 standard cells, idle ratio 11.1% at 841.7 ps (idle
2.04 mW, workload 18.35 mW), floorplan. ``make eco_views`` built the LEF abstract and SDC views
but no Liberty: eco.mk read the corner list before views.mk set it. 469ebc2 includes views.mk
first, and the three Liberty views were then built with ``make -j3 eco_views``.

4 Machine time
==============

``make signoff`` was not run whole. Its parts, run as separate targets on run 21, give about 6 h 20
min: the base to GDS in 2 h 19 min, then the ECO rounds and GDS in 2 h 8 min (round 2's stopped
routing attempt included) beside the base's sign-off (76 min at six cores) and own checks, then the
ECO revision's sign-off (68 min at eight cores), own checks (26 min) and views (about 15 min).
