.. ===========================================================================
.. r35_eco_rounds.rst : run 35, the ECO revision of this RTL to sign-off
.. ===========================================================================

=====================================================================
Run 35: the ECO revision of this RTL to sign-off
=====================================================================

1 Run
=====

Run 35 is ``make signoff ECO_SIGNOFF_FLAGS=--record`` on a clone of 97ce06b
(``git clone``), with build/ linked to run 34's build folder
(/var/cache/droitwich-cmd/r34), started at 06:39 on 2027-01-02. 97ce06b
holds the RTL of d4654d6 and the flow of 973c284, whose round 2 starts with
the registers move. Run 34 had built the base to GDS from an empty folder at
11e0828, whose base stages and their inputs 973c284 keeps, so make rebuilt
no base stage: the base's sign-off with ``--release``, its own checks and
its views ran on cores 8 to 14 while the ECO rounds ran on cores 0 to 7
(eight threads) from the routed base. Round 1's database of run 34 had not
been written when that session ended, so round 1 ran again from its
extraction.

==========================  ==========  =====================================
Step (build/cmd_eco/logs)   Time (s)    Note
==========================  ==========  =====================================
eco_1_spef                  59
eco_1_moves                 636
eco_1_route                 5,040       three attempts; DRT-1231 stopped the
                                        first two (section 2)
eco_1_timing                518         beside round 2's moves
eco_2_spef                  64
eco_2_moves                 657
eco_2_route                 1,857
eco_2_timing                516         beside round 3's moves
eco_3_spef                  61
eco_3_moves                 551
eco_3_route                 1,823
eco_3_timing                525
eco_final                   514
eco_gds                     24
==========================  ==========  =====================================

The rounds and the ECO revision's GDS took 11,293 s (ended 09:47). The
base's sign-off, own checks and views took 9,538 s (ended 09:18).

2 The rounds
============

Each round's report (build/cmd_eco/reports/eco_N.txt) reads setup and hold
at 841.7 ps on the extracted wires of the round before and of the round
itself (``WNS before`` and ``WNS after``, flow's timing, ps):

=======  ===================  ======  =====  =====  ========  ======  =======  =======
Round    Moves                Swaps   Size   Added  Setup SS  TNS SS  Hold FF  Hold SS
=======  ===================  ======  =====  =====  ========  ======  =======  =======
before   (routed base)        ..      ..     ..     -21.6     -272.8  +5.1     +18.3
1        vt size              697     10     0      -10.3     -17.0   +5.4     +18.3
2        registers buffer     43      0      17     +19.7     0.0     +6.7     +18.3
         hold
3        vt size              1       0      0      +20.1     0.0     +6.7     +18.3
=======  ===================  ======  =====  =====  ========  ======  =======  =======

Round 1 moved 6 cells. After round 3: 741 cells swapped, 10 resized, 17
added, 6 moved, none removed; added and moved 0.02% of the base's 115,565
cells; SLVT share 4.72% in the round's count; no router violation in any
round.

- Round 1's session read 702 endpoints under the 20 ps margin at the
  start and ended at -4.4 ps, as in run 34. Its detailed route stopped
  twice on DRT-1231 (a pin without an access point): first at
  ``u_cadence.old_sp_q[0][9]$_DFFE_PP_/SE``, as in run 34 and in the
  base's ECO stage, then at ``u_cadence.s1_l5[4][32]$_DFFE_PP_/D``;
  flow/eco_dr.sh gave both pins to the third attempt, which routed clean.
  On its routed wires setup at SS read -10.3 ps, 17.0 ps in all.
- Round 2's registers move found 43 registers at the ends of paths under
  the margin on round 1's routed wires (reports/eco_2_registers.txt:
  ``u_cadence.s1_m[1]``, eleven of the ``u_cadence.s2_d`` registers and
  others in the cadence unit, the region accumulator and the fit lanes)
  and swapped each to its SLVT twin with its wires kept. Repair then added
  slew, setup and hold buffers, 17 cells in all (the hold move reports 4
  hold buffers for 16 endpoints). On its routed wires setup at SS read
  +19.7 ps and hold at FF +6.7 ps.
- Round 3 swapped one cell; setup at SS +20.1 ps, hold at FF +6.7 ps.

So the setup miss of 11e0828 (-6.9 ps at ``u_cadence.s2_d[1][34]``) is met
in the flow's reading once the registers at its ends are SLVT; section 3
gives sign-off's reading.

3 Sign-off
==========

The base revision, with ``--release`` (build/signoff/cmd, report.json):
**SIGNOFF PASS, 29 passed**; not applicable: frozen, antenna, rebuilt,
levels, faults. Its figures are run 31's and run 34's: setup +13.7 ps at SS
(TT +139.0, FF +167.4 ps), hold +5.1 ps at FF (SS +18.3, TT +14.6 ps), 817,149
um of wire, 105,816 synthesized cells, 18,416.6 um2 of cells. Its own checks
passed 5 of 5 and its views were written.

