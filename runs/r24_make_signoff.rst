=====================================================================
Run 24: ``make signoff`` from a clean checkout, release 1.0
=====================================================================

1 The change
============

Run 23's parts, run as separate targets, added up to about 6 h 50 min for ``make signoff``, against
the six hours that closure asks for. Commit ce6f620 shortens the run without changing what it
builds:

- The ECO routes' first attempt gets the pins on which run 23's attempts had stopped with DRT-1231,
  a pin of an unchanged cell without an access point (flow/settings/eco_dr_pins.txt): three for the
  ECO stage, which had cost it two attempts of about 26 minutes each, and one for round 2, which had
  cost it one of about 17 minutes. With them named, the first attempt routes those cells' nets again
  as run 23's last attempt did, so a rebuild from the same inputs routes the same wires once.
  flow/eco_dr.sh still retries on a pin that is not listed, and stops on a listed pin that fails
  again (seen on a stand-in command that reports DRT-1231 on a listed pin: exit 1).
- Each ECO round's timing (eco_N_timing.txt and the slacks in eco_N.txt, 329 to 440 s in run 23),
  which only the records read, is a target of its own and runs beside the next round's moves under
  ``make -j2``.
- The ECO revision's own checks and views run on cores 0 to 7 beside the end of the base's part; its
  sign-off then runs on every core.
- Both sign-off runs apply the release bars (``SIGNOFF_FLAGS = --release``), so the record check
  compares the rebuilt figures with runs/signoff.csv and the release verdicts come from this run.

2 The run
=========

``make signoff`` ran on a clone of ce6f620 (``git clone``) with an empty build folder, with no
arguments, on this machine's 15 cores and 47 GB, from 23:14:59 to 04:14:47 (17,988 s, 4 h 59 min 48 s). The stages up
to GDS ran on cores 0 to 7 with eight threads, as in every run since run 16.

Stages of the base revision (build/cmd/logs/times.txt). The left column gives the same stages in
the runs that built run 23's database (runs 21, 22 and 23):

==========================  ==============  ==============  ================
Stage                       Runs 21-23 (s)      Run 24 (s)      Peak (GB)
==========================  ==============  ==============  ================
1_synth                     108             102             0.5
2_1_floorplan               25              25              1.1
2_2_macros                  16              16              0.8
2_3_pins                    15              16              0.5
2_4_pdn                     139             140             2.4
3_1_taps                    18              17              1.0
3_2_place_gp                351             305             2.1
3_3_scan                    26              19              0.9
3_4_resize                  308             316             2.0
3_4_image                   4               4               ..
4_1_tree                    1,306           1,223           3.0
4_cts                       930             730             2.6
5_1_repair                  648             526             3.5
5_1_grt                     487             355             3.0
5_2_route                   2,899           2,550           18.8
5_3_eco_spef                37              52              0.6
5_3_eco                     421             499             4.7
5_3_eco_dr                  3,903           1,497           19.8
6_final                     321             433             5.5
6_image                     3               4               ..
6_gds                       15              19              1.1
7_views_lef                 21              25              ..
7_views_SS                  199             250             ..
7_views_TT                  192             240             ..
7_views_sdc_cmd_func        163             232             ..
7_views_FF                  193             258             ..
7_views_sdc_cmd_shift       73              87              ..
==========================  ==============  ==============  ================

The base took 8,848 s of stage time from RTL to GDS (2 h 27 min), against 11,980 s for the same
stages in runs 21 to 23. The ECO stage's routing took one attempt (1,497 s) instead of three
(3,903 s); the other stages differ only in machine load. Then, from the routed base:

==========================  ==============  ==============  ================
Stage                       Run 23 (s)      Run 24 (s)      Peak (GB)
==========================  ==============  ==============  ================
eco_1_spef                  38              47              1.0
eco_1_moves                 364             472             5.1
eco_1_route                 1,134           1,298           20.0
eco_2_spef                  41              51              1.0
eco_1_timing                329             399             3.7
eco_2_moves                 362             413             5.1
eco_2_route                 2,106           1,391           20.0
eco_3_spef                  50              45              1.0
eco_2_timing                354             360             3.7
eco_3_moves                 462             379             5.1
eco_3_route                 1,327           1,449           20.0
eco_final                   482             519             3.9
eco_image                   7               4               ..
eco_3_timing                440             525             3.7
eco_gds                     24              19              0.9
==========================  ==============  ==============  ================

The ECO revision's rounds and GDS took 6,088 s (1 h 41 min, ``make -j2``; the table's stage times
add up to 7,371 s, since each round's timing ran beside the next round's moves). Round 2 routed in
one attempt (1,391 s, against 2,106 s in two). The base's sign-off with the release bars (3,700 s),
its own checks and views ran beside the rounds on cores 8 to 14 and took 6,020 s in all, so the ECO
revision's part followed the rounds at once.

The ECO revision's own checks and views then ran on cores 0 to 7 while the ECO sign-off with the
release bars ran with ``-j 14``; its last check (routing) ended 3,029 s after it started. ``make
signoff`` ended 9,138 s after the base's GDS and 17,988 s (4 h 59 min 48 s) after it started, with
exit status 0.

