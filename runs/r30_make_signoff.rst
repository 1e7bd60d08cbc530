.. ===========================================================================
.. r30_make_signoff.rst : run 30, make signoff on the retimed mended RTL
.. ===========================================================================

==========================================================
Run 30: ``make signoff`` on the retimed mended RTL
==========================================================

1 Run
=====

Run 30 is ``make signoff SIGNOFF_FLAGS="--release --record"`` on a clone of
d4654d6 with an empty build folder, on cores 0 to 7 with eight threads,
started at 19:15 on 2026-12-30. d4654d6 holds the RTL of e773394 (run 29's
record) and two changes that answer run 29's global route:

- The window registers its scoring arbiter's choice and takes it a cycle
  later if that channel is still pending; no choice is made in a cycle with
  a run or a pick. Arbitration and the picked channel's state each take a
  cycle, and each batch or message starts one cycle later.
- Synthesis maps the window, cadence matcher, difference unit and region
  accumulator first, to 640 ps in ABC's reckoning (flow/settings/synth.tcl,
  ``synth_unit_periods``), and the other units at 841.7 ps as before.

The run reached GDS at 21:47. The session's remaining time did not allow
the rest of ``make signoff`` (the ECO revision's three rounds, its sign-off
and both revisions' own checks and views), so make was stopped after
6_gds, and the base's sign-off was run by hand on the run's build folder:
``signoff run signoff/cmd.toml -j 15 --out`` a folder of its own, on cores
0 to 14, without the release bars or the record (section 7). The ECO
revision was not built, and no own check ran on this layout.

Stages so far (build/cmd/logs/times.txt):

======================  ===============  ===============================================
Stage                   Time (s)         Result
======================  ===============  ===============================================
1_synth                 98               105,833 cells, 32,044.0 um2 with macros
2_1_floorplan           23               starting utilization 54.57%
2_4_pdn                 121              ..
3_2_place_gp            305              ..
3_4_resize              183              WNS -10.6 ps, TNS -0.30 ns, hold -6.4 ps
4_1_tree                1,286            median 450.6 ps at SS, 249.9 ps at FF
4_cts                   847              repair: setup +13.3 ps, hold +15.0 ps
5_1_repair              581              ..
5_1_grt                 331              no overflow; WNS -2.5 ps, TNS -0.0025 ns
5_2_route                 2,131            0 violations, 817,560 um, 1,251,662 vias
5_3_eco_spef            44               ..
5_3_eco_ports           310              ``scan`` port registers +48.7 ps at SS
5_3_eco                 425              222 cells added, 38 resized, 264 swapped
5_3_eco_dr              1,974            two attempts (section 6); 0 violations
6_final                 387              WNS +13.3 ps at SS, hold +5.2 ps at FF
6_gds                   20               ..
======================  ===============  ===============================================

2 Synthesis
===========

ABC's own delay of each unit mapped first (logs/1_synth.log), against run
29's synthesis of e773394 at 841.7 ps:

====================  ============  ============
Unit                  Run 29 (ps)   Run 30 (ps)
====================  ============  ============
``cmd_cadence``       837.4         749.7
``cmd_window``        837.1         630.5
``cmd_diff``          833.2         677.5
``cmd_region_acc``    813.3         676.7
====================  ============  ============

The cadence matcher reached 720.7 ps in run 29's trial with the same RTL and
ABC target, and 749.7 ps here; the two syntheses differ in the window's RTL
and in the region accumulator mapped first, and the cause of the 29 ps was
not traced. Cells and area are those of run 29 within 48 cells; the
floorplan and scan check passes with 23,001 registers on chains and a
starting utilization of 54.57% (55.90% placed with taps and repair),
against the project's 55% after RTL freeze. The specification's 53% is not
met. The clock branch report (runs/clock_branches/issue30_rtl.txt) is this
synthesis's.

3 Function checks
=================

On d4654d6, outside the run (cores 8 to 14): ``signoff run signoff/cmd.toml
--only lock,design,bench`` passes (bench 16 of 16, fit time 17,620 ns,
1,000 samples per 1,000 cycles), and ``--only coverage,mutants`` passes with
survivors 19, 21, 95 and 102, as on 6964938.

The two new assertions were each seen to fail on a bad RTL, in clones
outside the repository (``--only bench``, three cores each):

- ``cmd_cadence.sv``, thresholds taken with no earlier token before stage 8:
  with the thresholds also taken at the second window of a scoring, the
  ``cadence`` run fails at that assertion (15 of 16 items pass).
- ``cmd_window.sv``, the arbiter's choice one-hot or zero: with the choice
  formed as the OR of both round-robin candidates, five runs fail at that
  assertion (11 of 16 items pass).

4 Placement and tree
====================

Placement repair (reports/3_4_timing.txt, ideal clocks) ends at WNS -10.6
ps and TNS -0.30 ns, against -12.2 ps and -0.46 ns in run 29; the worst
endpoints are the cadence matcher's stage 1 to 5 and sums, and the window's
pick is gone from the list. The placement picture is
runs/img/r30_place.png.

The tree stage (reports/4_1_tree.txt)::

  clk SS: 22564 registers, latency min 377.2, median 450.6, mean 450.3, max 573.9 ps, 19325 within 40 ps of the median
  clk FF: 22564 registers, latency min 208.2, median 249.9, mean 247.9, max 323.9 ps, 22319 within 40 ps of the median

The median at SS is 0.6 ps over the plan's 450 ps (run 28: 446.1 ps, run
29: 449.2 ps, release 1.1: 445.0 ps). The plan's figure is read at the tree
stage on estimated wires; in release 1.1 the routed mean arrival that
sign-off reads was 411.4 ps at SS, against a tree-stage median of 445.0 ps. The ``scan`` port registers read up to +51.3 ps
from the clock's mean at SS at this stage; the ECO stage's port sessions
balance them on the routed wires.