The ECO revision, with ``--record`` (``make signoff``'s own run, build/
signoff/cmd_eco, started at 09:47 on cores 0 to 14 beside the ECO
revision's own checks)::

    FAIL  slack        36 of 37 items passed, 2282 s
            fail pending/setup/func/SS: nothing fails under the pending row cmd_eco:slack:setup/func/SS: remove the row
    FAIL  record       0 of 3 items passed, 0 s
            fail pending/synth_cells: nothing fails under the pending row cmd_eco:record:synth_cells: remove the row
            fail pending/timed_endpoints: nothing fails under the pending row cmd_eco:record:timed_endpoints: remove the row
            fail pending/cell_area_um2: nothing fails under the pending row cmd_eco:record:cell_area_um2: remove the row
    SIGNOFF FAIL cmd_eco (not signed off): 28 passed; failed: slack, record; not applicable: antenna, rebuilt, levels, faults

Every other check passed. The four failures are the four rows of
signoff/pending, under which nothing failed any more: setup at SS
read +20.1 ps (TT +121.2, FF +151.0 ps), and the record was written to
runs/signoff.csv (19 figures): 105,816 synthesized cells, 96,784 timed
endpoints, 18,418.7 um2 of cells, 817,069 um of wire, 124.3 mW, hold
+6.7 ps at FF (SS +18.3, TT +14.6 ps), and 0.0199% of the base's cells
added or moved. 1b84930 commits that record and removes the four rows, so
signoff/pending is empty.

Other figures of that run: frozen 6 of 6 items with 0 changes to the
logic, clock tree, pins, pin order, ports and outline; equivalence 6 of 6;
``clk`` port registers 24.4, 24.9 and 25.5 ps from their mean at SS, TT and
FF against 42.085 ps, ``hclk`` 58.3 ps; clock-pin slew 40.8 ps at TT; IR
drop 1.27% VDD and 1.03% VSS; mutants 27 of 30 caught (survivors 15, 19 and
21) and 18 of 20 control mutants (survivors 95 and 102); fit time 16.917 us
and throughput 1,000 samples per 1,000 cycles.

Mutant 15, ``u_cdc.config_ack_q`` stuck at 0 in the assignment
``config_ack_q <= 1'b0`` of rtl/cmd_cdc.sv (the branch where the
configuration request has fallen), is new in this draw. It is not among
the mutants that sign-off proved equivalent, and no test for it was
written in this run.

The ECO revision's own checks (build/cmd_eco/logs/signoff_checks.log): scan
shift (8 chains, 23,001 registers, 256 random bits through each), four-state
reset (8 of 8 control outputs known), SLVT share (4.72% of 115,565 standard
cells) and floorplan passed. The idle-ratio check failed on its first
attempt::

    IDLE POWER FAIL: verilator timed out after 3600 s

Its simulator build ran on cores 0 to 7 beside the record run on every
core, and Verilator's own report gives 4,140 s of wall time (3,868 s of
C++ build); the base's check, on cores 8 to 14 beside the rounds, built the
same way in 3,532 s, 68 s inside the time-out. The build did complete after
the time-out. The check was run again at
11:23 (``make check-idle IDLE_DESIGN=build/cmd_eco/6_final.odb
IDLE_SPEF=build/cmd_eco/6_final.spef IDLE_PERIOD=841.7
CHECK_WORK=build/cmd_eco/checks``): Verilator found its sources unchanged
and built nothing, and the check passed in 486 s::

    IDLE POWER PASS: limit 15 %, 486 s
    idle ratio: 11.1 % (idle 2.06 mW, workload 18.57 mW, standard cells, typical corner)

The base's idle ratio in this run is 11.2% (idle 1.99 mW, workload 17.80
mW). ``make signoff`` ended with exit 1 after 16,210 s, from the record
run's failures and the idle check's first attempt.

The ECO revision, with ``--release`` (``signoff run signoff/cmd_eco.toml
--release --out build/signoff/cmd_eco_release -j 14`` at 1b84930 on the
same build, started at 10:52)::

    PASS  slack        36 of 36 items passed, 2228 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS cmd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

It ended at 12:04, with the same figures as the record run.

The picture of the final ECO revision is runs/img/r35_eco_final.png; the
base's is byte for byte runs/img/r31_final.png.

4 Still open
============

- ``make signoff`` on a clean checkout of one commit, from an empty build
  folder, has not run to its end on this RTL; run 35 went on from run 34's
  base, built at 11e0828 with the same base inputs.
- The idle-ratio check's simulator build takes 3,532 to 4,140 s on this
  machine beside other runs, against the script's time-out of 3,600 s, so
  ``make signoff`` may fail it on a time-out as in this run.
- Round 1's route lost two attempts on DRT-1231, at the pins that run 31's
  round 1 stopped on; flow/settings/eco_dr_pins.txt does not list them.
- The rounds were not checked one at a time by ``--only equiv``.
- Mutant 15 of the ECO revision's draw survives without a test.

5 After the run
===============

With the target that ff8a516 adds, ``make eco_rounds_equiv`` ran sign-off's
equiv check on each round's database of this build (``signoff run signoff/cmd_eco.toml --only
equiv -D stage=eco_N``)::

    round 1: PASS  equiv        6 of 6 items passed, 102 s
    round 2: PASS  equiv        6 of 6 items passed, 109 s
    round 3: PASS  equiv        6 of 6 items passed, 109 s

At the same commit the bench's ``ahb`` run transfers the configuration with
``clk`` at 1.000 ns as well, and ``signoff run signoff/cmd_eco.toml --only
mutants`` catches mutant 15 with it (28 of 30 and 18 of 20, survivors 19,
21, 95 and 102).
