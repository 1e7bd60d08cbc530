.. ===========================================================================
.. r34_register_swaps.rst : run 34, the base again and the raised clock's worst path
.. ===========================================================================

=====================================================================
Run 34: the base again, and the raised clock's worst path
=====================================================================

1 Run
=====

Run 34 is ``make gds THREADS=8`` on a clone of 11e0828 (``git clone``) with
an empty build folder (build/ linked to /var/cache/droitwich-cmd/r34),
started at 00:47 on 2027-01-02 on cores 0 to 7. 11e0828 holds the RTL of
d4654d6 and the flow of 1d6117e, those of runs 31 to 33. Run 33's build
folder was not on this session's machine.

``make signoff`` on a clean checkout of 11e0828 fails the ECO revision's
sign-off with ``--release`` on four items: setup at SS, -6.9 ps at
``u_cadence.s2_d[1][34]`` from ``u_cadence.s1_m[1]`` (4 of 48,213
endpoints, -22.1 ps in all), and the record check's synthesized cells,
timed endpoints and cell area, whose ``cmd_eco`` rows in runs/signoff.csv
are release 1.1's. No project run has built the ECO revision of this RTL,
so this run reads the raised clock's worst path on the base's databases
while the base is built (section 3), tries the rounds' moves on a copy of
its routed database (section 4), and adds a move to round 2 (section 5).
The four items stand in signoff/pending with their figures.

Stages of the base revision (build/cmd/logs/times.txt), against runs 32
and 33 (this RTL and flow):

==========================  ==============  ==============  ==============
Stage                       Run 32 (s)      Run 33 (s)      Run 34 (s)
==========================  ==============  ==============  ==============
1_synth                     150             136             109
2_1_floorplan               35              35              28
2_2_macros                  22              24              19
2_3_pins                    20              19              17
2_4_pdn                     166             181             152
3_1_taps                    25              26              26
3_2_place_gp                525             461             439
3_3_scan                    30              25              31
3_4_resize                  364             303             355
4_1_tree                    2,199           2,393           2,162
4_cts                       1,476           1,473           1,597
5_1_repair                  1,016           1,177           1,060
5_1_grt                     603             660             615
5_2_route                   4,815           5,471           4,393
5_3_eco_spef                75              84              57
5_3_eco_ports               645             650             455
5_3_eco                     786             851             655
5_3_eco_dr                  4,112           4,850           3,346
6_final                     678             719             526
6_gds                       38              32              24
==========================  ==============  ==============  ==============

2 The base revision against runs 31 to 33
=========================================

The base reached GDS at 05:13, 4 h 26 min after the start (16,077 s of
stage time), and repeats runs 31 to 33 stage for stage:

- the placement picture (reports/3_place.png) is byte for byte
  runs/img/r30_place.png;
- the tree stage reads ``clk`` at SS with 22,564 registers, latency min
  377.2, median 450.6, mean 450.3 and max 573.9 ps, and 19,325 within 40 ps
  of the median (reports/4_1_tree.txt);
- detailed routing ended with no violation and 817,560 um of wire;
- the ECO stage's port sessions moved the same two chain ends
  (reports/5_3_eco_ports_choice.txt: chain 4's start to
  ``u_vec_path.u_vec_read.pair_word[466]``, chain 5's to
  ``u_vec_path.u_fit_predict.pred_sum[35]``);
- the ECO stage's route stopped its first attempt on DRT-1231 at
  ``u_cadence.old_sp_q[0][9]$_DFFE_PP_/SE`` after about 11 minutes, as in
  runs 30 to 33, and routed in the second: 817,149 um and no violation;
- the final database reads, in the flow's own timing
  (reports/6_final_timing.txt)::

    setup slow  worst    13.73 tns       0.00
    setup fast  worst   166.97 tns       0.00
    hold  slow  worst    18.27 tns       0.00
    hold  fast  worst     5.06 tns       0.00

- the final picture (reports/6_final.png) is byte for byte
  runs/img/r31_final.png, so no picture is committed again.

No sign-off and no own check ran on this run's base.

3 The raised clock's worst path on the base
===========================================

scripts/raise_probe.tcl times a copy of a flow database at the raised
period of flow/settings/eco.tcl (841.7 ps) on cores 8 to 14, and can apply
the rounds' setup moves in its session with the rounds' margin (20 ps),
passes and sequences, printing the reading after each; it saves no
database. Its reports are in /var/cache/droitwich-cmd/x34/reports.