5 Repair and global route
=========================

The tree stage's setup repair (logs/4_cts.log) ended at +13.3 ps (run 29:
+2.9 ps) with 603 buffers and 3,788 cells resized; hold repair inserted 5,223
buffers (run 29: 4,423) and ended at +15.0 ps.

Global routing has no overflow on any layer (1,033,440 um). On global-route
parasitics (reports/5_1_timing.txt)::

  worst slack max -2.50
  tns max -2.50
  worst slack min -0.36
  tns min -0.49

  u_vec_path.u_fit_ctrl.gate_enable$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1202.99 1205.49   -2.50 (VIOLATED)
  u_window.g_channel[3].sum_high[29]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1263.28 1260.48    2.80 (MET)
  u_window.g_channel[1].sum_high[29]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1263.83 1260.45    3.38 (MET)

One endpoint misses setup, the fitter's gate enable, by 2.5 ps; the next are
the window's global sums. Run 29 read -26.2 ps and -0.65 ns here, and run 28
-24.9 ps and -0.18 ns.

6 Route, ECO stage and final database
=====================================

Detailed routing ended with no violation (817,560 um, 1,251,662 vias). On the
extracted wires before the ECO stage (reports/5_3_eco_before.txt)::

  setup slow  worst   -14.05 tns     -18.51
  setup fast  worst   168.50 tns       0.00
  hold  slow  worst     0.29 tns       0.00
  hold  fast  worst    -7.63 tns     -81.86

with 36 slew violations (the worst 62.5 ps over the 320 ps limit). The ECO
stage (logs/5_3_eco.log) inserted 44 buffers on 35 nets for slew, resized
302 cells (265 of them to a faster threshold voltage) and swapped 81 pins for
setup, ending at +31.3 ps in its own reckoning against its 40 ps margin, and
inserted 76 hold buffers (+10.0 ps in its reckoning).

