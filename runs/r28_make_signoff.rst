.. ===========================================================================
.. r28_make_signoff.rst : run 28, make signoff on the mended RTL of b5d9804
.. ===========================================================================

==============================================================
Run 28: ``make signoff`` on the mended RTL of b5d9804, part 1
==============================================================

1 Run
=====

Run 28 is ``make signoff SIGNOFF_FLAGS="--release --record"`` on a clone of
6964938 (``git clone``, the RTL of b5d9804) with an empty build folder, on
this machine's 15 cores and 47 GB, started at 00:56 on 2026-12-30. The stages
up to GDS run on cores 0 to 7 with eight threads, as in every run since
run 16. The release bars and the record are given together because the
record check compares with runs/signoff.csv, which holds release 1.1's
figures; a run of the mended RTL writes that file anew, and a later
``make signoff`` with the release bars alone compares with it.

The run did not end: the session stopped at 05:57, about five hours in, while the
ECO stage's detailed route ran its second attempt (section 5), and the stop ended the run.
No sign-off run, no ECO revision and no GDS were made. The build folder did not
survive onto the next machine, so every figure below is from the reports and
logs read during the run.

The machine is slower than that of runs 24 to 26: each stage took 1.6 to 2.8
times run 26's time, the stages that do not depend on the design too (the
power grid 263 s against 112 s). The CPU reads as a 2.0 GHz Xeon with 15
cores and one thread a core. At run 26's stage times the whole of
``make signoff`` took 4 h 27 min; on this machine it needs about twice that.

Besides the run, the machine ran sign-off's function checks on 6964938
(``--only lock,design,bench,coverage,mutants,faults``, cores 8 to 14, 00:57
to 01:25) and the scoring-rate probe of section 7 (cores 8 to 14), both
before the tree stage's end, and three OpenROAD sessions on the routed
database during the ECO stage's route (section 6, cores 8 to 13).

Stages of the base revision so far (build/cmd/logs/times.txt), with run 26:

==========================  ==============  ==============
Stage                       Run 26 (s)      Run 28 (s)
==========================  ==============  ==============
1_synth                     80              142
2_1_floorplan               19              31
2_2_macros                  15              20
2_3_pins                    14              20
2_4_pdn                     112             263
3_1_taps                    18              43
3_2_place_gp                355             458
3_3_scan                    16              26
3_4_resize                  280             548
3_4_image                   5               4
4_1_tree                    1,201           2,560
4_cts                       745             2,119
5_1_repair                  536             1,336
5_1_grt                     348             469
5_2_route                   1,954           3,752
5_3_eco_spef                37              62
5_3_eco_ports               260             474
5_3_eco                     352             722
5_3_eco_dr                  1,317           stopped after 2,400 and more
==========================  ==============  ==============

3_4_resize and everything before it equal ``make place`` on 6964938 (run 27's
record, section 3): synthesis, placement and timing reports are equal byte
for byte.

2 Sign-off's function checks
============================

``signoff run signoff/cmd.toml --only lock,design,bench,coverage,mutants,faults``
on 6964938:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 26 s
   PASS  bench        16 of 16 items passed, 193 s
   PASS  coverage     3 of 3 items passed, 207 s
   PASS  mutants      2 of 2 items passed, 682 s
           note: survivor 19 (all): rtl/cmd_clock_gate.sv:13: u_vec_path.u_fit_ctrl.gate_enable stuck at 1 ...
           note: survivor 21 (all): rtl/cmd_sram_256x64.sv:14: u_window.g_macro[3].u_slots.wdata[30] stuck at 0 ...
           note: survivor 95 (control): rtl/cmd_fit_acc.sv:63: u_vec_path.u_fit_acc.rst_q stuck at 0 ...
           note: survivor 102 (control): rtl/cmd_window.sv:505: 'ctx_base_phys == 4'd14' stuck at 0, in the logic of u_window.slide_phys
   N/A   faults       no [[fault]] is listed for this run
   figures: bench_samples_per_kcycle=1000 bench_fit_ns=17620 bench_cycles=1.287e+05
   SIGNOFF PARTIAL cmd (not signed off): 5 passed

The bench's workload run gives 1,000 samples per 1,000 cycles and a fit time
of 17.62 us for eight channels at 877 ps, the same as release 1.1's base.
``signoff run signoff/cmd_eco.toml --only bench`` on the same commit runs the
bench at 841.7 ps: 16 of 16 items pass, 1,000 samples per 1,000 cycles and
16.917 us (``bench_fit_ns=16917``), against the specification's 20 us. These
are the bench's figures; no netlist of this RTL has been signed off.

