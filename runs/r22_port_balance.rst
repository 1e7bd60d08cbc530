=========================================================
Run 22: clk port registers balanced at the tree stage
=========================================================

1 Cause, read on run 21
=======================

Run 21's sign-off failed one item, ``port_skew/func/SS/clk``: 53.6 ps against 43.85 ps (5% of
877 ps), 5 of 259 port registers over, the worst ``u_vec_path.u_vec_in.vec_tready`` at 360.6 ps
against the clock's mean of 414.3 ps. The ECO revision, which keeps that tree, missed its 42.085 ps
at SS (53.6 ps) and TT (42.8 ps) as well (design review, T23).

The clock arrival of every ``clk`` register was read three ways at SS on run 21's databases: on the
tree-stage database (4_1_tree.odb) with placement estimates, as the tree report reads it, in an
OpenROAD session with only the SS libraries loaded; on the same database after a global route of the
whole block (the global-route stage's layer adjustments) with global-route parasitics; and from
sign-off's own timing tables (timing/func/SS, routed and extracted). The first two are
scripts/port_arrivals.tcl (PARASITICS placement and global_route), and scripts/port_compare.py
compares them with sign-off's; both were run again on run 21's databases after run 22 and gave the
figures below. The port registers are those that the tree stage's trace of port paths (flow/cts.tcl)
finds on run 21's final database, listed in a session of its own that is not committed. Each figure below is a
register's arrival less the mean of all 21,209 ``clk`` registers in the same reading.

======================================  =========  ============  =========
Register (ps from the clock's mean)     Placement  Global route  Sign-off
======================================  =========  ============  =========
``vec_tready``, ``port_valid`` (vec)    -29.6      -43.3         -53.6
``rst_port_q`` (rst)                    -29.9      -41.5         -49.3
``pix_tready`` (pix)                    -26.5      -38.1         -44.5
``port_beat[32]`` (vec)                 -14.7      -26.1         -41.6
``port_beat[38]`` (vec)                 -0.9       -11.0         -31.2
``res_tdata[42]`` (res)                 +25.0      +26.7         +23.5
======================================  =========  ============  =========

Against sign-off, the placement estimate put the port registers from 13.9 ps earlier to 32.2 ps later
(11.6 ps later on average), and the global route from 14.9 ps earlier to 22.7 ps later (8.2 ps later
on average). Over all registers both readings are as close (standard deviation 9.3 and 10.1 ps).
The misses are all on the ungated branch: its port registers came 18 to 32 ps earlier against the
mean than the tree stage estimated, while those of the gated branches came within a few ps of it
(``res``: 1.1 ps earlier on average). Reading the arrival at each level's output on run 21's final
database with its SPEF against the tree stage puts most of the ungated branch's gain on the wire from
the region drivers to the gate level (its gate-level outputs 14.1 ps earlier against 6.1 ps at the
region drivers, as the shared levels above were 5 to 14 ps earlier in every branch). That branch is
lightly loaded and spread over the die, so its delay is mostly wire, which the M5 estimate reads
long. The leaves themselves are also light: ``vec_tready`` and ``port_valid`` had a leaf of two
registers below a gate-level buffer of one leaf, which made them the earliest port registers even on
placement estimates.

2 The change
============

Flow commit 300f8c4 adds flow/port_balance.tcl to the tree stage, with its settings in
flow/settings/cts.tcl (clocking plan, section 6.3). Once the tree is built and placed, the block is
routed globally and each leaf that clocks ``clk`` port registers is read at SS on global-route
parasitics. The target is the clock's mean plus 8 ps (the average by which those parasitics put the
port registers later than sign-off did, above), with a window of 6 ps. A leaf outside it has its
gate-level buffer sized where that buffer clocks port leaves only, then the leaf buffer, from BUFx2
(RVT) up to BUFx16f; an early leaf that sizing cannot bring in gets a balancing buffer ahead of it,
at most two, sized the same way. A size is passed over where it would give a register a clock-pin
slew over 45 ps at SS. Each round ends with the moved cells legalised and routed again
incrementally, and three rounds read the result.

Each size is tried on all such cells at once and read on a fresh global-route estimate. A first
version read each trial from the timer's incremental update, which lost the resized net's routed
wire: on run 21's tree, a change of ``vec_tready``'s gate-level buffer to BUFx2 (RVT) read 16 ps
earlier that way and 18 ps later once estimated afresh, and that version left leaves up to 51 ps
late. A second version chose the sizes on placement estimates and read them on global route, where
the same moves came out far larger: a gate-level buffer chosen to move three ``res`` leaves 13.5 ps
later moved them 48 ps, and that version left leaves up to 50.6 ps late. A fresh estimate on the
unchanged routes came within 1 ps of routing the net again, and takes 12.5 s on seven threads.

3 Tree stage
============

Run 22 starts from run 21's placement (3_place.odb, with its stamps, since no input of the stages up
to placement changed) and runs ``make gds THREADS=8`` on cores 0 to 7 at 300f8c4. The tree stage ran
on 300f8c4's scripts but for one word of a comment in port_balance.tcl, which was corrected in the
commit after the run had started; the stage's stamp was rewritten for it.