The stage's port sessions (reports/5_3_eco_ports.txt) read the ``clk`` port
registers, by interface, from the clock's mean::

  SS scan           +48.7   +48.7
  SS vec            -28.8   -22.1
  TT scan           +36.3   +36.3
  FF scan           +29.5   +29.5
  FF vec            -29.6   -25.3
  SS worst: +48.7 ps as routed, +48.7 ps with the sizes

The ``scan`` group's worst is ``u_vec_path.g_lane[1].u_fit_lane.a_diff_over[13]``,
the first register of scan chain 5, on leaf ``clk_b12_l142``:
+48.7 ps at SS against the specification's 5% of 877 ps (43.85 ps) and of
841.7 ps (42.085 ps). The stage's sizes do not move it. In release 1.1
every ``clk`` port register, the chain ends among them, sat within 24.6 ps
at SS. The chain ends are chosen by the scan stage
on the placed netlist, before the tree, and this netlist's ends fell on a
late branch. At this run's commit no stage chooses the ends again after the
tree.

The stage's detailed route stopped its first attempt on DRT-1231 at
``u_cadence.old_sp_q[0][9]$_DFFE_PP_/SE``, a pin that run 25's list does not
name (the list's three pins were given), and routed in the second attempt
with that pin's net, with no violation (817,131 um). The final database
(reports/6_final_timing.txt, the flow's own reading at both corners)::

  setup slow  worst    13.31 tns       0.00
  setup fast  worst   166.77 tns       0.00
  hold  slow  worst    18.50 tns       0.00
  hold  fast  worst     5.23 tns       0.00

The worst setup endpoints are ``u_vec_path.u_vec_in.push_overrun`` (+13.3
ps), a fitter lane's term (+19.5 ps) and the cadence matcher's exit compares
(+20.0 ps). The layout picture is runs/img/r30_final.png.

7 Sign-off
==========

``signoff run signoff/cmd.toml -j 15`` on the run's final database took
3,018 s and reads **SIGNOFF FAIL**: 27 checks pass, and ``clocks`` and
``record`` fail (``frozen``, ``antenna``, ``rebuilt``, ``levels`` and
``faults`` not applicable)::

  FAIL  clocks       15 of 16 items passed, 2449 s
  port_skew/func/SS/clk: 0.048646 ns (at most 0.04385),
    u_vec_path.g_lane[1].u_fit_lane.a_diff_over[13]$_DFFE_PP_/CLK at 0.4729,
    mean 0.4242; 1 of 259 port registers over
  FAIL  record       16 of 20 items passed
    fail cell_area_um2: 18416, recorded as 17267 (within 345)
    fail synth_cells: 1.0582e+05, recorded as 99696 (within 1.99e+03)
    fail timed_endpoints: 96784, recorded as 91094 (within 1.82e+03)
    fail wire_length_um: 8.1713e+05, recorded as 7.7697e+05 (within 1.55e+04)

The ``record`` check compares the figures with runs/signoff.csv, which
release 1.1's RTL wrote; this run was not given ``--record``, so that
failure says only that the mended RTL is larger (18,416 um2 of cells
against 17,267, 817,130 um of wire against 776,970). ``bench`` (16 of 16),
``equiv``, ``lvs``, ``drc``, ``gatesim`` (24 of 24), ``slack`` (36 of
36), ``corners``, ``ir``, ``routing`` and the rest pass. The figures line
reads setup slack +13.3 ps, hold slack +5.2 ps, 121.44 mW and 96,784 timed
endpoints.

The one miss is the first register of scan chain 5,
``u_vec_path.g_lane[1].u_fit_lane.a_diff_over[13]``, on the ``scan_in[5]``
path (chain table, reports/4_1_scan_chains.txt): its clock arrives 48.6
ps after the mean at SS. The tree stage read it +44.4 ps from its target on
global-route parasitics after trying the sizes of its gate-level buffer and
leaf (both BUFx12f at the end), and the tree stage can add a balancing
buffer only ahead of an early leaf. The answer, a chain end chosen again on
the routed wires in the ECO stage (flow/eco_chains.tcl), follows this
record.