On the placed database (3_place, ideal clocks, placement estimates), the
worst path into ``u_cadence.s2_d[1][34]`` starts at
``u_cadence.s1_m[1]`` and misses by 33.3 ps (worst endpoint -45.9 ps). It
is the difference ``s1_m - s1_l5[1]`` of the cadence matcher's stage 2
(cmd_cadence.sv, ``split_subtract``): after the register and one buffer,
the low half's carry runs through ten alternating OA221 and OA31 stages, and
synthesis has folded the choice between the upper half and the upper half
plus one into a chain of five AND gates ahead of the last XOR, 22 cells in
all.

On the tree stage's database after its repair at 877 ps (4_cts, propagated
clock, placement estimates), the same path reads +13.6 ps at 841.7 ps, and
every combinational cell on it is SLVT already (the base's repair at
877 ps made them so). The rounds' moves then read
(build/cmd is run 34's; reports/4_cts_raise.txt):

=========================  ===============  ================  ===========================
After                      WNS at SS (ps)   s2_d[1][34] (ps)  Cells changed
=========================  ===============  ================  ===========================
as built                   -65.1            +13.6             ..
vt                         -4.2             +13.4             1,416 swapped
size                       -1.2             +12.7             10 sized up, 46 pin swaps
registers                  +13.3            +42.3             22 registers to SLVT
=========================  ===============  ================  ===========================

The vt and size moves cannot take this path further: its cells are SLVT
and sized, and what is left is the launching register's clock-to-output
(96.9 ps for ``SDFHx1_ASAP7_75t_R`` at SS) and the capturing register's
setup time (33.9 ps). The rounds keep every register's master (design
review T21). Swapping the 22 registers that start or end a path under the
margin to their SLVT twins gave the path +29.6 ps: the capture register's
setup time fell from 33.9 to 21.0 ps, and the worst path into it now starts
at ``u_cadence.s1_m[18]``, still RVT, since ``s1_m[1]`` is SLVT. These are
placement estimates; the rounds' routed wires read 16 to 25 ps worse on the
nets they change (design review T20), which is about the distance between
+12.7 ps here and the -6.9 ps that sign-off reads after round 3.

On the final database (6_final, extracted in the probe's session, read
at 841.7 ps), the worst setup at SS is -21.6 ps (TNS -272.8 ps), hold at FF
+5.1 ps, and the path from ``u_cadence.s1_m[1]`` to
``u_cadence.s2_d[1][34]`` reads -8.6 ps with every combinational cell on it
SLVT, the last XOR too (reports/6_final_raise.txt in
/var/cache/droitwich-cmd/x34f).
The probe's moves on this database (vt, size, registers) had not ended
after 45 minutes when the work was landed, so they have no reading here;
round 1 on the base (section 6) gives the vt and size moves' reading.

The twins have the same footprint and pin shapes: the platform's LEFs of
``SDFHx1_ASAP7_75t_R`` and ``SDFHx1_ASAP7_75t_SL`` differ only in their
threshold-voltage layers (RVTN and RVTP against SLVTN and SLVTP).

4 The rounds' moves on a copy of the routed base
================================================

