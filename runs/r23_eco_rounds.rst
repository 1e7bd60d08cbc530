=========================================================
Run 23 ECO revision: three rounds at 841.7 ps
=========================================================

1 Rounds
========

The ECO revision's rounds (flow/eco.mk) ran on a copy of run 23's final database (the base signed
off at 877 ps, runs/r23_routed_reading.rst) with ``make eco_gds THREADS=8 ROUTE_CPUS=0-7`` on cores
0 to 7, at flow 9a5ac7f, while the base's sign-off ran on cores 8 to 14. Each round extracts the
database of the round before in a session of its own, reads that SPEF before the SDC
(flow/routed.tcl), repairs with a 20 ps setup margin, routes the changed nets and their neighbours,
and times the routed result. Clock nets and the buffers that drive them are held, and registers and
clock gates keep their masters. Round 1 swaps threshold voltage, then sizes; round 2 buffers, then
repairs hold.

Round 2 left one endpoint at -1.6 ps at SS, the register file's write data
``u_region_acc.u_entries.u_mem/wdata_in[30]``. Its path runs from ``u_region_acc.r2_forward_last``
through the forwarding select and the carry of a 32-bit add, 20 cells, every one of them SLVT after
round 1, two of them hold buffers of the base's repair (``hold20609`` BUFx2, ``hold20610`` BUFx6f,
42 ps between them at SS); the macro's clock comes on the ungated branch at 1,197.7 ps against
436.3 ps at the launching register. Round 2's buffering ended at -1.0 ps in its session. Commit
5cbb42f adds round 3 (Vt swaps, then sizing) on round 2's wires. Adding it changed flow/eco.mk, an
input of every round's stamp; rounds 1 and 2, whose recipes and other inputs are unchanged, were not
run again: their stamps were rewritten with ``make build/cmd_eco/stamps/round_2.sha`` and their
databases touched, so that make ran round 3, the final views and the GDS. From a clean checkout make
runs all three.

2 Results
=========

The table gives each round's report (build/cmd_eco/reports/eco_N.txt), timed by the flow on the
routed database with the SPEF of its own extraction, both corners loaded.

================================  ============  ============  ============
Figure                            Round 1       Round 2       Round 3
================================  ============  ============  ============
moves                             vt, size      buffer, hold  vt, size
cells swapped (Vt)                650           0             32
cells resized                     4             0             0
cells added                       0             48            0
cells moved                       4             0             0
nets routed again                 1,933         1,073         116
added and moved, all rounds       0.00%         0.05%         0.05%
SLVT share                        4.71%         4.70%         4.73%
router violations                 0             0             0
setup SS, WNS before (ps)         -30.1         -10.0         -1.6
setup SS, TNS before (ns)         -0.148        -0.010        -0.002
setup SS, WNS after (ps)          -10.0         -1.6          +3.8
setup SS, TNS after (ns)          -0.010        -0.002        0
setup FF, WNS after (ps)          +155.3        +155.3        +155.4
hold SS, WNS after (ps)           +23.0         +23.0         +23.0
hold FF, WNS after (ps)           +4.1          +4.1          +4.1
equivalence (sign-off equiv)      pass, 6 of 6  pass, 6 of 6  pass, 6 of 6
time: extraction, moves (s)       38, 364       41, 362       50, 462
time: route (s)                   1,134         2,106         1,327
time: timing (s)                  329           354           440
================================  ============  ============  ============

Round 1's repair found 534 endpoints under the 20 ps margin at 841.7 ps and ended its session at
+2.7 ps; routed, the worst read -10.0 ps. Round 2's repair inserted 2 slew buffers, 33 setup buffers
(one splitting loads) and 11 hold buffers; its routing stopped once on DRT-1231 (the SI pin of
``u_cadence.sp_delay_q[0][2]``) and flow/eco_dr.sh routed again with that pin named. Round 3 swapped
32 cells' threshold voltage and swapped pins on 21 cells, and ended its session at +9.9 ps; routed,
+3.8 ps. Over the three rounds 48 cells were added and 4 moved against the base's 108,324 cells
(fill, taps and decaps aside), 4 resized and 676 swapped. The equivalence rows come from
``signoff run signoff/cmd_eco.toml -D stage=eco_N --only equiv`` on each round's database (scan_en
held at 0, scan outputs not compared).

The final stage (fill, extraction; 482 s) reads setup +3.75 ps at SS and hold +4.13 ps at FF, and the
GDS took 24 s. The three rounds, the final stage and the GDS took 2 h 5 min of stage time on eight threads, round 3
and its final stage 47 minutes of it; a final stage and GDS after round 2 (408 s) were superseded.

3 Sign-off and own checks
=========================

The base's pending rows for the ECO revision's port registers (run 21's frozen tree) were removed
first. ``signoff run signoff/cmd_eco.toml --record -j 8`` on cores 0 to 7, 60 minutes:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 577 s
   PASS  slack        36 of 36 items passed, 2286 s
   PASS  clocks       16 of 16 items passed, 2859 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS cmd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The report shows the ECO database timed at 841.7 ps (``period_ns=0.8417``).
``signoff run signoff/cmd_eco.toml --release -j 8`` afterwards (cores 0 to 7, 56 minutes, its own
--out) read ``SIGNOFF PASS cmd_eco: 30 passed`` with the record check.

==========================================  ==============================
Figure (sign-off)                           ECO revision
==========================================  ==============================
setup, func, SS, TT, FF (ps)                +3.8, +126.4, +155.4
setup, shift, SS (ps)                       +462.0
hold, both modes, SS, TT, FF (ps)           +23.0, +14.9, +4.1
``clk`` port registers, SS, TT, FF (ps)     40.7, 27.7, 28.1 (bound 42.085)
clock-pin slew at TT                        59.0 ps
frozen logic, tree, pins, ports, outline    0 changes
disturbance (goal, at most 3%)              0.048% (48 added, 4 moved)
fit time, eight channels (at most 20 us)    16.92 us
IR drop, VDD and VSS                        1.27% (8.87 mV), 1.23% (8.64 mV)
power on the workload at TT (estimate)      124.2 mW
mutants caught, all and control             27 of 30, 19 of 20
==========================================  ==============================

Every other check passes, DRC, LVS, routing and the equivalence with the frozen netlist among them.
The worst ``clk`` port register is again ``write_address[6]``, 1.3 ps inside the bound at SS (design
review T24). ``make eco_own_checks`` (cores 8 to 14) passed its five checks: scan shift (8 chains,
21,646 flops), four-state reset, SLVT 4.73% of 108,355 standard cells, idle ratio 11.0% at 841.7 ps
(idle 2.03 mW, workload 18.38 mW), floorplan. ``make eco_views`` built the LEF abstract, the three
Liberty views (one session each), netlist, SPEF, GDS and the SDC views.
