=====================================================================
Runs 26 and 26e: ``make signoff`` from a clean checkout, release 1.1
=====================================================================

1 The run
=========

``make signoff`` ran on a clone of 2a45a11 (``git clone``) with an empty build folder, with no
arguments, on this machine's 15 cores and 47 GB. The flow of 2a45a11 is that of 830043d; the
commits after it change documents only. It ran from 21:43:24 to 02:10:11 (16,007 s, 4 h 26 min 47 s) and ended with exit
status 0. The stages up to GDS ran on
cores 0 to 7 with eight threads, as in every run since run 16. Nothing else ran on the machine apart
from the peak-memory sampler and the comparisons of section 2, which read files only.

Stages of the base revision (build/cmd/logs/times.txt), with run 24 (release 1.0) and, from the
ECO stage on, run 25 (the development build of 1.1, whose stages up to detailed route are copies of
run 24's):

==========================  ==============  ==============  ==============  ================
Stage                       Run 24 (s)      Run 25 (s)      Run 26 (s)      Peak (GB)
==========================  ==============  ==============  ==============  ================
1_synth                     102             ..              80              0.5
2_1_floorplan               25              ..              19              1.0
2_2_macros                  16              ..              15              0.8
2_3_pins                    16              ..              14              0.5
2_4_pdn                     140             ..              112             2.4
3_1_taps                    17              ..              18              0.8
3_2_place_gp                305             ..              355             2.1
3_3_scan                    19              ..              16              0.8
3_4_resize                  316             ..              280             2.0
3_4_image                   4               ..              5               ..
4_1_tree                    1,223           ..              1,201           3.0
4_cts                       730             ..              745             2.6
5_1_repair                  526             ..              536             3.6
5_1_grt                     355             ..              348             3.0
5_2_route                   2,550           ..              1,954           18.9
5_3_eco_spef                52              52              37              0.6
5_3_eco_ports               ..              361             260             1.9 each
5_3_eco                     499             509             352             4.7
5_3_eco_dr                  1,497           1,598           1,317           19.4
6_final                     433             417             362             5.5
6_image                     4               5               4               0.5
6_gds                       19              17              15              0.9
==========================  ==============  ==============  ==============  ================

The base took 8,045 s of stage time from RTL to GDS (2 h 14 min), against 8,848 s in run 24.
The port sessions (six OpenROAD sessions of about 1.9 GB, three side by side at a time) added 260 s;
detailed route took 596 s less than in run 24, whose machine was not otherwise idle, and the ECO
stage's route 180 s less. Then, from the routed base (build/cmd_eco/logs/times.txt):

==========================  ==============  ==============  ==============  ================
Stage                       Run 24e (s)     Run 25e (s)     Run 26e (s)     Peak (GB)
==========================  ==============  ==============  ==============  ================
eco_1_spef                  47              49              42              1.0
eco_1_moves                 472             535             425             5.0
eco_1_route                 1,298           1,347           1,134           19.3
eco_2_spef                  51              44              44              1.0
eco_1_timing                399             358             330             3.6
eco_2_moves                 413             398             361             5.1
eco_2_route                 1,391           1,348           1,092           20.0
eco_3_spef                  45              53              48              1.0
eco_2_timing                360             477             357             3.6
eco_3_moves                 379             486             361             5.1
eco_3_route                 1,449           1,336           1,134           19.4
eco_final                   519             458             390             3.7
eco_image                   4               5               4               0.5
eco_3_timing                525             463             394             3.6
eco_gds                     19              25              16              0.3
==========================  ==============  ==============  ==============  ================

The ECO revision's rounds and GDS took 5,052 s (1 h 24 min, ``make -j2``), against 6,088 s in run
24; the table's stage times add up to 6,132 s, since each round's timing ran beside the next
round's moves. Each round's route took one attempt. The base's sign-off with the release bars
(3,206 s to its last check, routing), its own checks and views ran beside the rounds on cores 8
to 14.

Peak memory is the highest VmHWM of each stage's process, sampled every 5 s from /proc by a script
outside the repository (a stage's last five seconds are not sampled), and the highest of MemTotal
less MemAvailable for the machine. A router's peak is read from its attempt's process
(``logs/*_attempt.1``). The highest process peaks were the ECO revision's sign-off main process (20.1
GB), round 2's router (20.0 GB), the other routers (18.9 to 19.4 GB, one at a time) and the base's
sign-off main process (17.0 GB). The machine's highest use was 39.6 GB of 47 GB, with the base's
sign-off beside a round's router.

The ECO revision's own checks and views then ran on cores 0 to 7 while its sign-off with the release
bars ran with ``-j 14``; its last check (routing) ended 2,744 s after it started. ``make signoff``
ended 7,961 s after the base's GDS (9,138 s in run 24, 10,198 s in run 25 with readings beside it)
and 16,007 s after it started, against 17,988 s in run 24.

2 The rebuild against runs 24 and 25
====================================

The release run repeats runs 24 and 25 at eight threads:

- Synthesis (1_synth.v), global placement and scan (3_2_place_gp.odb, 3_3_scan.odb) and the placed
  DEF (3_place.def) are equal byte for byte to run 24's. Every report of the base up to detailed
  route (build/cmd/reports, 19 files from 1_synth_check.txt to 5_2_route_drc.rpt) equals run 25's,
  which are run 24's. The databases from the tree stage on differ from run 24's in 88 bytes of
  about 60 MB, as run 24's did from run 23's; those bytes were not traced to a field.
- The ECO stage's port sessions wrote the same sizes as run 25 (5_3_eco_ports.txt equal), from equal
  trial and confirm reports. The choice report differs only in the sign of its distances, which
  95b20e0 removed after run 25 wrote it. The moves report, the timing before repair and the
  router's DRC report equal run 25's. 5_3_eco.odb differs in 89 bytes.
- The ECO stage's detailed route ran in one attempt with the three listed pins, as in run 25, and
  its log equals run 25's line for line apart from times and memory.
- The base's 6_final.def, 6_final.v and layout picture (reports/6_final.png) are equal byte for
  byte to run 25's, and the SPEF differs in its date line only. The picture is run 25's,
  runs/img/r25_final.png, so no new picture is committed.

The ECO revision repeats run 25e: each round's report (eco_N.txt) and its timing after routing
(eco_N_timing.txt) equal run 25e's, and so do its 6_final.def, 6_final.v and layout picture
(runs/img/r25_eco_final.png). Its SPEF differs in its date line only.

3 Sign-off
==========

Base revision, ``signoff run signoff/cmd.toml --release --out build/signoff/cmd -j 7`` on cores 8
to 14 (build/cmd/logs/signoff_cmd.log):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1734 s
   PASS  clocks       16 of 16 items passed, 2602 s
   PASS  drc          3 of 3 items passed, 2658 s
   PASS  routing      5 of 5 items passed, 3206 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cmd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO revision, ``signoff run signoff/cmd_eco.toml --release --out build/signoff/cmd_eco -j 14``
(build/cmd_eco/logs/signoff_cmd_eco.log):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 296 s
   PASS  frozen       6 of 6 items passed, 520 s
   PASS  slack        36 of 36 items passed, 1702 s
   PASS  clocks       16 of 16 items passed, 2199 s
   PASS  routing      5 of 5 items passed, 2744 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cmd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compares each main figure with runs/signoff.csv, which run 25 wrote with
``--record``, and passed 20 of 20 on the base and 21 of 21 on the ECO revision (design review P2).
Figures from each run's report.json; they equal run 25's to the digits given:

==========================  ==================================  ==================================
Item                        Base, 877 ps                        ECO revision, 841.7 ps
==========================  ==================================  ==================================
Verdict                     SIGNOFF PASS, 29 passed             SIGNOFF PASS, 30 passed
Setup SS / TT / FF (ps)     +6.0 / +143.4 / +174.9              +4.5 / +126.0 / +154.4
Hold SS / TT / FF (ps)      +23.2 / +15.2 / +4.1                +22.9 / +15.0 / +4.5
``shift`` setup at SS       +462.5 ps                           +462.5 ps
clk port registers (ps)     24.6 / 23.9 / 26.6                  24.7 / 23.9 / 26.7
hclk port registers (ps)    74.8 / 65.3 / 60.1                  74.8 / 65.3 / 60.1
Clock-pin slew at TT        59.1 ps                             59.7 ps
IR drop VDD                 1.23% (8.60 mV)                     1.27% (8.87 mV)
Power at TT (estimate)      121.3 mW                            124.2 mW
Wire                        777.0 mm, 0 violations              777.0 mm, 0 violations
ECO disturbance             ..                                  0.0443% (44 added, 4 moved)
Frozen items                ..                                  6 of 6 unchanged
==========================  ==================================  ==================================

The clocks check's lines for ``clk``::

    cmd      port_skew/func/SS/clk  0.02458 ns (at most 0.04385), u_vec_path.g_lane[1].u_fit_lane.a_sum_under[12]$_DFFE_PP_/CLK at 0.436, mean 0.4114; 0 of 259 port registers over
    cmd      port_skew/func/TT/clk  0.023909 ns (at most 0.04385), u_vec_path.u_vec_in.port_beat[35]$_DFFE_PP_/CLK at 0.2965, mean 0.3204
    cmd      port_skew/func/FF/clk  0.026625 ns (at most 0.04385), u_vec_path.u_vec_in.port_beat[35]$_DFFE_PP_/CLK at 0.2428, mean 0.2694
    cmd_eco  port_skew/func/SS/clk  0.024693 ns (at most 0.042085), u_vec_path.g_lane[1].u_fit_lane.a_sum_under[12]$_DFFE_PP_/CLK at 0.4361, mean 0.4114; 0 of 259 port registers over
    cmd_eco  port_skew/func/TT/clk  0.023939 ns (at most 0.042085), u_vec_path.u_vec_in.port_beat[35]$_DFFE_PP_/CLK at 0.2965, mean 0.3204
    cmd_eco  port_skew/func/FF/clk  0.026664 ns (at most 0.042085), u_vec_path.u_vec_in.port_beat[35]$_DFFE_PP_/CLK at 0.2428, mean 0.2694
    cmd_eco  port_skew/func/SS/hclk 0.074755 ns (at most 0.1), u_regs.hresp$_SDFF_PN0_/CLK at 0.07711, mean 0.1519

Every ``clk`` port register lies within 30 ps of its mean at every corner in both revisions, with
17.4 ps to spare at 841.7 ps at SS (42.085 - 24.7 ps), and ``hclk`` within 80 ps.

4 Own checks and views
======================

Base revision (``make own-checks``, cores 8 to 14, build/cmd/logs/signoff_cmd.log): 5 of 5 pass.

- SCAN SHIFT PASS: 8 chains, 21,646 flops, 256 random bits flushed through each (6_final.v).
- RESET XCHECK PASS: 8 control outputs known after both resets.
- VT SHARE PASS: SLVT 4.10% of 108,307 standard cells, limit 35%.
- IDLE POWER PASS: 11.1% (idle 1.95 mW, workload 17.62 mW, standard cells, TT).
- Floorplan: pass (0 of the floorplan and scan checks failed).

ECO revision (``make eco_own_checks``, cores 0 to 7, build/cmd_eco/logs/signoff_checks.log): 5 of
5 pass, with SLVT 4.75% of 108,351 standard cells and the idle ratio at 841.7 ps 11.1% (idle 2.03
mW, workload 18.38 mW); scan shift, four-state reset and floorplan pass as on the base.

``make views-reports`` and ``make eco_views`` with ``eco_views_reports`` built both revisions'
views (LEF, Liberty at SS, TT and FF with their latency files, GDS, netlist, SPEF, SDC per mode,
timing report, and sign-off's timing, IR and power reports) in build/cmd/views and
build/cmd_eco/views. The base's LEF and SS Liberty view are equal byte for byte to run 25's.

5 The ECO routes and the listed pins
====================================

The pins given to each route's only attempt (``logs/*_attempt.pins``), which are those of
flow/settings/eco_dr_pins.txt:

.. code-block:: text

   5_3_eco  u_diff.g_channel_state\[6\].height4\[0\]$_DFFE_PP_/D      listed
   5_3_eco  u_result.cadence_q\[5\]\[0\]$_SDFFCE_PN0P_/SI           listed
   5_3_eco  u_vec_path.u_fit_ctrl.word\[6\]$_SDFFE_PP0P_/SI          listed
   eco_2    u_cadence.sp_delay_q\[0\]\[2\]$_DFFE_PP_/SI              listed

Rounds 1 and 3 were given none. The ECO stage and the three rounds each routed in one attempt with
no router violation, and none stopped on a pin. The pins are listed because run 23's attempts
stopped on them with DRT-1231 (a pin of an unchanged cell without an access point, in the router's
third iteration); run 25's record (section 6) diagnoses each: the D or SI pin of an SDFHx1 between
SDFHx1 neighbours above and below, whose pins want the same M2 tracks. Since the inputs of each
route equal run 25's, this run does not show whether the listed pins would still stop an attempt
without the list.

6 Open
======

- The listed pins fit this design only: a change to an input of the ECO stage or a round may stop
  an attempt on other pins, at about 20 minutes each. No prediction before routing has been tried,
  and the pins were diagnosed on the final wires, not on a stopped attempt (design review P1).
- ``clk_free_l8``'s registers are the block's earliest at FF (-26.6 ps on the base); no balancing
  buffer is in the stage, and the 30 ps aim is met without it.
- The clock-pin slew at TT is 59.7 ps on the ECO revision against 60 ps (run 25 record, section 12).
- The run's figures equal run 25's, so this run adds no new reading of the design; what it shows is
  that the committed 1.1 flow rebuilds release 1.1 from an empty build folder within six hours.
