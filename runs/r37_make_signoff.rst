.. ===========================================================================
.. r37_make_signoff.rst : run 37, make signoff of release 1.2
.. ===========================================================================

=====================================================================
Run 37: make signoff of release 1.2
=====================================================================

1 Run
=====

Run 37 is ``make signoff`` on a clone of 1b4ad9d with an empty build folder
(build/ linked to /var/cache/droitwich-cmd/r37), started at 19:05 on
2027-01-02 and run to its end in one session. 1b4ad9d holds the RTL of
d4654d6, the base flow of runs 31 to 35 and, since eaa9696 to 1b4ad9d, the
per-round equivalence in ``make signoff``, the idle check's own build
time-out and the ECO routes' pin list of runs 34 and 35. Run 36, the same
run on a machine that was then replaced, is not counted.

Stage times (build/cmd/logs/times.txt and build/cmd_eco/logs/times.txt):

==============================  ========
Part                            Time (s)
==============================  ========
Base to GDS (22 stages)         7,276
of which detailed routing       1,950
of which the ECO stage's route  1,110 (one attempt)
ECO rounds and GDS              4,520
Base sign-off, checks, views    6,683 (beside the rounds)
ECO checks, sign-off, views     4,799 (after the rounds)
make signoff in all             16,595 (4 h 37 min)
==============================  ========

The machine took about 0.45 times the stage times of runs 32 to 35, so the
whole run fitted one session.

2 Base revision
===============

The base repeats runs 31, 34 and 35: the tree stage's report (`clk` median
450.6 ps at SS over 22,564 registers), setup +13.7 ps at SS, hold +5.1 ps at
FF, and the final picture, which is runs/img/r31_final.png byte for byte.
The ECO stage routed in one attempt with the four listed pins::

    SIGNOFF PASS cmd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==========================  ================================
Own check                   Result
==========================  ================================
Scan shift                  8 chains, 23,001 flops, pass
Four-state reset            8 of 8 control outputs known
SLVT share                  4.08% of 115,548 cells
Idle ratio                  11.2% (1.99 mW against 17.80 mW), 2,217 s
Floorplan and scan          0 failed
==========================  ================================

3 ECO revision
==============

Rounds 1 to 3 each routed in one attempt with the listed pins and read
+20.07 ps setup and +6.69 ps hold at the end, 17 cells added and 6 moved
(0.02% of 115,565 base cells), as in run 35; the final picture is
runs/img/r35_eco_final.png byte for byte. ``make eco_rounds_equiv`` passed
each round::

    round 1: PASS  equiv        6 of 6 items passed, 44 s
    round 2: PASS  equiv        6 of 6 items passed, 44 s
    round 3: PASS  equiv        6 of 6 items passed, 44 s

Sign-off with the release bars, against runs/signoff.csv's ``cmd_eco``
rows of run 35::

    PASS  record       21 of 21 items passed, 0 s
    figures: ... setup_slack_ns=0.020068 hold_slack_ns=0.006694 ... eco_disturbance_pct=0.019905
    SIGNOFF PASS cmd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

==========================  ================================
Own check                   Result
==========================  ================================
Scan shift                  8 chains, 23,001 flops, pass
Four-state reset            8 of 8 control outputs known
SLVT share                  4.72% of 115,565 cells
Idle ratio                  11.1% (2.06 mW against 18.57 mW), 2,537 s
Floorplan and scan          0 failed
==========================  ================================

The idle check's simulator build ran within its own time-out of 10,800 s.
Both revisions' views (LEF, Liberty at SS, TT and FF, SDC by mode, timing,
IR and power reports) were built. ``make signoff`` ended without an error
9,319 s after the base's GDS.

4 Not done
==========

The RTL of this release keeps the window's scoring limit: one channel's
complete fields of fewer than about 100 beats, sent back to back, lose
scorings, and a start afresh drops its channel's queued scorings. The
bench's cases score_rate_min, score_rate_min8 and window_restart8, added
after this release, fail on its RTL.
