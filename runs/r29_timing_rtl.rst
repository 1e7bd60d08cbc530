.. ===========================================================================
.. r29_timing_rtl.rst : run 29, the timing changes of the mended RTL
.. ===========================================================================

===============================================================
Run 29: the carried cadence sums and early line ends to routing
===============================================================

1 Run
=====

Run 29 is ``make place`` and then ``make signoff SIGNOFF_FLAGS="--release
--record"`` on a clone of e773394 with an empty build folder, on cores 0 to 7
with eight threads, started at 17:15 on 2026-12-30 on a machine that
synthesizes 6964938 in 88 s (run 26's machine: 80 s, run 28's: 142 s).
e773394 answers run 28 (its record, section 6) in the RTL:

- The cadence matcher keeps each window sum as a low half of 18 bits, an
  upper half and the low half's carry, which the next word adds into the
  upper half, and a new fold stage adds the carry in before stage 1.
- The difference unit compares each channel's offsets with its own width and
  height and takes one bit of eight for the ends of line and row, and the
  ``seen`` register loads on every beat of its channel, so that its clock
  gate's enable is the beat alone.

The run was stopped at the start of detailed routing, since global routing
showed the next cause (section 4). Stages (build/cmd/logs/times.txt):

======================  ===============  ==========================================
Stage                   Time (s)         Result
======================  ===============  ==========================================
1_synth                 91               105,881 cells, 32,043.9 um2 with macros
2_1_floorplan           30               starting utilization 54.57%
2_4_pdn                 137              ..
3_2_place_gp            303              ..
3_4_resize              327              WNS -12.2 ps, TNS -0.46 ns, hold -5.8 ps
2_5_ir_floorplan        138              ..
4_1_tree                1,262            median 449.2 ps at SS, 249.4 ps at FF
4_cts                   996              repair: setup +2.9 ps, hold +15.0 ps
5_1_repair              765              ..
5_1_grt                 427              no overflow, 1,051,979 um
5_2_route               stopped          ..
======================  ===============  ==========================================

The floorplan and scan check (``python3 scripts/check_floorplan.py``) passes:
22,993 registers on chains, starting utilization 54.57% against the
project's 55% after RTL freeze (the specification's 53% is not met, as for
run 28's RTL at 54.30%). The placement (runs/img/r29_place.png) keeps the
unit regions of runs 25 to 28.

Sign-off's function checks on e773394 (``signoff run signoff/cmd.toml
--only lock,design,bench`` and ``--only coverage,mutants,faults``): bench 16
of 16, coverage pass, mutants pass with survivors 19, 21, 95 and 102, as on
6964938. The scoring-rate probe (scripts/rate_probe.sh) gives the table of
run 28's record one cycle later: fields of 64, 76 and 88 beats fire the
window's queue assertion, 100 beats pass with the worst latency 469 cycles
(run 28: 468) and 112 beats with 435.

2 Tree
======

build/cmd/reports/4_1_tree.txt::

  clk SS: 22556 registers, latency min 379.6, median 449.2, mean 450.2, max 559.0 ps, 19948 within 40 ps of the median
  clk FF: 22556 registers, latency min 210.0, median 249.4, mean 247.7, max 310.6 ps, 22475 within 40 ps of the median

