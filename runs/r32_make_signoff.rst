.. ===========================================================================
.. r32_make_signoff.rst : run 32, make signoff of the mended RTL from an empty folder
.. ===========================================================================

==================================================================
Run 32: ``make signoff`` of the mended RTL from an empty folder
==================================================================

1 Run
=====

Run 32 is ``make signoff ECO_SIGNOFF_FLAGS=--record`` on a clone of 1d6117e
(``git clone``) with an empty build folder, started at 15:06:44 on
2026-12-31. 1d6117e holds the RTL of d4654d6 and the flow of af50f72: its
only change to the flow is the Makefile's ``ECO_SIGNOFF_FLAGS``, which sets
the ECO revision's sign-off flags apart from the base's. The base's sign-off
keeps the default ``--release`` and compares its figures with run 31's
record of the same RTL and flow; the ECO revision of this RTL has no record
yet, so its sign-off was to write one. The stages ran on cores 0 to 7 with
eight threads, as in every run since run 16.

The run did not end in the session. On this session's machine each stage
took 1.5 to 2.5 times run 26's time (the ECO stage's route, with an
attempt more, 3.1 times), the most in detailed routing, so the
base reached GDS at 20:03, 4 h 57 min after the start. The base's sign-off
with ``--release`` then started beside the ECO revision's first round; at
about two hours on seven cores it could not end before the session's work
was landed, so it was stopped after 7 minutes, which let the recipe go on
to the base's own checks on the same cores (section 3). The ECO revision's
first round was still running when the work was landed. No sign-off of
this run has a verdict.

Stages of the base revision (build/cmd/logs/times.txt), against run 26
(release 1.1, another RTL on a faster machine) and run 30 (this RTL):

==========================  ==============  ==============  ==============
Stage                       Run 26 (s)      Run 30 (s)      Run 32 (s)
==========================  ==============  ==============  ==============
1_synth                     80              98              150
2_1_floorplan               19              ..              35
2_2_macros                  15              ..              22
2_3_pins                    14              ..              20
2_4_pdn                     112             ..              166
3_1_taps                    18              ..              25
3_2_place_gp                355             ..              525
3_3_scan                    16              ..              30
3_4_resize                  280             ..              364
4_1_tree                    1,201           1,286           2,199
4_cts                       745             ..              1,476
5_1_repair                  536             581             1,016
5_1_grt                     348             331             603
5_2_route                   1,954           ..              4,815
5_3_eco_spef                37              ..              75
5_3_eco_ports               260             310             645
5_3_eco                     352             ..              786
5_3_eco_dr                  1,317           ..              4,112
6_final                     362             ..              678
6_gds                       15              ..              38
==========================  ==============  ==============  ==============

Run 30's column gives only the times that its record names.

2 The base revision against runs 30 and 31
==========================================

The stages' inputs are those of runs 30 and 31, and the run repeats them:

- the tree stage reads ``clk`` at SS with 22,564 registers, latency min
  377.2, median 450.6, mean 450.3 and max 573.9 ps, and 19,325 within 40 ps
  of the median (build/cmd/logs/4_1_tree.log), as in run 30;
- global routing has no overflow (1,033,440 um);
- the detailed route ended its fifth iteration with no violation;
- the ECO stage's port sessions chose the same two chain ends as run 31's
  (reports/5_3_eco_ports_choice.txt): the start of chain 4 moves from
  ``u_vec_path.u_fit_acc.u_sum_r.row[10]`` (32.9 ps worst over corners) to
  ``u_vec_path.u_vec_read.pair_word[466]`` (14.1 ps), and that of chain 5
  from ``u_vec_path.g_lane[1].u_fit_lane.a_diff_over[13]`` (48.7 ps) to
  ``u_vec_path.u_fit_predict.pred_sum[35]`` (11.6 ps), and the ``scan``
  group reads +21.7 ps at FF with them, as in run 31.

The ECO stage's route (reports and logs of 5_3_eco_dr) stopped its first
attempt on DRT-1231 at ``u_cadence.old_sp_q[0][9]$_DFFE_PP_/SE`` after
about 20 minutes, as in runs 30 and 31, and routed in the second: 817,149
um and no violation. The final database (reports/6_final_timing.txt, the
flow's own reading)::

  setup slow  worst    13.73 tns       0.00
  setup fast  worst   166.97 tns       0.00
  hold  slow  worst    18.27 tns       0.00
  hold  fast  worst     5.06 tns       0.00

These are run 31's figures, and the placement and final pictures
(reports/3_place.png, reports/6_final.png) are byte for byte run 30's
runs/img/r30_place.png and run 31's runs/img/r31_final.png, so they are not
committed again. Run 31's sign-off with ``--record`` (SIGNOFF PASS, 28
checks) read that layout; the release run's reading of it is not done.

3 Own checks
============

