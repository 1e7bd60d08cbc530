==============================================================================================
Runs 25 and 25e: clk port leaves balanced on the routed wires (release 1.1, development build)
==============================================================================================

1 The change
============

The plan's section on release 1.1 moves the balance of the ``clk`` port leaves to the routed wires,
in the base's ECO stage, before its repair (design review T24, P3). Commits 208a00e, 6c627ae and
the commit of this record add:

- flow/eco_ports.sh, run by the ECO stage's recipe after the routed database is extracted. Three
  sessions of flow/eco_ports.tcl run side by side, one for each of SS, TT and FF. Each loads that
  corner's libraries, the routed database (5_3_eco_named), its SPEF and then the SDC, as sign-off
  does. It traces the port registers on the routed netlist, with the chains' last registers after
  restitching (259, as sign-off counts), and tries every size from BUFx2 to BUFx16f on each of the
  40 port leaves. It writes the distances that moved and the clock-pin slew to a file.
- flow/eco_ports_choose.tcl, run in tclsh on the three files. It takes each leaf whose registers lie
  more than 25 ps from the mean at any corner, furthest first. For each, it keeps the size that
  brings the block's worst port register over the three corners nearest the mean, with no corner's
  worst made worse and no slew over 45 ps. A distance after a choice is predicted as the reading as
  routed plus each chosen leaf's change from its trial.
- Three confirm sessions, again one corner each, apply the chosen sizes together and read the
  distances again. The stage stops if a corner's worst reads more than 0.5 ps worse than as routed.
- flow/eco.tcl records masters, places and net signatures, then applies the sizes
  (build/cmd/5_3_eco_ports.txt), then estimates the parasitics and reads the SPEF. The resized
  leaves are therefore not locked when the stage legalizes, and their nets count as changed and are
  routed again.
- Arrivals are read midway between the early and the late arrival of the rising edge, as sign-off's
  SDC helper reads a register's latency. The late arrival alone put ``port_beat[35]`` at -32.0 ps at
  FF, where sign-off reads -28.1 ps. Read midway, the session's means are 411.078, 320.061 and
  269.120 ps against sign-off's 411.0, 320.0 and 269.1 ps (run 24).
- flow/eco_dr.sh writes the pins given to each route's last attempt (LOG.pins), and
  scripts/eco_dr_pins.sh writes flow/settings/eco_dr_pins.txt from these files, with a header that
  names the run.
- tests/flow/eco_ports_test.sh, a CI step, runs flow/eco_ports.sh with a stand-in for the OpenROAD
  sessions. A good choice passes and sizes only the far leaf. A confirm reading worse than as
  routed, a trial file without its end line and a confirm file without its end line each stop it,
  each for the reason expected.

The tree stage's balance is unchanged. The plan's clocking section gives the reason: on run 24's
routed database sizing moved a port leaf by at most 12.2 ps earlier and 23.6 ps later at SS, less
than the tree stage corrects.

2 The run
=========

Run 25 is a development build. It started from a copy of run 24's base databases up to detailed
route (5_2_route), whose inputs this change leaves as they were, so that make reran only the ECO
stage and what follows (``make eco``, then ``make gds``, eight threads on cores 0 to 7).

The first attempt of the stage stopped in flow/eco.tcl with ``[ERROR EST-0104] inconsistent
parasitics state`` at repair_design. It had applied the sizes after the SPEF had been read. The
sizes are now applied before the parasitics are estimated and the SPEF is read, still after the
record. The stage was then rerun from flow/eco.tcl with its recipe's commands, on the trial and
confirm files of the first attempt, which the change does not touch.

==========================  ==============  ==============
Stage                       Run 24 (s)      Run 25 (s)
==========================  ==============  ==============
5_3_eco_spef                52              52
5_3_eco_ports               ..              361
5_3_eco                     499             509
5_3_eco_dr                  1,497           1,598
6_final                     433             417
6_gds                       19              17
==========================  ==============  ==============

The port sessions took 361 s: three trial sessions of about 3.5 minutes side by side, the choice
under a second, and three confirm sessions of about 2.5 minutes. Each session peaked at 1.9 GB
(sampled in a trial run beforehand on the same database).

