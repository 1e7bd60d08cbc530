.. ===========================================================================
.. r33_make_signoff.rst : run 33, make signoff of the mended RTL from an empty folder again
.. ===========================================================================

=====================================================================
Run 33: ``make signoff`` of the mended RTL from an empty folder again
=====================================================================

1 Run
=====

Run 33 is ``make signoff ECO_SIGNOFF_FLAGS=--record`` on a clone of be3c64b
(``git clone``) with an empty build folder, started at 22:42 on 2026-12-31.
Run 32's build folder was not on this session's machine, so its stages
could not be carried on. be3c64b holds the RTL of d4654d6 and the flow of
1d6117e, run 32's: the commits between change documents and a script
outside the build only. The base's sign-off keeps the default
``--release`` and compares its figures with run 31's record of the same RTL
and flow; the ECO revision's sign-off is to write its first record. The
stages ran on cores 0 to 7 with eight threads.

The run did not end in the session. The base reached GDS at 04:08, 5 h
26 min after the start (19,582 s of stage time), slower than run 32 in
the tree stage and in both detailed routes. The recipe then started the
base's sign-off with ``--release`` on cores 8 to 14 and the ECO revision's
first round on cores 0 to 7. Run 26's base sign-off took 53 minutes on a
machine about twice as fast, so this one could not end before the work was
landed; after about four minutes it was held (SIGSTOP, not killed, so that the recipe would not go on
to its own copy of the checks), and the base's own checks ran by hand on
cores 8 to 14 on the final database (section 2). No sign-off of this run
has a verdict.

Stages of the base revision (build/cmd/logs/times.txt), against run 26
(release 1.1, another RTL on a faster machine) and run 32 (this RTL and
flow):

==========================  ==============  ==============  ==============
Stage                       Run 26 (s)      Run 32 (s)      Run 33 (s)
==========================  ==============  ==============  ==============
1_synth                     80              150             136
2_1_floorplan               19              35              35
2_2_macros                  15              22              24
2_3_pins                    14              20              19
2_4_pdn                     112             166             181
3_1_taps                    18              25              26
3_2_place_gp                355             525             461
3_3_scan                    16              30              25
3_4_resize                  280             364             303
4_1_tree                    1,201           2,199           2,393
4_cts                       745             1,476           1,473
5_1_repair                  536             1,016           1,177
5_1_grt                     348             603             660
5_2_route                   1,954           4,815           5,471
5_3_eco_spef                37              75              84
5_3_eco_ports               260             645             650
5_3_eco                     352             786             851
5_3_eco_dr                  1,317           4,112           4,850
6_final                     362             678             719
6_gds                       15              38              32
==========================  ==============  ==============  ==============

2 The base revision against runs 31 and 32
==========================================

The run repeats runs 31 and 32 stage for stage:

- the placement picture (reports/3_place.png) is byte for byte
  runs/img/r30_place.png;
- the tree stage reads ``clk`` at SS with 22,564 registers, latency min
  377.2, median 450.6, mean 450.3 and max 573.9 ps, and 19,325 within 40 ps
  of the median, and at FF min 208.2, median 249.9 and max 323.9 ps
  (build/cmd/logs/4_1_tree.log);
- detailed routing ended with no violation and 817,560 um of wire;
- the ECO stage's port sessions chose the same two chain ends as runs 31 and
  32 (reports/5_3_eco_ports_choice.txt): chain 4's start moves from
  ``u_vec_path.u_fit_acc.u_sum_r.row[10]`` (32.9 ps worst over corners) to
  ``u_vec_path.u_vec_read.pair_word[466]`` (14.1 ps), and chain 5's from
  ``u_vec_path.g_lane[1].u_fit_lane.a_diff_over[13]`` (48.7 ps) to
  ``u_vec_path.u_fit_predict.pred_sum[35]`` (11.6 ps).