``make own-checks CHECK_CPUS=8-14`` on the final database, in the recipe
after the stopped sign-off, gave before the work was landed::

  SCAN SHIFT PASS: 8 chains, 23001 flops, 256 random bits flushed through each (6_final.v)
  RESET XCHECK PASS: 8 control outputs known after both resets (6_final.v)
  VT SHARE PASS: SLVT 4.08% of 115548 standard cells, limit 35.0% (6_final.odb)

The idle-power check was still building its simulator of the final netlist
(27 minutes in), and the floorplan check had not started. Both passed on
run 31's final database (idle ratio 11.2%), which these three figures
match.

4 What the next run needs
=========================

The build folder of this run is kept under /var/cache on the machine and
stages are compared by content, so a clone of the same commit whose build
folder links to it goes on from the last stage that ended. What is left of
``make signoff``:

- the base's sign-off with ``--release`` against run 31's record, its own
  checks and its views;
- the ECO revision's three rounds, its GDS, its sign-off with ``--record``,
  its own checks and views, and then its sign-off with ``--release`` against
  that record.

On this machine the ECO revision's rounds take about three hours and each
sign-off of a revision one and a half to two, so the whole of ``make
signoff`` from an empty folder takes longer than one session here: run 26
took 4 h 27 min on a machine twice as fast.

5 CI steps on the landed commit
===============================

The steps of .ci/run were run on a clone of cffc6ef (the commit before this
record; later commits change documents only) beside the ECO stage, on
cores 8 to 14 with an empty HOME:

- model tests: 55 passed;
- flow script tests: pass, each truncated session fails as expected;
- ``signoff run signoff/cmd.toml --only lock,design,bench,mutants -j 6``:
  SIGNOFF PARTIAL with 4 passed, bench 1,000 samples per 1,000 cycles and
  fit time 17,620 ns, survivors 19, 21, 95 and 102 (577 s);
- ``make coverage``: pass (86 s);
- ``signoff run signoff/cmd.toml --early build/cmd/3_place.odb``, on this
  run's placement: SIGNOFF PARTIAL with 5 passed (175 s);
- scripts/check_floorplan.py on this run's build: pass, every register on a
  chain (23,001 of 23,001).

The CI step ``make place`` was not run again in a clone; this run's stages
up to placement are that step's, with the same Makefile.

6 Scoring rate
==============

Interface 3.5 requires every complete field to be scored once with the
window as it stood at its completion. The window does that for fields of
about 100 beats or more, and one channel's fields of 88 beats or fewer sent
back to back overflow its 15 slots (scripts/rate_probe.sh, runs 28 and 29).
No mend was written in this session. Two sentences of interface 3.5 that
left such fields' scores undefined contradicted that rule and were taken
out; the 6,000-cycle bound stays stated for fields of full lines only.

scripts/rate_schedule.py is a model of the scoring at the level of fields,
not of the RTL's cycles: a batch of n fields of one channel lasts 17 x
(9 + n) + 4 cycles, the matcher's one entry a cycle, and window writes cost
no read cycle, so its slot counts are the least that such a window needs.
Its output with 64-beat fields, the shortest complete field at 16 x 16::

  batch cost 17 x (9 + n) + 4 cycles, at most 5 fields a batch, 64-beat fields
  policy   pattern   unscored slots  latency
  most     single           7    17      432
  most     genlock          4    14     1920
  most     worst           11    21    17523
  oldest   worst           20    30     1922
  round    worst           22    32     4460
  full     worst           12    22     2322

``most`` is the RTL's order, ``single`` one channel alone, ``genlock``
eight channels interleaved beat by beat and ``worst`` the worst of those
and eight patterns of random runs of one channel's beats. Slots are the
nine older slots, the fields not yet scored and the field being written.
With one channel alone the model's order needs 16 slots at 76 beats and 15
at 84, where the RTL already fails at 88 (the model leaves out the writes'
collisions). With eight channels in random runs it needs 17 slots at 100
beats and 15 at 128, so the RTL's floor for interleaved channels is likely
higher than for one channel; that was not run on the RTL.

What the model shows:

- The RTL's order keeps the fewest slots, but a channel with one waiting
  field can wait while others hold more (17,523 cycles on a random
  pattern), so it gives no bound in cycles.
- An oldest-first order bounds the wait on these patterns (1,922 cycles) but
  needs 30 slots.
- Counts fit in 20 bits at the largest raster (W and H at most 4,092 by the
  RASTER register, so a region counts at most 1,023 x 1,023 beats), so a
  field's 16 regions pack into 10 words of the same macro, 11 with the
  global entry: 23 to 25 slots. An order that takes a channel with five
  waiting fields first, and otherwise the oldest field (``full``), needed 22
  slots and 2,322 cycles on the patterns.

That last is a candidate for the mend, not a mend: the patterns are not a
worst case, no bound has been derived for it, and it changes the window's
write path (packing a row's finals), its read path (one word read serves
two or three entries) and so the layout.