The port balance's report (build/cmd/reports/4_1_tree.txt):

.. code-block:: text

   port balance, round 1: 258 clk port registers on 39 leaves, clock mean 465.4 ps at SS on
     global-route parasitics, registers from -41.3 to +28.6 ps of it
   port balance, round 2: ... clock mean 465.5 ps ..., registers from +2.7 to +27.0 ps of it
   port balance, round 3: ... clock mean 465.5 ps ..., registers from +2.7 to +27.0 ps of it
   port balance: 9 balancing buffers added, 20 of 39 leaf buffers resized
   port leaf clk_free_l137 vec 2 registers, from the target -49.3 ps in round 1 and -1.0 ps at
     the end: clk_free_g138 BUFx2_R, clk_free_p137_1 BUFx16f_L, clk_free_l137 BUFx2_L
   port leaf clk_free_l142 rst 1 registers, from the target -47.6 ps in round 1 and +0.2 ps at
     the end: clk_free_g143 BUFx2_R, clk_free_p142_1 BUFx2_L, clk_free_l142 BUFx16f_L
   port leaf clk_b11_l204 res 16 registers, from the target +20.1 ps in round 1 and +18.5 ps at
     the end: clk_b11_l204 BUFx6f_L

Every early leaf came within 5.3 ps of the target. The late ones could not be brought in: the eight
``res`` leaves of 16 registers below one synthesis gate stay 14.9 to 18.5 ps after the target
(23 to 27 ps after the mean), since a larger leaf buffer loads the gate and gains nothing, and three
single scan registers stay 8.0 to 16.5 ps after it. With the offset, that is the ``res`` group's
place in run 21 too (+23.5 ps at sign-off).

The tree's figures on placement estimates, against run 21's:

============================================  ==============  ==============
Figure (tree stage, SS unless named)          Run 21          Run 22
============================================  ==============  ==============
median latency, SS (ps)                       444.8           445.0
median latency, FF (ps)                       245.8           246.0
within 40 ps of the median, SS                19,645          19,646
delay buffers (CTS-0037)                      0               0
port registers from the clock's mean, SS      -29.9 to +25.0  -7.9 to +23.2
port registers from the clock's mean, FF      -13.7 to +13.6  -5.4 to +13.3
tree stage time (s)                           69              1,306
============================================  ==============  ==============

The stage takes 21 minutes longer, nearly all of it in the fresh estimates of the port balance.

4 Repair and routing
====================

