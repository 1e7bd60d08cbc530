=========================================================
Run 20: synthesis with every register, the routed ECO
=========================================================

1 Run
=====

Run 20 is the first run of the frozen RTL (2a4656c) with the synthesis of 4612f0b, which keeps the
seven register bits that the rtl check pairs, and with the scan inputs' port buffers of 5b64d0f. It
was built from an empty build folder in a worktree: ``make place THREADS=8`` at f3ee673, then
``make route THREADS=8`` at the commits named below. The placement stages' inputs did not change
between those commits, so placement was not rerun. The tree stage stopped once on a fault of cts.tcl
(section 2) and ran again at f8a8409; global routing ran again with the setup repair of 3aaf08d
(section 3). The floorplan is that of run 19 (die 322.812 x 201.960 um). Synthesis gives 99,756
cells and 31,126.8 um2 (run 19: 99,760 and 31,125.5 um2).

2 Clock tree
============

Each macro's level now follows its own slack on run 19's routed database, read at SS for setup and
at the fast corner for hold (settings of f1aec16). Run 19 put every macro one stage early (``leaf``):

============================================  ==========  ===========  ==========  =========
Macro (run 19, routed)                        Inputs, SS  Outputs, SS  Inputs, FF  Lead, SS
                                              setup (ps)  setup (ps)   hold (ps)   (ps)
============================================  ==========  ===========  ==========  =========
register file                                 -39.7       547.1        8.9         20.6
vector store 0 to 7                           -5.2 to     373.6 to     5.6 to      6.0 to
                                              136.8       542.5        58.8        33.9
window slots 0 to 7                           120.4 to    45.8 to      4.5 to      15.6 to
                                              237.5       240.0        33.2        22.7
============================================  ==========  ===========  ==========  =========

The register file's inputs missed while its outputs had half a period to spare, and the vector
stores' outputs have 373 ps or more, so both take the registers' own level (``gate``): a gate-level
buffer and a leaf buffer of their own. The window macros' outputs have as little as 45.8 ps, less
the 35.3 ps that the raised clock takes, and keep their lead. The ``gate`` level had never been
chosen before, and its branch of cts.tcl overwrote the list of region-level pins with the new gate
buffer; the tree stage stopped (``can't use empty string as operand``) until f8a8409 fixed it.

The tree stage's report (build/cmd/reports/4_1_tree.txt, placement estimates)::

    delay buffers: 0
    clk SS: 21207 registers, latency min 381.8, median 443.8, mean 443.8, max 520.2 ps, 19406 within 40 ps of the median
    clk FF: 21207 registers, latency min 211.2, median 244.9, mean 244.5, max 289.6 ps, 21204 within 40 ps of the median
      clk SS port registers pix      63, mean 451.4 ps, from the clock's mean -21.0 to +11.4 ps
      clk SS port registers res     134, mean 471.5 ps, from the clock's mean -7.5 to +32.8 ps
      clk SS port registers vec      47, mean 432.9 ps, from the clock's mean -19.6 to +1.9 ps
    clock-pin slew at the slow corner, worst 47.2 ps
      macro u_region_acc.u_entries.u_mem/wclk SS latency 449.7 ps, lead -5.9 ps on the median
      macro u_vec_path.u_vec_store.g_channel\[0\].u_sram.u_mem/clk SS latency 465.5 ps, lead -21.7 ps on the median
      macro u_vec_path.u_vec_store.g_channel\[7\].u_sram.u_mem/clk SS latency 430.2 ps, lead 13.7 ps on the median
      macro u_window.g_macro\[3\].u_slots.u_mem/clk SS latency 425.1 ps, lead 18.7 ps on the median
    worst enable path of the unit and channel gates (13 gates):
             130.77   slack (MET)
    worst enable path of the synthesis gates (288 gates):
             -53.93   slack (VIOLATED)

The register file now lags the median by 5.9 to 6.5 ps (run 19: leads of 20.6 ps), and the vector
stores lag by up to 22.6 ps or lead by up to 13.7 ps, by their region drivers' loads. The window
macros lead by -7.3 to 22.7 ps.

3 Repair and global route
=========================

The tree stage's repair (flow/cts_repair.tcl, 50 ps margin, placement estimates) found 4,505
endpoints with setup misses, stopped its first phase after 1,400 iterations (run 19: 4,500) and
ended with 2,377 endpoints inside its margin and the worst on a synthesis gate's enable
(``_161763_/ENA``). It resized 2,489 cells and inserted 54 buffers and 4,124 hold buffers (run 19:
4,548). Global routing with slew repair alone, as in run 19, then read::

    before repair              after repair (second global route)
    worst slack max -243.85    worst slack max -159.32
    tns max -71943.59          tns max -66052.45
    worst slack min -9.17      worst slack min -28.15

The misses were spread over 2,298 endpoints: the window's channel sums and scores, the fitter's
solver and accumulators, the register file's write data and the cadence scores. The worst path
launched from a register behind a synthesis gate on the ungated branch's loaded H-tree node (clock
arrival 487.7 ps) and was captured behind the window's unit gate and a synthesis gate on a region
driver (372.3 ps), 115 ps of skew against it.