The routed database (5_2_route.odb, before the base's ECO stage) was copied
at 03:53 into a scratch folder as ``eco_0`` and taken through round 1 by the
flow's own scripts on cores 8 to 14 (seven threads, the router's eight):
extraction, ``eco_round.tcl`` with ``vt size``, ``eco_route.tcl`` and
``eco_timing.tcl``. It is a stand-in, not the base: it lacks the base's ECO
stage and fill, and its 2,701 nets that share a name with a cell are renamed
in the SPEF but not in the database (the base's fill stage renames them), so
the moves' session timed those nets, most of them clock nets, on placement
estimates.

Round 1 on the stand-in (reports eco_1.txt and eco_1_timing.txt in
/var/cache/droitwich-cmd/e34):

- extraction 54 s, moves 531 s: 490 endpoints under the margin at the start,
  595 cells swapped to a faster threshold voltage and one pin swap, and the
  session ended at +20.2 ps setup at SS (+17.7 ps after the vt move);
- the route, started without flow/eco_dr.sh, stopped after about six
  minutes on DRT-1231 at ``u_cadence.old_sp_q[0][9]$_DFFE_PP_/SE``, the pin
  of the base's ECO stage in runs 30 to 34; given that pin, as eco_dr.sh
  would, it routed in 2,307 s with no violation;
- on the routed wires, setup at SS went from -55.4 ps to +18.4 ps, 1.8 ps
  under the session's reading, and hold at FF stayed at -8.5 ps (the
  stand-in lacks the base's hold repair in its ECO stage). The worst
  endpoints are ``u_cadence.s2_d[2][36]`` (+18.4 ps) and
  ``u_cadence.s2_d[2][35]`` (+18.4 ps).

So on the stand-in, round 1 leaves the ``s2_d`` paths as the worst and
loses little to routing. What takes them to -6.9 ps in 11e0828's rounds on
the base, whether the base's ECO stage, rounds 2 and 3, or sign-off's
reading, is not shown here.

A second copy of ``eco_0`` took this commit's round 2 moves
(``registers buffer hold``, section 5) in their session, with the same
SPEF: 516 registers were swapped to SLVT and every net kept its wires (the
count of nets without wires was the same before and after the swaps), then
repair added 44 slew buffers (2 cells resized), 70 setup buffers and 25
hold buffers, 178 cells in all (0.15% of the base's 115,341), and ended in
its session at +12.4 ps setup at SS and +10.0 ps hold. ``u_cadence.s1_m[1]``
is among the swapped registers. That database was not routed.

Sign-off's frozen check compared it, after global routing, with the
routed copy that it started from (both with their nets renamed apart by
flow/netnames.tcl, as the flow's final stages do; ``signoff run
signoff/cmd_eco.toml -D stage=... --only frozen`` in a scratch clone):
**frozen 6 of 6 items passed**, ``clock_tree`` with 0 changes, and
``cells_resized`` 518 (the 516 registers and 2 cells of the slew repair).
So the swaps keep the tree, its sinks and the logic as sign-off reads them.

5 The registers move
====================

This commit adds the move ``registers`` to flow/eco_round.tcl and makes
round 2 ``registers buffer hold`` (flow/eco.mk). It is a round's first move:
on the routed parasitics of the round before, and before the round starts
its incremental global route, it swaps each RVT or LVT register that starts
or ends a setup path under the margin in the functional mode at SS to its
SLVT twin, checks that no net lost its wires, and lists the swaps in
eco_2_registers.txt. The round's hold move then repairs the hold that the
faster clock-to-output takes. Round 1 is left as it was, so the rounds
reach round 2 as in 11e0828's flow. The script stops when the move is not
the first of its round or has no hold move after it: ``ECO_MOVES="vt
registers hold"`` and ``"registers vt size"`` were each run and stopped with
their errors before loading the database.

The change reruns the ECO rounds only; the base's stages and their stamps
are unchanged, so run 34's base (and run 31's record) stand. Whether round
2's swaps close setup at SS once routed, and what hold repair and the SLVT
share take, is not known until the rounds run on the base: that, the ECO
revision's sign-off with ``--record`` to replace the ``cmd_eco`` rows of
runs/signoff.csv, its own checks and its release run are the open items.

6 Round 1 on the base
=====================

``make eco_round_1 THREADS=8`` on run 34's build folder, at this commit's
flow, started at 05:24 on cores 0 to 7 once the base had reached GDS
(build/cmd_eco/logs). Extraction took 60 s and the moves 615 s. In its
session, 702 endpoints were under the margin; the vt move left the worst at
-8.6 ps, ``u_cadence.s2_d[1][34]`` as on the base, and the size move ended
at -4.4 ps (``u_cadence.s2_d[2][35]``) with 17 endpoints under zero, after
697 swaps, 10 resizes and 6 moves (reports/eco_1.txt). So round 1 of
11e0828's flow, which this commit keeps, leaves the ``s2_d`` paths short
already in its own reading, and the registers move of round 2 starts from
them.
Its route stopped the first attempt on DRT-1231 at
``u_cadence.old_sp_q[0][9]$_DFFE_PP_/SE``, the pin of the base's ECO
stage, and flow/eco_dr.sh started a second attempt with that pin named,
which was still routing when the work was landed; the round has no routed
reading.

7 What is open
==============

- The rounds on the base with round 2's registers move, the ECO
  revision's GDS, its sign-off with ``--record`` (which replaces the
  ``cmd_eco`` rows of runs/signoff.csv) and its own checks, then its
  release run. Until then the four items stay in signoff/pending with
  11e0828's figures.
- How much hold repair round 2 needs after the swaps, and the SLVT share
  and leakage that they add, are not measured on the base; on the
  stand-in, 516 swaps took 25 hold buffers.
- The check that no net lost its wires in the swaps has not been seen to
  fail: no swap in these runs lost one.
- The base's sign-off with ``--release`` did not run in this session.