The global-route repair and the routing are those of run 21's flow but for one change. The first
detailed route of run 22 stopped after 514 s with DRT-0222 on five pins such as ``wire16856/Y``: the scan
restitching, which runs after the port balance, left 34 buffers without a load, and their single-pin
nets kept the guides of the port balance's global route, since the later global routes leave such
nets alone. Commit 38ebe77 clears every guide when the global-route stage starts (flow/grt.tcl); the
stamps of the tree and tree-repair stages were rewritten for the comment that it changed in
port_balance.tcl, and the run went on from the global-route stage.

============================================  ==============  ==============
Figure                                        Run 21          Run 22
============================================  ==============  ==============
hold buffers of the tree stage's repair       4,182           4,173
global route before its repair, setup (ps)    -134.2          -190.2
global route, setup (ps)                      -40.0           -80.2
global route, TNS (ns)                        -0.050          -0.411
global route, hold at FF (ps)                 -17.2           -22.8
detailed route (s)                            2,686           2,899
detailed route, peak (GB)                     19.4            19.4
routed before the ECO stage, setup (ps)       -30.8           -23.6
routed before the ECO stage, hold (ps)        -20.9           -28.4
ECO stage: cells added                        381             335
ECO stage: cells resized, swapped             125             26, 90
ECO stage routing (s), attempts               1,724, 1        3,731, 3
final, flow's report: setup at SS (ps)        +7.3            +0.9
final, flow's report: hold at FF (ps)         +3.8            +4.2
============================================  ==============  ==============

The global route read worse than run 21's after its repair. Its worst path runs from
``u_window.g_macro[2].take_global_q`` through a buffer of fanout 50 (slew 141 ps) and a NOR2x1 of
326 ps into ``u_window.held_word_q[17]``: the repair had left it near its margin, and the global
route in the stage's own session, after the repair, routed that net longer. Routed, the block read
-23.6 ps before the ECO stage, better than run 21. The ECO stage's setup repair then stopped 11.1 ps
short of its 40 ps margin (RSZ-0062, +28.9 ps on the register file's write data
``u_region_acc.u_entries.u_mem/wdata_in[30]``), where run 21's reached it, and routing took the
rest: the final database reads +0.9 ps at SS, on the window's sums (``u_window.w1_base_select[6]``
into ``u_window.g_channel[1].sum_low[15]``). The ECO stage's routing stopped twice with DRT-1231 (on
``u_diff.g_channel_state[6].height4[0]``'s D pin, then on two scan inputs), and flow/eco_dr.sh
routed it on the third attempt with those pins' nets routed again (peak 20.1 GB). RTL to GDS took
3 h 17 min of stage time on eight threads, counting the stages up to placement from run 21 (run 21:
2 h 19 min). The port balance's 21 minutes and the ECO stage's three routing attempts (62 minutes
against 29) make the difference; the stopped first detailed route (514 s) and the first repair and
global route before it are not counted.

5 Sign-off, timing group
========================