The route was stopped. Setup repair on global-route parasitics was tried on that database
(``repair_timing -setup`` with a 20 ps margin and every move): -159.3 ps became -14.3 ps and TNS
-0.10 ns in 13 minutes. It was added to grt.tcl (3aaf08d) and global routing ran again from the
tree stage's database. The repair resized 1,467 cells (1,306 of them to another Vt), inserted 394
buffers and took 1,294 s. The flow then read (build/cmd/reports/5_1_timing.txt)::

    worst slack max -53.33
    tns max -253.89
    worst slack min -44.76
    tns min -335.07

The worst setup endpoint is one window score bit (-53.3 ps); the next is at -17.4 ps. The hold
misses are on scan inputs of the window's entries, for the ECO stage.

4 The ECO stage, tried on run 19's routed database
==================================================

Run 19's ECO stage had failed in detailed routing. It was tried again on run 19's routed database
with six threads while run 20 routed:

- In a new session without timing views after the repair session (f1aec16): the router again read
  no violation at 20% of its first pass and 1.35 million at 30%. The repair session had extracted
  the routed database before it repaired, and fill.tcl already noted that extraction drops the
  router's patches. Extraction now runs in a session of its own on a database saved before it, and
  no database that is routed again is extracted (5f18e81).
- With that, the router fell from 1,680 violations to 48 in three passes and then stopped with
  DRT-1231: ``Pin u_region_acc.final_sp\[2\]$_DFFE_PP_/D does not have access point``, a register
  beside new cells. The signal nets of the cells within 1 um of an added, resized or moved cell are
  now routed again too (2bf3495).
- Then the stage ran to its end: 198 cells added, 14 resized, 172 swapped; 483 nets with changed
  pins and 4,070 beside them routed again; the router went from 9,298 violations to 318, 8 and 0
  in about 35 minutes with six threads, 20 GB.

With the tree nets renamed apart from instances before extraction (f1aec16), the flow read run 19's
routed database as sign-off did; before, the SPEF's nodes of the 2,350 tree nets that share a
buffer's name were dropped (STA-1652) and the flow read -22.3 ps::

    setup slow  worst   -39.75 tns    -351.95      (sign-off: -39.8 ps, -0.352 ns)
    hold  fast  worst    -8.13 tns     -15.71      (sign-off: -8.1 ps, -0.016 ns)

After the stage and the final stage (fill, extraction), on the final SPEF at 877 ps: setup at SS
-2.7 ps, TNS -9.3 ps; setup at FF +174.5 ps; hold at FF +2.7 ps, at SS +19.0 ps; no slew or
capacitance violator. The trial's databases are not part of any record run.

5 Detailed route
================

The router (8 threads, without timing views) ran from the repaired global route in 3,466 s with a
peak of 19.1 GB: 34,864 violations after the first pass, then 4,643, 3,021, 47, 4, 4 and 0. The
routed block has 771 mm of wire and 1,176,978 vias (run 19: 779 mm, 1,183,656).

6 ECO stage
===========

``make gds`` ran the ECO stage of the commits named below on the routed database. Extraction in a
session of its own (72 s) gave the flow's figures before the stage (build/cmd/reports/5_3_eco_before.txt)::

    setup slow  worst   -57.84 tns    -726.99
    setup fast  worst   190.06 tns       0.00
    hold  slow  worst   -40.81 tns     -50.57
    hold  fast  worst   -64.46 tns   -2214.46