Peak memory is the highest VmHWM of each stage's process, sampled every 5 s from /proc by a script
outside the repository (a stage's last five seconds are not sampled). For the rounds it is the
highest of the three rounds. The peak of the whole run was the routers' 20.0 GB, one router at a time;
no run of the router overlapped another.

3 The rebuild against run 23
============================

The rebuild repeats run 23 exactly at eight threads:

- Synthesis (1_synth.v), global placement and scan (3_2_place_gp.odb, 3_3_scan.odb) are equal byte
  for byte to run 23's (built in run 21).
- The later databases differ from run 23's in 64 to 88 bytes of 60 MB, while every stage log equals
  run 23's line for line apart from times and memory, and the placed DEF (3_place.def) is equal. The
  bytes that differ were not traced to a field of the database.
- The base revision's final DEF and netlist (6_final.def, 6_final.v) are equal to run 23's, as are the
  ECO revision's (build/cmd_eco). The SPEF differs in its date line only, and the GDS in 1,616 bytes,
  which were not read further (its structures carry dates); sign-off's drc and lvs checks passed on
  it.
- The layout pictures that the flow draws (reports/6_final.png of each revision) are equal byte for
  byte to run 23's, runs/img/r23_final.png and runs/img/r23_eco_final.png, so no new picture is
  committed.
- The ECO stage's first routing attempt, with the listed pins, equals run 23's third attempt line
  for line apart from times, and each round's report (eco_N.txt) equals run 23's.
- Sign-off's figures for the base equal run 23's ``--release`` figures in all but one of 103, the RTL
  simulation's time (9.8 s in run 23, 12.0 s here).
- The ECO revision's sign-off figures equal run 23's ``--release`` figures in all but one of 109,
  the RTL simulation's time.

4 Sign-off
==========

Base revision, ``signoff run signoff/cmd.toml --release --out build/signoff/cmd -j 7`` on cores 8
to 14 (3,700 s; build/cmd/logs/signoff_cmd.log):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2280 s
   PASS  clocks       16 of 16 items passed, 3250 s
   PASS  drc          3 of 3 items passed, 3045 s
   PASS  routing      5 of 5 items passed, 3700 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cmd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are run 23's: setup in ``func`` +5.2 ps at SS (+144.7 TT, +176.4 FF), ``shift`` +462.0 ps
at SS, TNS 0; hold +23.1 / +15.2 / +4.2 ps; ``clk`` port registers 40.7 / 27.6 / 28.1 ps from the mean
against 43.85 ps, ``hclk`` 74.8 ps against 100 ps; clock-pin slew 58.9 ps at TT; IR 1.23% VDD and
1.19% VSS; 121.3 mW at TT on the workload (estimate, from the macros' typical-only views); DRC 0;
99,696 synthesized cells, 17,266 um2 of standard cells.

ECO revision, ``signoff run signoff/cmd_eco.toml --release --out build/signoff/cmd_eco -j 14``
(build/cmd_eco/logs/signoff_cmd_eco.log):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 245 s
   PASS  frozen       6 of 6 items passed, 486 s
   PASS  slack        36 of 36 items passed, 1872 s
   PASS  clocks       16 of 16 items passed, 2454 s
   PASS  routing      5 of 5 items passed, 3029 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cmd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures are run 23's ECO revision's: timed at 841.7 ps, setup in ``func`` +3.8 ps at SS (+126.4
TT, +155.4 FF), ``shift`` +462.0 ps at SS, TNS 0; hold +23.0 / +14.9 / +4.1 ps; frozen logic, tree,
pins, pin order, ports and outline unchanged; disturbance 0.048% (48 added, 4 moved, 0 removed);
clock-pin slew 59.0 ps; IR 1.27% VDD (8.87 mV); 124.2 mW at TT (estimate); fit time 16.92 us.

5 Own checks and views
======================

Base revision (``make own-checks``, cores 8 to 14): 5 of 5 pass.

- SCAN SHIFT PASS: 8 chains, 21,646 flops, 256 random bits flushed through each (6_final.v).
- RESET XCHECK PASS: 8 control outputs known after both resets.
- VT SHARE PASS: SLVT 4.10% of 108,307 standard cells, limit 35%.
- IDLE POWER PASS: 11.1% (idle 1.95 mW, workload 17.62 mW, standard cells, TT), 1,318 s.
- Floorplan: pass.

``make views-reports`` built the base's views in build/cmd/views (LEF, Liberty at SS, TT and FF with
their latency files, GDS, netlist, SPEF, SDC per mode, timing report) and copied sign-off's timing,
IR and power reports beside them. The LEF and the SS Liberty were compared with run 23's and are
equal byte for byte.

ECO revision (``make eco_own_checks``, cores 0 to 7): 5 of 5 pass, with SLVT 4.73% of 108,355
standard cells and the idle ratio at 841.7 ps 11.0% (idle 2.03 mW, workload 18.38 mW, 1,492 s);
scan shift, four-state reset and floorplan pass as on the base. ``make eco_views`` and
``eco_views_reports`` built the same views in build/cmd_eco/views with ``clk`` at 841.7 ps.

6 Port registers, read again (design review T24)
================================================

Run 23's record put the worst ``clk`` port register, ``u_vec_path.u_vec_in.write_address[6]``, down
to the tree stage's trace of port paths running before the scan chains are stitched again by leaf.
Read again on run 23's databases (OpenROAD sessions that are not flow stages), that is not so:

- ``write_address[6]`` is the first register of chain 0 on the placed database (3_place.odb) as on
  the final one: the restitching keeps each chain's first register. The trace finds it (interface
  ``scan``), and the port balance judged its leaf, ``clk_b13_l11``, by it.
- What the trace misses is chain 0's last register after the restitching,
  ``u_window.g_channel[7].phys[0]``, which drives ``scan_out[0]``: the trace finds 534 port
  registers on the placed database and 535 on the final one, and that register is the difference.
  Sign-off counts 259 ``clk`` port registers, and the trace on the final database finds the same
  259. That register lies nearer the mean than 27 ps at SS: it is not among the eight furthest on
  either side.