Mutant 102 changes ``slide_phys`` only: a batch that starts with
``ctx_base_phys`` at 14 sets ``read_phys_q`` to 15 in place of 0 for its first
slide. ``slide_address`` is not mutated, so that read is right, and each later
slide steps ``read_phys_q`` and the address by one slot, wrapping the address
only when ``read_phys_q`` is 14. A batch has at most four slides, so from 15
``read_phys_q`` takes 0, 1 and 2 and never reaches 14, as the true 0 takes 1,
2 and 3: every address equals the unmutated one. ``read_phys_q`` is read
only in those slide steps (rtl/cmd_window.sv, lines 547 to 553). The mutant is therefore
equivalent by this reading, and no port can show it; sign-off's proof did not
decide it.

3 Clock tree
============

The tree stage (build/cmd/reports/4_1_tree.txt), on 22,212 ``clk`` and 437
``hclk`` registers:

.. code-block:: text

   clk SS: 22212 registers, latency min 377.7, median 446.1, mean 445.2, max 523.1 ps, 19658 within 40 ps of the median
   clk FF: 22212 registers, latency min 208.5, median 247.2, mean 244.6, max 290.0 ps, 22200 within 40 ps of the median
   hclk SS: 437 registers, latency min 83.1, median 149.7, mean 160.6, max 187.5 ps, 434 within 40 ps of the median
   port balance: 5 balancing buffers added, 13 of 35 leaf buffers resized

The median at SS is 446.1 ps against the specification's 450 ps (run 22:
445.0 ps on 21,209 registers). The tree stage's repair (4_cts) ended at
+3.0 ps of setup in its own reckoning and +15.0 ps of hold, with 616 buffers
and 4,303 hold buffers inserted (run 22: 4,173).

4 Global routing
================

The repair at global routing (5_1_repair) took setup from -69.0 to -24.2 ps.
Global routing (5_1_grt) has no overflow, with 1,025,684 um of wire
(run 27: 1,055,872 um)::

  Total          8298469       1394159           16.80%             0 /  0 /  0

Setup on global-route parasitics at SS (build/cmd/reports/5_1_timing.txt) is
-24.9 ps, TNS -0.175 ns, hold +0.44 ps. Run 22, whose layout signed off at
+6.0 ps, read -40.0 ps at the same point. The worst endpoints are the enables
of the difference unit's clock gates and the cadence matcher's comb parity
sums, no longer its region sums (run 27: -62.9 ps)::

  _113733_/ENA (ICGx5_ASAP7_75t_L)                          1120.92  1145.82  -24.90 (VIOLATED)
  u_cadence.comb_parity_q[0][34]$_DFFE_PP_/D                1263.09  1287.08  -23.99 (VIOLATED)
  _113735_/ENA (ICGx5_ASAP7_75t_L)                          1125.40  1146.11  -20.71 (VIOLATED)
  u_diff.g_channel_state[3].x_offset[7]$_SDFFE_PN0P_/D      1198.63  1205.51   -6.88 (VIOLATED)

The gate's path starts at ``u_diff.in_channel[0]`` and runs through the
position and segment logic to the enable of a gate in branch ``clk_b8``. The
gate's clock pin is reached at 297.3 ps at SS and the launching register's at
490.3 ps, and the gate's setup time is 50.8 ps, so the path has some 244 ps
less than a register-to-register path of the same logic.

5 Detailed routing and the ECO stage
====================================

Detailed routing (5_2_route) ended with no violation after its iterations,
811,038 um of wire and 1,245,754 vias (run 26: 777.0 mm). The routed
database then reads, on its extracted parasitics at SS
(build/cmd/reports/5_3_eco_before.txt)::

  setup slow  worst   -21.46 tns     -55.51
  setup fast  worst   156.22 tns       0.00
  hold  slow  worst     0.49 tns       0.00
  hold  fast  worst    -5.14 tns     -33.27

and 23 pins over the 320 ps slew limit. Setup misses are at five endpoints
only, all in bits 30 to 34 of ``u_cadence.comb_parity_q[0]``; the next
endpoints are the difference unit's clock gates at +0.9 ps and more.