There was no time in this session for a whole ``signoff run --record`` of run 22 (76 minutes in run
21). ``signoff run signoff/cmd.toml --only timing -j 8 --out build/signoff/r22_timing`` ran on the
final database (19 minutes; the base's pending row for the port registers had been removed first):

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 1148 s
   FAIL  slack        34 of 36 items passed, 711 s
         fail hold/func/FF: -0.001523 ns (at least 0), res_tready to u_result.res_tuser$_SDFFE_PN0P_/D;
           1 of 45368 endpoints miss, by 0.001523 ns in all
         fail hold/shift/FF: the same endpoint
   SIGNOFF FAIL cmd (not signed off): 7 passed; failed: slack; not run: lock, design, bench, ...

=================================================  ==============  ==============
Figure (sign-off)                                  Run 21          Run 22
=================================================  ==============  ==============
``clk`` port registers from the mean, SS (ps)      53.6 (5 over)   41.0
``clk`` port registers from the mean, TT (ps)      42.8            27.8
``clk`` port registers from the mean, FF (ps)      36.9            28.1
bound (5% of 877 ps)                               43.85           43.85
``hclk`` port registers, SS (ps, bound 100)        73.3            74.8
clock-pin slew at TT (ps, limit 60)                51.1            58.7
mean ``clk`` arrival, SS / TT / FF (ps)            414.3 / 323.8   411.0 / 320.0
                                                   / 273.0         / 269.1
setup, SS / TT / FF (ps)                           +7.3 / +132.8   +0.9 / +146.7
                                                   / +160.3        / +173.5
hold, SS / TT / FF (ps)                            +17.7 / +16.7   +22.7 / +11.9
                                                   / +3.8          / -1.5
=================================================  ==============  ==============

The port registers now pass at every corner, but with 2.9 ps to spare at SS, and the worst of them
is one that the tree stage did not balance: ``u_vec_path.u_vec_in.write_address[6]`` at 452.0 ps
against the mean of 411.0 ps. Sign-off counts it among its 259 port registers; the tree stage's
trace of port paths found 258 and not this one, which shares the leaf ``clk_b13_l11`` with a scan
port register. The port balance sized that leaf down to BUFx2 to bring the scan register 13.4 ps
later, and so brought ``write_address[6]`` later with it, since it judges a leaf by its traced port
registers only. The ECO revision's bound is 42.085 ps, which 41.0 ps would meet by 1.1 ps.

Hold misses by 1.5 ps at FF on one input path, ``res_tready`` into ``u_result.res_tuser``. The port
balance had sized that register's gate-level buffer and leaf down (``clk_b11_g235`` BUFx4f,
``clk_b11_l233`` BUFx2, from BUFx12f and BUFx6f) to bring it 15 ps later at SS; at FF its clock
comes at 299.6 ps, late-derated, against 245.5 ps at the reference register from which the input's
delay counts. The flow's final report read +4.2 ps as the worst hold, so neither the ECO stage nor
the final timing showed the path. The cause was read after the run, on its final database: a
session with only the FF libraries that reads the SPEF before the SDC gives sign-off's -1.52 ps,
with the input delay counting from 245.5 ps; a session with both corners gives -0.06 ps, counting
from 247.0 ps; and the same session read as the flow reads it, the SDC before the SPEF, gives
+20.3 ps, counting from 267.3 ps. The flow's ECO stage and final report (eco.tcl, fill.tcl, and the rounds'
eco_common.tcl) read the SDC when they load the database, on placement estimates, and the SPEF only
after it, so the reference registers and arrivals of every port delay are taken before the routed
parasitics are in; that and the two corners together hid the miss. Both items are on pending rows.

The own checks on run 22's final database (``make own-checks CHECK_CPUS=8-14``) pass 5 of 5:
scan shift (8 chains, 21,646 flops), four-state reset (8 of 8 control outputs known), SLVT 4.11% of
108,305 standard cells, floorplan, and the idle ratio at 11.1% (idle 1.95 mW, workload 17.62 mW,
840 s).

The floorplan IR analysis ran in the clean-clone CI run of 300f8c4 on the floorplan of runs 20 to 22
and gave run 20's figures again: VDD 9.97 mV (1.42%) over 28 bumps, VSS 17.20 mV (2.46%) over 24.

6 What follows
==============

- The port balance judges a leaf by the port registers that its trace finds, and the trace misses
  one of sign-off's 259. It should judge every register of a leaf that holds a port register, and
  find the port registers as sign-off does; weak sizes such as BUFx2 also move a leaf's registers
  apart and differ most between corners, so the size list should start higher.
- The input hold at the port registers that the balance makes later must be seen by the flow: the
  ECO stage, the final report and the ECO rounds should read the SDC again once the SPEF is read,
  and the hold at port inputs at FF with one corner loaded.
- Then ``signoff run --record`` on the base, the ECO rounds on run 22's base (or its successor) and
  their sign-off, the views, ``make signoff`` whole and the release.