with four pins over the 320 ps slew limit at SS (worst ``_164138_/A``, 398.1 ps). The moves (626 s)
were: slew repair, 32 buffers on 29 nets; setup repair on 147 endpoints, 54 cells resized (48 to
another Vt), 31 pin swaps, 11 endpoints left inside the 20 ps margin; hold repair on 714 endpoints,
453 insertions that added 1,087 hold buffers (the stage's count of new cells, 1,119, is 1,087 hold
buffers, 24 wire buffers and 8 slew buffers by name). 2,253 nets with changed pins and 11,031 nets
of 14,169 neighbouring cells lost their wires, 13,284 nets in all.

The first detailed route (2bf3495, 1,969 s) fell from 16,708 violations to 1,167 and stopped with
DRT-1231 on ``u_cadence.s3_score\[3\]\[35\]$_DFFE_PP_/D``, a pin on a net that the stage had not
changed. flow/eco_dr.sh (b389fff, 56d0db0) now gives such pins to a second attempt, which reroutes
their cells' signal nets on an incremental global route. The second attempt was started by hand
with that pin, as the script's second attempt does, so that the moves were not run again; the stamp
of the ECO stage was then rewritten by ``make build/cmd/stamps/eco.sha``.

7 ECO rounds of the raised clock, tried on run 19's database
============================================================

The rounds of flow/eco.mk (then four: Vt, size, buffer, hold) were tried at 841.7 ps on the final
database of the section 4 trial, with six threads, to test the scripts while run 20 routed. Round 1
(Vt swaps, report build/cmd_eco/reports/eco_1.txt of that trial)::

    cells swapped (round, all)          318        318
    SLVT share                         3.76 %
    added and moved                    0.00 % of 108755 base cells
    router violations                     0
    ps                 WNS before   TNS before    WNS after    TNS after
    setup_slow              -38.0      -2798.6        -38.0       -589.3
    hold_fast                 2.7          0.0          2.7          0.0

Repair removed the wires of the 931 nets of the swapped cells, so the round's router ran: 2,357 s,
most of it pin access, then 2,819 violations falling to 0. The round took 60 minutes in all. Round
2 (sizing) resized 8 cells and moved 3, and was stopped in its router to free the cores for the CI
run. With a round's routing costing most of its time, the revision now has two rounds: Vt swaps
and sizing, then buffers and hold (8e8360d). The worst path at 841.7 ps did not move with Vt swaps
alone; buffering is left to round 2. No round has run on run 20.

8 Stage times
=============

Eight threads on cores 0 to 7 (the router and ECO stage included), from ``logs/times.txt``:

==============================  =========  ==============================================
Stage                           Seconds    Note
==============================  =========  ==============================================
synthesis to placement          1,223      synthesis 92, grid 157, IR check 262,
                                           global placement 348, repair 268
tree                            68
tree-stage repair               770        first phase stopped at 1,400 iterations
global-route repair             1,294      with setup repair (3aaf08d)
global route                    545
detailed route                  3,466      peak 19.1 GB
ECO extraction and moves        698
ECO detailed route, attempt 1   1,969      stopped on DRT-1231
ECO detailed route, attempt 2   2,108      started by hand with the pin; 0 violations
final stage and picture         529
GDS                             27
==============================  =========  ==============================================

From an empty build folder to GDS, with the routing attempt that the script now repeats, that is
12,697 s (3 h 32 min); the tree stage's first failed start (15 s) and the global route without
setup repair (965 s) and its stopped detailed route are left out.

9 Sign-off
==========