- ``clk_b13_l11`` drives eight registers, and the balance had sized it to BUFx2 (L). With
  scripts/port_arrivals.tcl on global-route parasitics at SS, ``write_address[6]`` read +7.0 ps from
  the clock's mean on the tree-stage database, +22.3 ps after the tree stage's repair (4_cts.odb) and
  +16.3 ps after the global-route stage's (5_1_grt.odb); neither cell of its leaf path
  (``clk_b13_g22`` BUFx12f, ``clk_b13_l11`` BUFx2) was resized or moved between them. Sign-off read
  +40.7 ps on the routed database. Between the tree stage and its repair, the global-route reading
  of all 21,209 ``clk`` registers moved by -8.9 ps to +15.2 ps (1st and 99th percentiles) and by
  up to +44.1 ps: the hold buffers change the congestion, and with it the clock wires that global
  routing predicts. A balance to a window of 6 ps at the tree stage can hold a leaf no closer.

A balance on the routed wires does read as sign-off does. flow/eco_ports.tcl (not yet in the ECO
stage) traces the port registers on the routed netlist, reads each one's clock arrival at SS in the
ECO stage's way of loading a database (SPEF before SDC), and sizes each leaf whose port registers lie
more than 25 ps from the mean, from BUFx4f up, keeping the size that brings the block's worst port
register nearest the mean. scripts/eco_ports_study.tcl ran it on run 23's routed database
(5_3_eco_named with 5_3_routed.spef), without saving:

.. code-block:: text

   port leaves: 259 clk port registers on 40 leaves, clock mean 446.5 ps at SS on the routed wires, worst +40.1 ps
     port leaf clk_b13_l11        1 port registers:  +40.1 ps at BUFx2_L,  +26.4 ps at BUFx12f_L; worst of the block  +26.8 ps
     port leaf clk_b11_l204      16 port registers:  +26.8 ps at BUFx6f_L,  +26.8 ps at BUFx6f_L; worst of the block  +26.8 ps
     port leaf clk_b11_l203      16 port registers:  +25.7 ps at BUFx6f_L,  +25.7 ps at BUFx6f_L; worst of the block  +26.8 ps
     port leaf clk_free_l8        2 port registers:  -25.3 ps at BUFx2_L,  -25.3 ps at BUFx2_L; worst of the block  +26.8 ps
     port leaf clk_b11_l197      16 port registers:  +25.0 ps at BUFx6f_L,  +25.0 ps at BUFx6f_L; worst of the block  +26.8 ps
   port leaves: worst clk port register +40.1 ps before, +26.8 ps after

It read ``write_address[6]`` at +40.1 ps from the mean, against sign-off's +40.7 ps. Its mean,
446.5 ps, is not sign-off's 411.0 ps (the session reads each pin's late arrival with both corners
loaded, and sign-off's own definition of the mean is not read here); the distances agree. One resize, ``clk_b13_l11`` to
BUFx12f, takes the worst port register to +26.8 ps at SS, against the ECO revision's bound of
42.085 ps. A session that set that size (and two other leaves' sizes) on the database before it read the SPEF
read +26.6 ps for that leaf, so the reading after a resize keeps the leaf's routed wire. A first version sized each leaf for its own registers only: it made seven
``res`` leaves larger, which loaded their shared gate-level buffer and moved the worst of them from
+26.8 ps to +31.9 ps; the version above judges the worst port register of the block. The figure is
a session reading: the resized leaf's net would be routed again by the ECO stage, and only a run
through it and sign-off can close T24.

7 What follows
==============

- T24: put flow/eco_ports.tcl into the base's ECO stage before its repair (with its settings and
  the script among the stage's stamp inputs), and run from the routed database of run 24 through
  the ECO stage, the rounds and both sign-offs, about 3 hours by this run's times. The resized
  leaf's net is routed again by the ECO stage, and the rounds keep the tree, so the ECO revision
  inherits the sizes.
- The listed DRT-1231 pins fit this design only. When an input of the ECO stage or a round changes,
  the list should be read again from that run's attempts.
- The tree stage's port balance is still read on global-route parasitics that the later stages
  move; if the balance on the routed wires holds, the tree stage's window and its sizes down to
  BUFx2 can be relaxed.
