.. ===========================================================================
.. r38_window_rework.rst : run 38, the reworked window to global routing
.. ===========================================================================

=====================================================================
Run 38: the reworked window to global routing
=====================================================================

1 Run
=====

Run 38 takes the RTL of the reworked window (plan section 7.1) from
synthesis to global routing with the flow of 1b4ad9d, to judge its area and
timing before a full build. It ran in a scratch clone with its own build
folder on three threads (``make grt CPUS=12-14 THREADS=3``) beside run 37,
so its stage times are not comparable with an eight-thread run, and its
placement need not repeat at eight threads. The RTL went through three
versions in this run, each synthesized and placed again:

- A, the first version: the window's global sums added the lane output
  after the lane multiplexer and the phase rotation.
- B: the global sums add each region entry from the window's output
  register, a cycle later.
- C, the RTL of 82ca534: B, and the cadence matcher registers the window
  sums before stage 1.

2 Results
=========

Each stage's figures against run 37 (the RTL of d4654d6, eight threads):

===========================  ==============  ==============  ==============  ==============
Figure                       A               B               C (82ca534)     Run 37
===========================  ==============  ==============  ==============  ==============
Synthesized cells            105,323         105,290         105,695         105,833
Area with macros (um2)       31,842.7        31,826.0        31,907.0        32,044.0
Starting utilization         54.19%          54.17%          54.32%          54.57%
Placement WNS (ps)           -425.0          -8.9            -10.6           -10.6
Placement TNS (ns)           -138.97         -0.31           -0.54           -0.30
Tree median at SS (ps)       ..              446.2           446.0           450.6
Global route WNS (ps)        ..              -89.6           -9.0            -2.5
Global route TNS (ns)        ..              ..              -0.014          -0.003
Global route hold (ps)       ..              ..              +3.7            -0.4
Overflow                     ..              ..              0               0
Global route wire (mm)       ..              ..              956.6           1,033.4
===========================  ==============  ==============  ==============  ==============

Version A missed placement timing on the window's global sums, through the
lane multiplexer, the phase rotation and a 25-bit addition in one cycle::

    u_window.global_phase_q[49]$_DFFE_PP_/D  812.36  1237.38  -425.02 (VIOLATED)

Version B met placement within run 37's figures, but at global routing the
cadence matcher's stage 1 failed on the five-input sum M, which took the
window's output register across the die::

    u_cadence.s1_m[26]$_DFFE_PP_/D  1231.07  1320.67  -89.60 (VIOLATED)

Version C registers the entry at the matcher's input. At global routing its
two failing endpoints are the fitter's pace counter and one lane ring bit,
which the ECO stage's setup repair takes on in the full flow::

    u_vec_path.u_fit_ctrl.pace[0]$_SDFFE_PP0P_/D  1269.54  1278.54  -9.00 (VIOLATED)
    u_window.lane_phase_q[6][16]$_DFFE_PP_/D      1255.65  1260.94  -5.29 (VIOLATED)

The `clk` tree holds 22,327 registers at SS with a median latency of 446.0
ps, 20,589 of them within 40 ps of the median, against 22,564 and 450.6 ps in
run 37.

.. image:: img/r38_place.png

The picture is version C after placement.

3 Function
==========

On version B the bench passed 16 of 16 items at LANES = 2 and 4, with the
cases score_rate_min, score_rate_min8 and window_restart8, and
``signoff run --only mutants`` caught 28 of 30 and 19 of 20 mutants
(survivors 19, 21 and 94). ``make coverage`` read 100% of lines and
branches. On a clean clone of 82ca534 (version C), ``signoff run --only
lock,design,bench,mutants`` passed the bench 16 of 16 and caught 28 of 30
and 19 of 20 mutants with the same survivors, ``make coverage`` read 100%
of lines and branches, and the flow scripts' test passed.

4 Not run
=========

Detailed routing, the ECO stage and sign-off of this RTL are left to run
39, ``make signoff`` on a clean clone of 82ca534 from an empty build folder.