``signoff run signoff/cmd.toml -j 12 --record`` ran on run 20's final database in 64 min, with the
pending row of ccdc915 (setup only; the rows for hold, slew and rtl were removed before the run,
since the flow's final report met them). Its verdict::

    SIGNOFF OPEN cmd (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail setup/func/SS: -0.021615 ns (at least 0), u_window.w1_base_select[3]$_DFFE_PP_/QN to u_window.g_channel[0].sum_low[12]$_DFFE_PP_/D; 15 of 45362 endpoints miss, by 0.1082 ns in all

Hold passes at every corner in both modes (worst +2.9 ps), electrical (13 of 13), rtl (7 of 7),
clocks (16 of 16), DRC, LVS, routing, grid, gatesim, mutants, bench and coverage pass. IR drop:
VDD 1.23% (8.6 mV), VSS 1.20%; power on the workload at TT 122.8 mW (estimates, the macros' views
being typical only). runs/signoff.csv holds the recorded figures.

The own checks on the final database (``make own-checks``): scan shift PASS (8 chains, 21,644
flops), four-state reset PASS, SLVT 4.05% of 108,808 cells PASS, floorplan PASS, idle ratio FAIL at
20.6% (idle 3.92 mW, workload 19.01 mW; the ungated branch's tree 2.24 mW for 192 buffers, the
ungated branch holding 845 registers and 104 synthesis gates). ``make views`` built the base's LEF,
Liberty at SS, TT and FF, GDS, netlist, SPEF and SDC, and ``make views-reports`` added sign-off's
timing, IR and power reports.

10 ECO rounds of the raised clock on run 20
===========================================

Both rounds of flow/eco.mk ran at 841.7 ps on run 20's final database, on cores 8 to 14 with seven
threads. Round 1 (Vt swaps, then sizing) ran with the scripts of 56d0db0: a 5 ps setup margin, and
every clock sink held by dont_touch. Round 2 (buffers, then hold) stopped twice in repair_design::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_vec_path.u_vec_read.pair_word\[438\]$_DFFE_PP_/SI' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net _026515_

A dont_touch register holds its data and scan pins too, and round 1 had saved the flags in its
database. Round 2 ran at 72dfee7, which holds only the clock nets and their driving buffers, keeps
registers and gates from resizing by dont_use on the sequential masters, and clears the flags of
the round before (design review T21), with the 20 ps margin of e22f146. Round 1 was not run again;
its stamp was rewritten. The table gives each round's report (build/cmd_eco/reports/eco_N.txt),
timed by the flow on the routed database of the round.

================================  ============  ============
Figure                            Round 1       Round 2
================================  ============  ============
cells swapped (Vt)                336           0
cells resized                     2             0
cells added                       0             567
cells moved                       2             0
nets routed again                 1,209         11,089
added and moved, all rounds       0.00%         0.52%
SLVT share                        4.36%         4.33%
router violations                 0             0
setup SS, WNS before (ps)         -56.9         -38.7
setup SS, TNS before (ns)         -2.99         -0.83
setup SS, WNS after (ps)          -38.7         -34.3
setup SS, TNS after (ns)          -0.83         -1.17
setup FF, WNS after (ps)          169.2         169.1
hold SS, WNS after (ps)           16.6          17.0
hold FF, WNS after (ps)           2.8           2.1
time: extraction, moves (s)       61, 515       67, 580
time: route, timing (s)           2,133, 452    2,114, 457
================================  ============  ============

Round 2's 567 cells are 537 setup buffers (70 of them splitting loads), 2 slew buffers and 28 hold
buffers. Its buffering stalled at -34.5 ps on the repair's own estimate for 380 iterations, and the
revision misses at 841.7 ps. The worst path after round 1::

    clk_free_r10_2/Y          391.0   ungated branch, region level
    _101246_/GCLK             453.1   synthesis gate
    u_cadence.c1_slot[0]/CLK  494.5   launch
    ...                              clock to output 103 ps, then 652 ps to the 35-bit sum
    u_cadence.comb_parity_q[1][34]/CLK  1247.9 - 841.7 = 406.2   capture, cadence unit gate
    slack                     -38.7

The cadence's input stage ``c1_*`` loads on ``clk`` behind a synthesis gate on the ungated branch,
and the window sums that it feeds are captured behind the cadence's unit gate, so the launch comes
88 ps after the capture. The base's worst path at 877 ps has the same form in the window
(``w1_base_select`` at 523.4 ps, ``sum_low`` at 353.3 ps). Buffers cannot recover skew on
a path whose logic is already sized, so the rounds were not carried on to the final stage, GDS or
sign-off on this base, and no equivalence check ran on their databases. Run 21 moves both groups
behind their unit gates.