The stage's port sessions (reports/5_3_eco_ports.txt) read the ``clk`` port
registers at most +33.6 ps from the clock's mean at SS (the ``scan`` and
``res`` groups), +30.4 ps at TT and +29.5 ps at FF, and chose sizes that move
them by 0.1 ps: inside the specification's 43.85 ps, and over release 1.1's
aim of 30 ps at SS and TT.

The stage's repair (logs/5_3_eco.log) inserted 35 buffers for 26 slew
violations, sized 289 cells and swapped 198 pins for setup, which it left at
-18.9 ps (72 endpoints inside the 40 ps margin), and inserted 306 hold
buffers (hold +10.0 ps in its reckoning). 341 cells were added, 46 resized and
246 swapped in all; 7,227 nets were routed again.

The stage's detailed route stopped in its first attempt with DRT-1231 on
``u_result.cadence_q[5][41]$_SDFFCE_PN1P_/D``, a pin that run 25's list does
not name (the list's three pins were given, and the fourth of run 25,
``u_cadence.sp_delay_q[0][2]``, no longer exists). flow/eco_dr.sh started a
second attempt with that pin's net, as designed. The second attempt, started at
05:16, was still running when the session stopped; it did not end and gave no figure.

6 The cadence sums and the difference unit's gates at 877 and 841.7 ps
======================================================================

The worst path on the routed wires, from the extracted SPEF at SS (an
OpenROAD session on 5_3_eco_named.odb outside the flow, cores 8 to 11)::

  u_cadence.d1_delta_comb[0]/CLK  453.74  (launch clock)
  ... OR2, three MAJ2, AO211 ...
  _101651_/Y (AOI221x1)     10.04 fF  161.38 ps slew   68.99   811.76
  ... six OA211 and one OA222 ...
  ... six AND3 (x1 to x4), NAND2, BUF, OAI21, AO32 ...
  u_cadence.comb_parity_q[0][34]/D                             1249.30
  capture clock 382.86 + CRPR 31.86, setup 38.88 ps       required 1227.83
  slack -21.46

The path starts at bit 0 of the delta, runs up the low half's carry (bits 0
to 17), and then along a chain of AND3 cells over the upper half to bit 34.
The RTL's split addition selects between two upper sums formed ahead of the
carry (rtl/cmd_cadence.sv, ``split_add``), but the mapped logic of this
register propagates the low half's carry through the upper bits instead:
synthesis has rewritten the selection as an increment. The capture register
is also clocked 71 ps before the launching one. ``comb_parity_q[1]``, the same
logic, has +19.9 ps.

What the ECO stage can reach was tried in two sessions outside the flow on the
same database and parasitics (cores 8 to 13, three threads each), each with
the stage's slew repair and then setup repair with buffering and splitting
added to its moves (``vt_swap,sizeup,swap,buffer,split``), nets that repair
changes timed on placement estimates:

==============  ===============  ==========================================
Period          Setup before     After repair with buffering
==============  ===============  ==========================================
877 ps          -21.46 ps        -7.52 ps, one endpoint (comb_parity_q[0][34])
841.7 ps        -56.76 ps        -42.94 ps, TNS -0.515 ns
==============  ===============  ==========================================

