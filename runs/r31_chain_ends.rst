.. ===========================================================================
.. r31_chain_ends.rst : run 31, scan chain ends chosen again in the ECO stage
.. ===========================================================================

==================================================================
Run 31: scan chain ends chosen again on the routed wires
==================================================================

1 Run
=====

Run 31 is ``make signoff SIGNOFF_FLAGS="--release --record"`` on a clone of
af50f72, on cores 0 to 7 with eight threads, started at 03:31 on
2026-12-31. Its build folder is run 30's (runs/r30_make_signoff.rst). The
stages' inputs are compared by content, and af50f72 changes only inputs of
the base's ECO stage (flow/eco_chains.tcl, flow/eco_ports.tcl,
flow/eco_ports_choose.tcl, flow/eco_ports.sh, flow/eco.tcl and
flow/settings/eco_ports.tcl), so make ran the base again from the ECO
stage, with synthesis, placement, the tree, global and detailed routing of
run 30 as they stand, and then the whole of ``make signoff``: the base's
sign-off, own checks and views beside the ECO revision's three rounds, and
the ECO revision's sign-off, own checks and views.

This run is a development build. It is not a release run: that starts from
an empty build folder on a clean checkout (as run 26 did for release 1.1).

The sign-off tool (1.6d) refuses ``--record`` with ``--release`` ("CI and
releases compare figures with the record; write it in a run of your own"),
so ``make signoff`` with both flags stopped each sign-off at once; the
flags of runs 28 and 30 had never reached a sign-off. The base's sign-off
was then run by hand on the same build folder, ``signoff run
signoff/cmd.toml --record -j 7`` on cores 8 to 14 (section 4). The base's
own checks ran inside ``make signoff`` while that run shared cores 8 to 14,
and the idle-power check's Verilator build timed out after 3,600 s there;
it was run again afterwards (section 5).

The ECO revision's first round was killed by the kernel's out-of-memory
handler in its detailed route (21.2 GB resident) while the base's sign-off
ran beside it, after two attempts had stopped on DRT-1231
(``u_cadence.old_sp_q[0][9]$_DFFE_PP_/SE``, then
``u_cadence.s1_l5[4][32]$_DFFE_PP_/D``). The ECO revision of this RTL is
therefore not built in this run. Its rounds were started again alone on
cores 0 to 7 at 06:37 (section 6).

Stages (build/cmd/logs/times.txt):

======================  ===============  ===============================================
Stage                   Time (s)         Result
======================  ===============  ===============================================
5_3_eco_spef            58               ..
5_3_eco_ports           479              chain 5 and chain 4 starts moved; ``scan`` +23.8 ps at SS
5_3_eco                 572              224 cells added, 38 resized, 264 swapped
5_3_eco_dr              2,149            two attempts; 0 violations, 817,149 um
6_final                 399              WNS +13.7 ps at SS, hold +5.1 ps at FF
6_gds                   17               ..
======================  ===============  ===============================================

The two port stages took longer than run 30's (479 s against 310 s) while a
CI dry run shared the machine's other cores.

2 Chain ends
============

The port sessions (reports/5_3_eco_ports_choice.txt) found two chain ends
further than 25 ps from the mean at some corner, both chain starts, and
chose a register of the same chain within 15 ps at all three corners::

  chain 4 start: u_vec_path.u_fit_acc.u_sum_r.row\[10\]$_DFFE_PP_, 32.9 ps worst over corners,
    replaced by u_vec_path.u_vec_read.pair_word\[466\]$_DFFE_PP_, 14.1 ps, 25.2 um away (400 candidates)
  chain 5 start: u_vec_path.g_lane\[1\].u_fit_lane.a_diff_over\[13\]$_DFFE_PP_, 48.7 ps worst over corners,
    replaced by u_vec_path.u_fit_predict.pred_sum\[35\]$_DFF_P_, 11.6 ps, 3.0 um away (400 candidates)

The confirm sessions, with the moves and the one leaf size applied, read
(reports/5_3_eco_ports.txt)::

  SS scan           +48.7   +23.8
  TT scan           +36.3   +22.5
  FF scan           +29.5   +21.7
  SS worst: +48.7 ps as routed, +23.8 ps with the chain ends and sizes
  TT worst: +36.3 ps as routed, -24.5 ps with the chain ends and sizes
  FF worst: -29.6 ps as routed, -25.3 ps with the chain ends and sizes

The ECO stage applied both moves with no shift-path buffer left without a
load, and wrote the routed chain table (reports/5_3_scan_chains.txt): each
chain keeps its length (3,223 or 3,224 registers on ``clk``, 437 on
``hclk``), and chains 4 and 5 start on the new registers.

The moved old first register of chain 5 now follows the new one, and its
clock comes about 48 ps later, so the new shift step missed hold before
repair: -30.5 ps at SS and -35.8 ps at FF (reports/5_3_eco_before.txt,
-111.3 ps TNS at FF, against -7.6 ps and -81.9 ps in run 30). Hold repair
found 176 endpoints under its margin, inserted 79 buffers (run 30: 76) and ended at +10.0 ps in
its own reckoning, the stage's margin.

3 Route and final database
==========================

The stage's detailed route stopped its first attempt on DRT-1231 at
``u_cadence.old_sp_q[0][9]$_DFFE_PP_/SE``, as in run 30, and routed in the
second with that pin's net (817,149 um, 1,251,929 vias, no violation). The
final database (reports/6_final_timing.txt, the flow's own reading)::

  setup slow  worst    13.73 tns       0.00
  setup fast  worst   166.97 tns       0.00
  hold  slow  worst    18.27 tns       0.00
  hold  fast  worst     5.06 tns       0.00

The layout picture is runs/img/r31_final.png.

4 Sign-off
==========

``signoff run signoff/cmd.toml --record -j 7`` took 4,974 s and reads::

  PASS  clocks       16 of 16 items passed, 4233 s
  PASS  slack        36 of 36 items passed, 2670 s
  PASS  drc          3 of 3 items passed, 4274 s
  PASS  routing      5 of 5 items passed, 4974 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  figures: ... cell_area_um2=18417 wire_length_um=8.1715e+05 power_mw=121.44 period_ns=0.877
    setup_slack_ns=0.013725 hold_slack_ns=0.005055 timed_endpoints=96784 ...
  SIGNOFF PASS cmd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passes: ``bench`` 16 of 16, ``gatesim`` 24 of 24, ``equiv``,
``lvs``, ``mutants`` (survivors 19, 21, 95 and 102, as on d4654d6),
``power``, ``ir``, ``crossings`` and the rest. The clocks check, which run 30
failed on the first register of chain 5, passes all 16 items. The figures
are written to runs/signoff.csv for ``cmd``; the ``cmd_eco`` rows there are
still release 1.1's.

This is the base revision of the mended RTL signed off at 877 ps, with the
record, on a development build. It is not a release: the ECO revision is
not built, and no run has rebuilt this layout from an empty folder with
``--release``.

5 Own checks
============

``make own-checks`` on the base's final database, run again alone on cores 8
to 14 after the sign-off, passes 5 of 5:

- scan shift: 8 chains, 23,001 flip-flops, 256 random bits flushed through
  each, against the routed chain table (reports/5_3_scan_chains.txt), which
  names the two new first registers;
- four-state reset: 8 of 8 control outputs known after both resets;
- SLVT share: 4.08% of 115,548 standard cells (limit 35%);
- idle ratio: 11.2% (1.99 of 17.80 mW at TT, limit 15%);
- floorplan and scan: every register on a chain (23,001 of 23,001).

Inside ``make signoff`` the idle check had failed: its Verilator build of the
final netlist took 4,407 s beside the sign-off run on the same seven cores,
over the check's 3,600 s limit. ``make views-reports`` then copied the
sign-off's timing, IR and power reports into the base's views.

6 ECO revision
==============

The ECO revision's rounds (``make -j2 eco_gds eco_timing``) were started
again at 06:37, alone on cores 0 to 7. Round 1's moves took 501 s and its
route started at 06:46; the state at the end of this session follows.

Round 1's route stopped its first two attempts on DRT-1231 at
``u_cadence.old_sp_q[0][9]$_DFFE_PP_/SE`` and
``u_cadence.s1_l5[4][32]$_DFFE_PP_/D``, as before, and routed in the third,
which ended at 07:49; its timing session took 411 s. Round 2's moves took
463 s and its route was still running when the session's work was landed
at 08:20, so rounds 2 and 3, the ECO revision's GDS, sign-off, own checks
and views are not done, and round 1's slack was not read into this record.