The ECO stage's route (logs of 5_3_eco_dr) stopped its first attempt on
DRT-1231 at ``u_cadence.old_sp_q[0][9]$_DFFE_PP_/SE`` after 28 minutes, as
in runs 30 to 32, and routed in the second: 817,149 um and no violation.
The final database (reports/6_final_timing.txt, the flow's own reading)::

  setup slow  worst    13.73 tns       0.00
  setup fast  worst   166.97 tns       0.00
  hold  slow  worst    18.27 tns       0.00
  hold  fast  worst     5.06 tns       0.00

These are runs 31 and 32's figures, and the final picture
(reports/6_final.png) is byte for byte runs/img/r31_final.png, so no
picture is committed again.

The base's own checks, each run by hand with its ``make`` target on the
final database and the routed chain table (the arguments that ``make
own-checks`` passes), side by side on cores 8 to 14 with their work in a
folder of their own (/var/cache/droitwich-cmd/r33_checks)::

  SCAN SHIFT PASS: 8 chains, 23001 flops, 256 random bits flushed through each (6_final.v)
  RESET XCHECK PASS: 8 control outputs known after both resets (6_final.v)
  VT SHARE PASS: SLVT 4.08% of 115548 standard cells, limit 35.0% (6_final.odb)
  PASS: 0 of the floorplan and scan checks failed

The idle-power check was still building its simulator of the final netlist
(about 25 minutes in) when the work was landed, so it has no result for
this RTL's layout; it passed on run 31's final database (idle ratio
11.2%), which this one repeats.

3 What the next run needs
=========================

The build folder of this run is kept under /var/cache on the machine
(/var/cache/droitwich-cmd/r33), and stages are compared by content, so a
clone of be3c64b or of a later commit with the same RTL and flow files,
whose build/ links to that folder, goes on from the last stage that ended
with ``make signoff ECO_SIGNOFF_FLAGS=--record``. Where the folder is gone,
as run 32's was in this session, ``make signoff`` starts again from an
empty folder. What is left of it:

- the base's sign-off with ``--release`` against run 31's record, and its
  views, which take sign-off's reports;
- the ECO revision's three rounds (the first was in its moves at landing),
  its GDS, its sign-off with ``--record``, its own checks and views, and
  then its sign-off with ``--release`` against that record.

On this machine the base took 5 h 26 min to GDS, and at run 26's times
doubled the ECO revision's rounds take about three hours and each sign-off
of a revision one and a half to two, so ``make signoff`` from an empty folder does not end within one
session here, as on run 32's machine.

4 CI steps on the landed commit
===============================

The steps of .ci/run were run on a clone of be3c64b (later commits change
documents and scripts/rate_schedule.py, which no step runs) on cores 8 to
14 beside the flow, with an empty HOME:

- model tests: 55 passed (pytest was installed first, as .ci/run does);
- flow script tests: pass;
- ``signoff run signoff/cmd.toml --only lock,design,bench,mutants -j 6``:
  SIGNOFF PARTIAL with 4 passed (lock, design, bench 16 of 16, mutants),
  bench 1,000 samples per 1,000 cycles and fit time 17,620 ns, survivors
  19, 21, 95 and 102 as listed in the README;
- ``make coverage COV_JOBS=3 COV_CPUS=8-10``: pass (85 s);
- ``signoff run signoff/cmd.toml --early build/cmd/3_place.odb``, on this
  run's placement: SIGNOFF PARTIAL with 5 passed;
- scripts/check_floorplan.py on this run's build: pass, every register on a
  chain (23,001 of 23,001).

The CI step ``make place`` was not run again in a clone; this run's stages
up to placement are that step's, with the same Makefile.

5 Scoring rate: window schemes
==============================

Interface 3.5 requires every complete field to be scored once with the
window as it stood at its completion, and the window of the RTL does that
only for fields of about 100 beats or more (runs 28 and 29). No mend was
written in this session either. scripts/rate_schedule.py, the model of
run 32's record at the level of fields, now takes a window scheme
(``--scheme``), charges a batch for the writes of its own channel that
arrive while it is read (``--writes``) and adds two patterns chosen to load
one channel while the matcher serves the others (``--adversarial``):
``switch``, eight channels one field each in turn and then one channel
alone, and ``lonelyH``, seven channels one field each and then the eighth
for H fields. With ``--scheme rtl`` and no other option its output is run
32's, figure for figure.

The schemes, all with one 256x64 macro a channel:

- ``rtl``: the RTL, 17 words a field and 15 slots; a batch of n fields
  lasts 17 x (9 + n) cycles, at most five fields.
- ``packed``: the 16 regions of a field in 10 words (two 20-bit counts
  each; a region counts at most 1,023 x 1,023 beats), the global entry
  formed from the regions' sums, 25 slots. A batch reads the ten fields of
  its oldest field's window into sums of all 16 regions at once (100 words),
  then for each later field its own 10 words and the 10 of the field ten
  older, and passes each window's 17 entries to the scores: 100 + 20 x
  (n - 1) + 17 cycles.
- ``swap``: ``packed``, with each channel's 16 regions' sums (7 sums of 21
  and 23 bits each, 38 words) kept in its own macro between batches and
  swapped with the matcher's at each batch: 38 + 20 x n + 17 cycles, and 21
  slots, of which a channel needs ten older ones.

The worst of the 15 patterns, 64-beat fields, 4 cycles of overhead a batch,
with the writes of the channel being read charged to its batch (slots
needed against the slots that the scheme has; latency from a field's
completing beat to the end of its batch)::

  scheme  order      unscored  slots      latency
  rtl     most             21  31 of 15    15,957
  rtl     full             21  31 of 15     5,760
  packed  most             10  20 of 25    13,129
  packed  oldest           24  34 of 25     1,691
  packed  full             11  21 of 25     2,679
  packed  alternate        11  21 of 25     2,850
  swap    most              6  17 of 21     3,149
  swap    oldest           15  26 of 21       910
  swap    full              9  20 of 21     1,286
  swap    alternate         7  18 of 21     1,504

``full`` takes a channel with five waiting fields first, ``alternate``
picks by most waiting fields and by oldest field in turn.

``--search 1,500`` then looked, from each of four seeds, for patterns of
phases (a set of channels sending some fields each in turn, for some
rounds) that leave the most fields of one channel unscored, with the writes
charged (runs/r33_rate_search.txt, with each worst pattern; the search is
repeatable, and a second run of one job printed the same). The worst of
the four seeds::

  scheme  order      unscored  slots      latency
  packed  most             10  20 of 25 2,383,440
  packed  oldest           26  36 of 25     1,747
  packed  full             12  22 of 25     3,346
  packed  alternate        14  24 of 25     2,794
  swap    most              6  17 of 21     3,650
  swap    oldest           15  26 of 21       990
  swap    full             10  21 of 21     1,317
  swap    alternate         8  19 of 21     1,404

The search found worse patterns than the fixed ones for every order: under
``most`` a channel's fields waited 2.4 million cycles in ``packed``, and
``full`` in ``swap`` used every slot.

What the model shows:

- The ``switch`` pattern defeats every order that serves channels by age
  alone: the backlog of eight interleaved channels drains one batch a
  channel while the one channel that goes on sending fills its slots
  (``packed``, ``oldest``: 24 fields). The RTL's order bounds the slots but
  not the wait.
- The reason is the cost of a batch's first window. Under ``packed`` it is
  100 word reads on the channel's one port, more than the 64 beats of the
  shortest field, so batches of one field each cost the matcher more time
  than their fields bring, and whichever channel is not served meanwhile
  gathers fields. ``swap`` brings that cost down to 38 words.
- Orders that mix size and age (``full``, ``alternate``) stayed within the
  slots of ``packed`` and ``swap`` on the fixed patterns, with latencies of
  1,286 to 2,850 cycles, but the search brought them to within one slot of
  the macro (``packed``, ``alternate``: 24 of 25) or to its last slot
  (``swap``, ``full``: 21 of 21). Neither candidate has a margin that a
  search cannot take.

What it does not show: the patterns are not a worst case, and no bound in
cycles or slots has been derived for any scheme and order, so none of them
can yet be written into interface 3.5. Both candidates also cost area: sums
of all 16 regions at once are 2,416 register bits in the matcher, against
the 151 bits of one entry's sums now, in a block whose starting utilization
is already 54.57% against the plan's 53%. A mend needs a scheme, an order
and a proof of its bound together, and then its own layout of both
revisions.