3 The choice
============

build/cmd/reports/5_3_eco_ports_choice.txt::

    259 port registers on 40 leaves; window 25.0 ps, slew limit 45.0 ps
    as routed, SS: worst +39.8 ps
    as routed, TT: worst +27.0 ps
    as routed, FF: worst -28.3 ps
    pass 1: clk_b13_l11  1 port registers, +39.8 ps worst over corners at BUFx2_L, +27.5 ps at BUFx12f_L; block +28.3 ps
    pass 1: clk_free_l8  2 port registers, +28.3 ps worst over corners at BUFx2_L, +27.1 ps at BUFx16f_L; block +27.5 ps
    predicted, SS: worst +27.5 ps
    predicted, TT: worst -24.7 ps
    predicted, FF: worst -27.1 ps
    leaves resized: 2

The confirm sessions read the same figures as the prediction, to 0.1 ps, at every corner and for
every interface. Worst distance from the mean (ps), from build/cmd/reports/5_3_eco_ports.txt. An
interface is the first port from which the trace reached the register, so chain 0's first register
``write_address[6]`` stands under ``scan``:

=========  ==========  =============  =============  =============
Corner     Interface   As routed      Sizes, read    Registers
=========  ==========  =============  =============  =============
SS         pix         -9.7           -9.7           63
SS         res         +22.7          +22.7          134
SS         rst         -6.6           -6.6           1
SS         scan        +39.8          +27.5          14
SS         vec         -21.5          -21.7          47
TT         pix         -13.2          -13.2          63
TT         res         +19.7          +19.7          134
TT         rst         -9.2           -9.2           1
TT         scan        +27.0          +20.3          14
TT         vec         -25.2          -24.7          47
FF         pix         -17.9          -17.9          63
FF         res         +18.5          +18.5          134
FF         rst         -11.7          -11.7          1
FF         scan        +20.8          +20.8          14
FF         vec         -28.3          -27.1          47
=========  ==========  =============  =============  =============

The choice report's "worst over corners" figures are absolute values, which run 25's report printed
with a plus sign; since 95b20e0 flow/eco_ports_choose.tcl prints them without a sign, and gives the
same sizes on run 25's trial files. ``clk_free_l8``'s two registers are early, not late. That leaf, a BUFx2 with ``port_beat[35]`` and ``port_beat[43]``, reads -21.5 and -21.0 ps at
SS and -28.3 and -27.8 ps at FF. It is already the smallest size, and BUFx16f brought it to -27.1 ps
at FF only through its larger input load on the buffer ahead of it. An early leaf needs a balancing
buffer ahead of it, which the stage does not yet place. Its trials are not monotonic in size
(BUFx8 -27.7 ps, BUFx6f -31.0 ps at FF).

4 The ECO stage
===============

build/cmd/reports/5_3_eco_moves.txt, run 24 in brackets::

    port leaves resized             2
    cells added                   337   (337)
    cells resized                  28   (26)
    cells swapped                  90   (90)
    nets changed                  747   (743)
    nets beside them             5388   (5365)
    nets to route                6135   (6108)

The two resized leaves are among the 28 resized cells, and their four nets among the changed ones.
The placement check after legalization passed. Timing before repair equals run 24's apart from the
setup TNS (-109.93 against -108.28 ps). The detailed route ran in one attempt of 1,598 s, with the
three listed pins (section 6), and ended with no violation.

5 Sign-off reading
==================

``signoff run signoff/cmd.toml --only timing,placement,routing -j 14 --out build/signoff/cmd_timing``
on run 25's final database: **SIGNOFF PARTIAL, 10 passed** (placement, electrical, parasitics,
slack 36 of 36, corners, exceptions, constrained, clocks 16 of 16, sdc, routing 5 of 5); the other
groups were not run. Port registers from the clocks check (report.json), run 24 in brackets::

    clk  SS 0.02458 ns (at most 0.04385), u_vec_path.g_lane[1].u_fit_lane.a_sum_under[12] at 0.436, mean 0.4114
    clk  TT 0.023909 ns, u_vec_path.u_vec_in.port_beat[35] at 0.2965, mean 0.3204
    clk  FF 0.026625 ns, u_vec_path.u_vec_in.port_beat[35] at 0.2428, mean 0.2694
    hclk SS 0.074755 ns (at most 0.1), TT 0.065331 ns, FF 0.060126 ns