At 841.7 ps the worst after that repair are ``comb_parity_q[0][34]``
(-42.9 ps), the enables of the difference unit's clock gates ``_113733_`` to
``_113740_`` (-33.5 to -16.6 ps) and ``u_diff.g_channel_state[c].seen[0]``
(-17.1 ps). Release 1.1's rounds took -29.3 ps to +4.5 ps. On placement
estimates repair reads 16 to 25 ps better than the routed wires (the ECO
settings' note), so neither period is met by the ECO stage with any of its
moves: the base's own stage leaves -18.9 ps at 877 ps in its reckoning,
and the raised revision would start its rounds some 57 ps short.

Both places follow from the mends of b5d9804: the comb parity sums are the
new delta sums, and the gates' enables and the ``seen`` bits come from the
difference unit's new first-segment logic behind ``in_channel``. They need an
RTL change, which then reruns the whole flow:

- the window sums (``sum_m_q``, ``sum_k_q``, ``comb_parity_q``,
  ``sp_phase_q``) with the low half's carry held in a register and added into
  the upper half in the next word's cycle, so that no path crosses both
  halves, and the carry folded in before the token stage reads the sums;
- the difference unit's per-channel update enables formed a cycle earlier,
  so that a gate's enable does not follow ``in_channel`` through the position
  and segment logic in one cycle.

Neither change has been written or run.


7 Scoring rate: what the window's memory allows
===============================================

The specification asks that every complete field be scored at any rate that the pixel
stream allows. This section derives, from the specification and the plan's
memories, the rate that the window can follow. The derivation was worked from
rtl/cmd_window.sv by hand; the probe below checks its boundary, and no proof
was attempted.

The fastest stream: a region becomes final on the last line of its region row
(interface 3.4), so that line reaches column 3, at least 3W/4 + 1 beats, and
each of the row's other H/4 - 1 lines has at least one beat. A complete field
therefore has at least 3W + H beats: 64 at the smallest raster, 16 x 16
(interface 3.2). One channel alone can send such fields back to back.

The window's cost: each channel's window is one single-port macro of 256
words, 15 slots of 17 words. A complete field writes 17 words into it (16
finals and the global entry), and scoring n waiting fields of the channel
reads 17 x (9 + n) words. In a steady stream of one channel's fields of F
beats, each batch scores the fields that completed during the batch before,
so a batch of n fields lasts n x F cycles, of which 17 x (9 + n) are reads
and 17 x n are the writes of the next n fields::

    n x F >= 17 x (9 + n) + 17 x n,   so   n >= 153 / (F - 34)

A batch's fields and their nine older slots take 9 + n slots, and the fields
that complete or are written during the batch take n more, so 9 + 2n <= 15
and n <= 3: the window cannot follow one channel's fields of fewer than
34 + 153 / 3 = 85 beats, whatever the arbiter does. Picks, slides and the
read pipeline add cycles to each batch, so the true floor lies above 85.

scripts/rate_probe.sh measures it. It builds the bench with
scripts/rate_probe.sv bound into ``cmd_top`` and runs the bench's
``score_rate`` run on the cases of scripts/rate_cases.py: one channel of a
16 x 16 raster sends 120 complete fields back to back, the last line of each
region row reaching column 3 and the other lines cut short. The probe is a
measurement, not a check, and is not part of the bench or of CI. On the RTL
of b5d9804, LANES = 2 (``scripts/rate_probe.sh /var/cache/droitwich-cmd/rateprobe``):

.. code-block:: text

   case        beats  result                                                       latency
   rate_64        64  %Error: cmd_window.sv:347: Assertion failed: 'assert' failed. ..
   rate_76        76  %Error: cmd_window.sv:347: Assertion failed: 'assert' failed. ..
   rate_88        88  %Error: cmd_window.sv:347: Assertion failed: 'assert' failed. ..
   rate_100      100  BENCH PASS                                                   worst 468 mean 358 over 111
   rate_112      112  BENCH PASS                                                   worst 434 mean 330 over 111

The assertion at line 347 is the queue's: a sixth waiting field, which would
need a sixteenth slot. Fields of 88 beats or fewer overflow the window;
fields of 100 beats and more are scored, each within 468 cycles. The floor
lies between 89 and 100 beats, above the derived 85.

Fields of full lines (256 beats at 16 x 16) lie far above the floor; they are
the case that interface 3.5's bound of 6,000 cycles covers. Every rate that
the pixel stream allows therefore needs a change beyond b5d9804's mends: a
window memory with more slots or a second port, running sums of M, L_p, K and
C_q for each entry (nine sums of up to 36 bits for 136 entries, about 44 kbit
kept across fields), so that a field costs the reads of its own slot only, or
a floor in the specification on the length or the spacing of complete
fields. The choice belongs to the requirements; the RTL implements interface
3.5 as it stands, which says that such fields' scores are not defined.

8 Not run and open
==================

- Sign-off of either revision, the base's own checks and views and the ECO
  revision's rounds on this RTL:
  the base misses 877 ps after its ECO stage, so the run was not taken on to
  them. runs/signoff.csv still holds release 1.1's figures.
- The RTL changes of section 6 are not written. Any RTL change reruns the
  flow from synthesis, about nine hours of ``make signoff`` on this machine.
- The window's rate floor (section 7) is a limit of the plan's memories that
  the mends of b5d9804 do not remove.
- The ``clk`` port registers read up to +33.6 ps from their mean at SS in the
  ECO stage's sessions, over release 1.1's aim of 30 ps (section 5).
- The stage's first routing attempt stopped on a pin that run 25's list does
  not name (section 5): the list fits run 25's layout only.