The median at SS is 0.8 ps under the specification's 450 ps (run 28: 446.1
ps on 22,212 registers). The ``scan`` port registers read up to +61.1 ps from the clock's mean
at SS at this stage (leaf ``clk_b12_l133``, one register, +53.3 ps after the
stage's balancing); the ECO stage's port sessions balance them again on the
routed wires.

3 Repair after the tree
=======================

The tree stage's setup repair (logs/4_cts.log) started at -32.1 ps on
``u_cadence.sum_k_q[17]`` and ended at +2.9 ps with 606 buffers and 3,932
cells resized; hold repair inserted 4,423 buffers and ended at +15.0 ps.

4 Global route
==============

No overflow on any layer; 1,051,979 um. Setup and hold on global-route
parasitics (build/cmd/reports/5_1_timing.txt)::

  worst slack max -26.17
  tns max -647.64
  worst slack min -33.29
  tns min -156.68

  u_window.ctx_numbers[3][5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1250.82 1276.99  -26.17 (VIOLATED)
  u_window.ctx_numbers[3][6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1251.65 1276.26  -24.60 (VIOLATED)
  u_window.read_slot_q[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)    1245.87 1263.62  -17.75 (VIOLATED)
  u_window.read_address_q[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1246.01 1263.63  -17.61 (VIOLATED)

  u_cadence.comb_parity_q[1][25]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)  370.31  337.02  -33.29 (VIOLATED)

Every one of the twenty worst setup endpoints is in the window's read
sequencer, loaded by a pick. The worst path runs from
``u_window.g_channel[4].queue_count[2]`` through the priority levels, the
round robin, the picked channel's state and the rotation of its field
numbers: 24 cells with the launching register, 796 ps from clock to D. The cadence sums and the
difference unit's gates of run 28 are no longer among them. The hold misses
are at the cadence sums' scan and data inputs, for the ECO stage's hold
repair on the routed wires.

An OpenROAD session on 5_1_grt.odb outside the flow (cores 8 to 13, ideal
clocks, global-route parasitics; a session script outside the repository)
listed every endpoint within 40 ps of 877 ps, which the raised clock of
841.7 ps would turn into misses. By register group:

======================================  ==========  =========
Endpoints                               Worst (ps)  Endpoints
======================================  ==========  =========
``u_window.ctx_numbers``                -15.8       40
``u_window.read_address_q``             -3.9        8
``u_window.read_slot_q``                -3.6        4
``u_cadence.sum_k_q``                   +1.5        5
``u_window.row_address_q``              +2.5        8
``u_window.read_phys_q``                +2.7        4
``u_cadence.comb_parity_q``             +14.7       4
fitter (fold, lanes, prediction)        +16.6       7
``u_window.ctx_base_*``, ``above_q``    +18.4       9
``u_cadence.s4_exit_ok``                +20.4       5
``u_cadence.s6_best_score``             +30.1       20
======================================  ==========  =========

The path to ``u_cadence.sum_k_q[32]`` (+1.5 ps) adds the upper half through
ten MAJx2 cells in a row, a ripple carry, though the flow's synthesis maps
additions by a Kogge-Stone map. ABC remaps them: it maps each unit to the
delay given by ``abc -D``, 841.7 ps, and its delay counts neither
clock-to-output, setup, uncertainty nor wires, about 200 ps at SS. The
synthesis log (logs/1_synth.log) gives ABC's own delay of each unit:

================================  ===============  ==============
Unit                              ABC delay (ps)   ABC area (um2)
================================  ===============  ==============
``cmd_cadence``                   837.4            1,269.2
``cmd_window``                    837.1            621.7
``cmd_diff``                      833.2            444.2
``cmd_region_acc``                813.3            63.8
``cmd_fit_lane`` (each)           722.5            480.5
``cmd_fit_fold``                  701.4            581.8
``cmd_fit_solve``                 697.8            2,450.5
``cmd_fit_predict``               589.4            396.2
================================  ===============  ==============

The fitter's units, pipelined for 841.7 ps, come out under 722 ps and meet
it; the four units of the pixel path that b5d9804 changed use the whole
period in ABC's reckoning, so ABC was free to map their adders as ripple
chains.

5 Trial and changes
===================

Two syntheses of e773394 with the cadence matcher, window and difference
unit mapped first by ABC at a delay of their own (``make outline``, clones
outside the repository, cores 0 to 3):

=====================  ============  ===========  =========  ===============
``abc -D`` (ps)        Cadence (ps)  Window (ps)  Diff (ps)  Cells, scan (um2)
=====================  ============  ===========  =========  ===============
841.7 (run 29)         837.4         837.1        833.2      16,933.6
720                    720.7         783.8        717.1      16,938.8
640                    720.7         783.8        677.5      16,940.0
=====================  ============  ===========  =========  ===============

ABC reaches 721 ps in the cadence matcher and 784 ps in the window at either
target, for about 6 um2; the window's depth is in its logic, the pick path of
section 4. Commit d4654d6 therefore maps the window, cadence matcher,
difference unit and region accumulator first at 640 ps
(flow/settings/synth.tcl, ``synth_unit_periods``), and registers the
window's arbitration: the choice of channel is made in one cycle and taken
in the next if that channel is still pending, and no choice is made in a
cycle with a run or a pick. Each batch or message then starts one cycle
later. Bench 16 of 16 on d4654d6. Run 30 builds it.