=========  ====================  ====================
Corner     clk (ps)              hclk (ps)
=========  ====================  ====================
SS         24.6 (40.7)           74.8 (74.8)
TT         23.9 (27.6)           65.3 (65.4)
FF         26.6 (28.1)           60.1 (60.2)
=========  ====================  ====================

Every ``clk`` port register lies within 30 ps of its mean at every corner on the base, 19.2 ps
inside the bound at SS. The worst at SS is now a lane register on a leaf that was not resized.

Worst slack in the functional mode, read from the sign-off STA's fact files
(``timing/func/*/sta.tsv``, lines ``worst``), run 24 in brackets:

======  ====================  ====================
Corner  Setup (ps)            Hold (ps)
======  ====================  ====================
SS      +6.0 (+5.2)           +23.2 (+23.1)
TT      +143.4 (+144.7)       +15.2 (+15.2)
FF      +174.9 (+176.4)       +4.1 (+4.2)
======  ====================  ====================



6 The listed pins
=================

Run 25's routes were given run 23's pins, written by hand in release 1.0. Run 25's ECO stage was
given its three and stopped on no other. build/cmd/logs/5_3_eco_dr_attempt.pins lists them as
'listed'. Round 2 was given its one, and rounds 1 and 3 none; no round stopped (section 7).
scripts/eco_dr_pins.sh then wrote flow/settings/eco_dr_pins.txt from the four routes' pin files
(830043d): the same four pins in the same order, each marked 'listed', under a header that names
run 25 and its generator. Each listed pin was read with scripts/pin_access.tcl on the database
that the router got (5_3_eco_grt of run 25; eco_2_grt of run 24 for round 2's pin), and drawn from
the final GDS with scripts/pin_area.py. The pictures show M1 blue, M2 red, M3 green and the pin's box
in magenta:

- ``u_diff.g_channel_state[6].height4[0]``'s D (5_3_eco). The cell is an SDFHx1 at (96.606, 59.400),
  R0. The same master sits in the rows above and below, ``g_channel_state[7].height4[0]`` at the same
  x and ``g_channel_state[5].height4[0]`` 0.216 um left of it, with eight more SDFHx1 within 1.5 um.
  The pin box is 0.152 x 0.058 um (runs/img/r25_pin_5_3_eco_height4_D.png).
- ``u_result.cadence_q[5][0]``'s SI (5_3_eco). SDFHx1 at (263.898, 70.200), R0, between
  ``cadence_q[4][3]`` below and ``cadence_q[5][3]`` above, both SDFHx1 overlapping it by most of
  their width, with OA222, OA211 and AND2 cells on both sides (runs/img/r25_pin_5_3_eco_cadence_q_SI.png).
- ``u_vec_path.u_fit_ctrl.word[6]``'s SI (5_3_eco). SDFHx1 at (128.250, 191.970), MX, between
  ``word[5]`` below and a row of small cells and hold buffers above. Both port leaves of this area
  (``clk_b12_l245`` BUFx2 and ``clk_b12_l246`` BUFx8) sit within 1.5 um
  (runs/img/r25_pin_5_3_eco_word_SI.png).
- ``u_cadence.sp_delay_q[0][2]``'s SI (eco_2, read on run 24's round 2). SDFHx1 at (116.262, 62.100),
  R0, between ``sp_delay_q[4][3]`` below and ``sp_delay_q[1][2]`` above, with placement buffers,
  ``load_slew17453`` (BUFx12f) and the leaf ``clk_b0_l274`` beside it
  (runs/img/r25_pin_eco_2_sp_delay_SI.png).

All four are the D or SI pin of an SDFHx1. That pin is a short M1 shape in the interior of the
cell, with its access on V1 to M2 inside the cell's row. Each cell has SDFHx1 neighbours above and
below, whose pins want the same M2 tracks. In the pictures every M2 track over each pin carries a
wire, of the pin's own net or of a passing one. The pictures show the final wires, after the
cells' nets were routed again. No attempt that stopped has been saved, so the wires that blocked the
access in run 23 have not been read, and the cause above is a reading of the surroundings, not of
the stopped attempt. No prediction of such pins before routing has been tried (design review P1).

7 The ECO revision on run 25's base (run 25e)
=============================================

``make signoff SIGNOFF_FLAGS=--record`` ran on run 25's build folder from commit c43773a, eight
threads a stage. The base's stamps were unchanged, so make rebuilt nothing of the base. It ran the
base's sign-off with ``--record``, own checks and views on cores 8 to 14, the ECO revision's three
rounds from the base's 6_final.odb on cores 0 to 7 beside it, then the ECO revision's own checks,
views and sign-off with ``--record``. It ended with exit status 0, 10,198 s after the base's GDS
(9,138 s in run 24; the readings of section 9 ran beside it on cores 10 to 14).

Each round's report (build/cmd_eco/reports/eco_N.txt) and its timing after routing
(eco_N_timing.txt), setup at SS at 841.7 ps as the flow reads it, run 24e in brackets:

=======  ============  ==================  ==================  =======================  ============  ========
Round    Kind          Setup before (ps)   Setup routed (ps)   Cells                    Route (s)     Attempts
=======  ============  ==================  ==================  =======================  ============  ========
1        Vt and size   -29.3 (-30.1)       -7.7 (-10.0)        672 swapped, 4 resized,  1,347         1
                                                                4 moved                  (1,298)
2        hold buffers  -7.7 (-10.0)        -0.2 (-1.6)         44 added                 1,348         1, one
                                                                                         (1,391)       listed pin
3        Vt and size   -0.2 (-1.6)         +4.5 (+3.8)         29 swapped               1,336         1
                                                                                         (1,449)
=======  ============  ==================  ==================  =======================  ============  ========

Hold at FF after the last round is +4.5 ps in the flow's reading. Round 1's worst routed path is the
register file's write data (``u_region_acc.u_entries.u_mem/wdata_in[30]``, -7.7 ps), and round 3's
``u_cadence.s2_d[0][35]`` (+4.5 ps). No route stopped on a pin: rounds 1 and 3 were given none,
round 2 the one of run 23 (section 6), and each routed in one attempt with no router violation.
The ECO revision adds 44 cells and moves 4 of the base's: 0.0443% by sign-off's goals check, against
0.0480% in run 24e.
The ECO revision's layout picture, which the flow draws as reports/6_final.png, is
runs/img/r25_eco_final.png.

Each round's database was proved equivalent by ``signoff run signoff/cmd_eco.toml -D stage=eco_N
--only equiv`` (N = 1, 2, 3, each with its own --out): **equiv 6 of 6 items passed** for each round
(SIGNOFF PARTIAL, as only that check ran).

8 Sign-off with the record
==========================

Both runs were ``signoff run ... --record``, so their figures are now runs/signoff.csv, which the
release bars compare within 2% (design review P2). Verdicts and main figures, from each run's
report.json, run 24 in brackets:

==========================  ==================================  ==================================
Item                        Base, 877 ps                        ECO revision, 841.7 ps
==========================  ==================================  ==================================
Verdict                     SIGNOFF PASS, 28 passed             SIGNOFF PASS, 29 passed
Setup SS / TT / FF (ps)     +6.0 / +143.4 / +174.9              +4.5 / +126.0 / +154.4
                            (+5.2 / +144.7 / +176.4)            (+3.8 / +126.4 / +155.4)
Hold SS / TT / FF (ps)      +23.2 / +15.2 / +4.1                +22.9 / +15.0 / +4.5
                            (+23.1 / +15.2 / +4.2)              (+23.0 / +14.9 / +4.1)
clk port registers (ps)     24.6 / 23.9 / 26.6                  24.7 / 23.9 / 26.7
                            (40.7 / 27.6 / 28.1)                (40.7 / 27.7 / 28.1)
hclk port registers (ps)    74.8 / 65.3 / 60.1                  74.8 / 65.3 / 60.1
Clock-pin slew at TT        59.1 ps                             59.7 ps
IR drop VDD / VSS           1.23% / 1.19%                       1.27% / 1.23%
Power at TT (estimate)      121.3 mW                            124.2 mW
Wire                        777.0 mm, 0 violations              777.0 mm, 0 violations
ECO disturbance             ..                                  0.0443% (0.0480%)
Frozen items                ..                                  6 of 6 unchanged
==========================  ==================================  ==================================

The clocks check's lines::

    cmd      port_skew/func/SS/clk  0.02458 ns (at most 0.04385), u_vec_path.g_lane[1].u_fit_lane.a_sum_under[12]$_DFFE_PP_/CLK at 0.436, mean 0.4114; 0 of 259 port registers over
    cmd      port_skew/func/TT/clk  0.023909 ns (at most 0.04385), u_vec_path.u_vec_in.port_beat[35]$_DFFE_PP_/CLK at 0.2965, mean 0.3204
    cmd      port_skew/func/FF/clk  0.026625 ns (at most 0.04385), u_vec_path.u_vec_in.port_beat[35]$_DFFE_PP_/CLK at 0.2428, mean 0.2694
    cmd_eco  port_skew/func/SS/clk  0.024693 ns (at most 0.042085), u_vec_path.g_lane[1].u_fit_lane.a_sum_under[12]$_DFFE_PP_/CLK at 0.4361, mean 0.4114
    cmd_eco  port_skew/func/TT/clk  0.023939 ns (at most 0.042085), u_vec_path.u_vec_in.port_beat[35]$_DFFE_PP_/CLK at 0.2965, mean 0.3204
    cmd_eco  port_skew/func/FF/clk  0.026664 ns (at most 0.042085), u_vec_path.u_vec_in.port_beat[35]$_DFFE_PP_/CLK at 0.2428, mean 0.2694
    cmd      port_skew/func/SS/hclk 0.074755 ns (at most 0.1), u_regs.hresp$_SDFF_PN0_/CLK at 0.07711, mean 0.1519

Every ``clk`` port register lies within 30 ps of its mean at every corner in both revisions, with
17.4 ps to spare at 841.7 ps at SS (42.085 - 24.7 ps). ``hclk`` stays within 80 ps. Own checks, from
the logs of ``make own-checks`` and ``make eco_own_checks``: 5 of 5 pass on each. Scan shift 8
chains of 21,646 registers, four-state reset 8 of 8 outputs known, SLVT 4.10% (base) and 4.75% (ECO
revision), idle ratio 11.1% on both (1.95 of 17.62 mW at 877 ps; 2.03 of 18.38 mW at 841.7 ps),
floorplan check passed.

9 Before and after, by interface
================================

The clocks check gives the worst port register of each clock only. scripts/port_readings.sh reads
each final database one corner per session: the distance of every ``clk`` port register from the
mean, traced and read as the ECO stage's sessions do (section 1), and the worst hold and setup slack
of each interface's port paths (scripts/port_hold.tcl, SPEF before SDC, ``scan_en`` held at 0). Its
worst distances equal the clocks check's lines above to 0.1 ps in all twelve cases, and its output
hold at FF (``hresp``, 15.0 ps) equals the slack check's. It is a reading for this table, not a
check. It ran on the final databases of runs 24 and 25, both revisions; the figures below are its
summary files (``readings/cmd/summary.txt`` and ``readings/cmd_eco/summary.txt`` in each run's build
folder).

Worst distance of a ``clk`` port register from the mean, by interface (ps), release 1.0 (run 24)
then 1.1 (run 25). An interface is the first port from which the trace reached the register:

=========  =======  =================  =================  =================
Revision   Corner   scan               vec                res
=========  =======  =================  =================  =================
base       SS       +40.7, +24.6       -21.2, -20.6       +22.8, +22.8
base       TT       +27.6, +21.4       -25.0, -23.9       +19.8, +19.8
base       FF       +21.7, +21.8       -28.1, -26.6       +18.6, +18.6
ECO        SS       +40.7, +24.7       -21.1, -20.6       +22.8, +23.1
ECO        TT       +27.7, +21.3       -24.9, -23.9       +19.8, +20.0
ECO        FF       +21.9, +21.7       -28.1, -26.7       +18.6, +18.7
=========  =======  =================  =================  =================

``pix`` (63 registers) and ``rst`` (1) move by 0.1 ps at most: -9.4 / -12.9 / -17.7 ps and -6.3 /
-9.0 / -11.5 ps at SS / TT / FF in run 24, and the same to 0.1 ps in run 25, in both revisions.

Worst hold at FF on the port paths of the ``clk`` interfaces (ps), inputs and outputs together:

=========  ==================  ==================  =================  =================  =================
Revision   scan                vec                 res                pix                rst
=========  ==================  ==================  =================  =================  =================
base       13.9, 14.0          22.4, 22.0          11.2, 10.8         22.2, 21.9         29.1, 28.8
ECO        13.9, 13.8          19.7, 19.7          8.5, 18.3          19.6, 19.6         26.9, 27.2
=========  ==================  ==================  =================  =================  =================

The worst port-path hold at FF is the ``res_tready`` input in three cases (10.8 ps on run 25's
base) and the scan inputs on run 25's ECO revision (13.8 ps). The block's setup WNS per corner is in
section 8.

10 Stage times and memory
=========================

Peak memory is the highest VmHWM of each process, sampled every 5 s from /proc by a script outside
the repository, and the highest of MemTotal less MemAvailable for the machine. The ECO rounds' routers
peaked at 19.1, 20.2 and 19.3 GB, sign-off's main process at 19.9 GB (ECO revision) and 16.4 GB
(base), and sign-off's routing tiles at 9.5 GB. The machine's highest use was 39.5 GB of 47 GB,
with the readings of section 9 running beside. Times in section 2 and 7.

11 The committed flow rebuilds run 25's base
============================================

Run 25's ECO stage ran with the pin list written by hand and the choice report of 208a00e, and part
of the stage was rerun by hand (section 2). To check that the committed 1.1 flow (830043d) gives the
same layout, run 25's databases up to detailed route were copied into an empty build folder and
``make gds THREADS=8`` ran on cores 0 to 7, with the CI run of 95b4bc5 beside it on cores 8 to 14.
Make reran the ECO stage and what follows, since its stamp inputs had changed. Compared with run 25:

- The sizes file, the three confirm files and the moves report are equal. 5_3_eco_grt.odb and
  5_3_eco.odb are equal byte for byte.
- The detailed route ran in one attempt, with the same three listed pins, and its log equals run
  25's line for line, apart from times and memory.
- 6_final.def, 6_final.v and the layout picture are equal byte for byte, and the SPEF differs in its
  date line only.

Times under that load: port sessions 538 s (361 s in run 25), ECO stage 672 s (509 s), detailed
route 2,106 s (1,598 s), final 548 s (417 s). The port sessions share the router's cores, so the
release run's times depend on what else runs.

12 Open
=======

- ``make signoff`` from a clean checkout of the 1.1 flow has not run. It needs a session of its own
  (about five hours), and its record check compares with the figures of section 8.
- ``clk_free_l8``'s registers are the block's earliest at FF (-26.6 ps on the base at sign-off). A
  balancing buffer, which the plan allows where sizing is not enough, is not in the stage; the aim
  of 30 ps is met without it.
- The listed pins were diagnosed on the final wires, not on a stopped attempt (section 6).
- The clock-pin slew at TT is 59.7 ps on the ECO revision against the limit of 60 ps (59.0 ps in
  release 1.0), at ``u_window.g_channel[5].sum_low[4]``, the same pin as before; 0.3 ps is left.
  Its leaf net ``clk_b14_l31_net`` (BUFx6f, three pins) has the same cells and the same 33
  resistor segments in both final SPEFs, and its capacitance rose from 13.05 to 13.41 fF, so the
  change is coupling to wires that the rounds routed again beside it (read from the SPEF and the
  databases, not traced further).
