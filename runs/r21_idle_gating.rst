=========================================================
Run 21: idle gating, the base revision at 877 ps
=========================================================

1 Run
=====

Run 21 takes the RTL of 3061ea5, which clocks every register that holds its state while every
channel idles below its unit's gate (idle gating note), through the flow from an empty build folder:
``make gds THREADS=8`` on cores 0 to 7 in a worktree of b219c62, whose flow is that of 61cbc5e.
The ECO stage read the setup margin of 3cf73f9 (40 ps, design review T20), which was committed while
the run placed; the stamps of the ECO, final and GDS stages were then rewritten for 41b9104, whose
stage inputs differ from b219c62 only in that margin. Floorplan, core and die are those of run 20.
Synthesis gives 99,713 cells and 31,129.4 um2 with the macros (run 20: 99,756 and 31,126.8 um2).

The change was made for two findings of run 20 (design review T22). Its worst path at 877 ps launched
from ``u_window.w1_base_select[3]``, clocked behind a synthesis gate on the ungated branch, into the
window's sums, clocked behind the window's unit gate::

    u_window.w1_base_select[3]$_DFFE_PP_/CLK   523.4   launch, ungated branch
    u_window.g_channel[0].sum_low[12]/CLK      1230.3 - 877.0 = 353.3   capture, window gate
    slack                                      -21.6

and the ungated branch, with 845 register bits and 104 synthesis gates, held most of the idle power
(20.6% of the workload's against 15%).

2 Clock tree
============

The tree builder found 15 designed gates (run 20: 13) and built the same levels. The tree stage's
report (build/cmd/reports/4_1_tree.txt) against run 20's:

============================================  ==============  ==============
Figure (tree stage, SS unless named)          Run 20          Run 21
============================================  ==============  ==============
``clk`` registers                             21,207          21,209
median latency, SS (ps)                       443.8           444.8
median latency, FF (ps)                       244.9           245.8
within 40 ps of the median, SS                19,406          19,645
within 40 ps of the median, FF                21,204          21,164
ungated branch: registers                     7,708           770
ungated branch: median, max (ps)              445.9, 520.2    431.4, 468.0
delay buffers (CTS-0037)                      0               0
hold buffers of the tree stage's repair       4,124           4,182
============================================  ==============  ==============

3 Idle power at the tree stage
==============================

``make check-idle IDLE_DESIGN=build/cmd/4_cts.odb`` on both runs' tree-stage databases (placement
parasitics, clk at 877 ps, typical corner):

==========================  ==========  ==========  ==========  ==========
Group (mW)                  Run 20      Run 20      Run 21      Run 21
                            idle        workload    idle        workload
==========================  ==========  ==========  ==========  ==========
ungated tree                2.336       2.336       1.259       1.259
gated tree                  0.011       3.889       0.011       4.203
synthesis gates             0.123       0.399       0.008       0.332
ungated registers           1.180       1.191       0.323       0.332
gated registers             0.007       5.794       0.007       5.949
hclk tree and registers     0.304       0.304       0.305       0.305
standard cells              4.042       19.08       2.015       17.68
ratio                       21.2%                   11.4%
==========================  ==========  ==========  ==========  ==========

The ungated tree
is smaller (102 against 192 buffers), its registers are a quarter of what they were, and the
synthesis gates on it fall from 104 to 8.

4 Repair and routing
====================

==========================================  ==========  ==========
Figure                                      Run 20      Run 21
==========================================  ==========  ==========
global route before its repair, setup (ps)  -243.9      -134.2
global route, setup (ps)                    -53.3       -40.0
global route, hold at FF (ps)               -44.8       -17.2
global-route repair (s)                     1,294       607
detailed route (s)                          3,466       2,686
detailed route, peak (GB)                   19.1        19.4
wire (mm)                                   771         778
routed, before the ECO stage, setup (ps)    -57.8       -30.8
routed, TNS (ns)                            -0.727      -0.080
routed, hold at FF (ps)                     -64.5       -20.9
==========================================  ==========  ==========

Global routing has no overflow (16.1% of the resources used); the router fell from 35,325
violations to 0 in eight passes.

5 ECO stage
===========

The ECO stage's setup repair, now to a 40 ps margin, resized 125 cells (110 to another Vt) and met
its margin on every endpoint by its own estimate (+40.2 ps). Slew repair added 50 buffers on 46 nets,
and hold repair 331 buffers. 6,768 nets were routed again (run 20: 13,284), in 1,724 s with a peak
of 19.5 GB and no violation, at the first attempt. The final stage (fill, extraction) reads::

    setup slow  worst     7.33 tns       0.00
    setup fast  worst   138.81 tns       0.00
    worst slack min 3.83

so the routed estimate lost 33 ps against the repair's, within the margin.

6 Stage times
=============

==============================  =========  ==============================================
Stage                           Seconds    Note
==============================  =========  ==============================================
synthesis to placement          1,010      synthesis 108, grid 139, global placement
                                           351, repair 308
tree                            69
tree-stage repair               818
global-route repair             607
global route                    366
detailed route                  2,686      peak 19.4 GB
ECO extraction and moves        580
ECO detailed route              1,724      peak 19.5 GB
final stage, picture, GDS       485
==============================  =========  ==============================================

From an empty build folder to GDS that is 8,345 s (2 h 19 min), against 3 h 32 min for run 20.

7 Sign-off and own checks
=========================

``signoff run signoff/cmd.toml -j 6 --record`` ran on the final database in 76 min (cores 8 to 13),
with the pending list emptied, since a first run had read the setup row as stale::

    fail pending/setup/func/SS: nothing fails under the pending row cmd:slack:setup/func/SS: remove the row
    SIGNOFF FAIL cmd (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail port_skew/func/SS/clk: 0.053644 ns (at most 0.04385), u_vec_path.u_vec_in.vec_tready$_SDFF_PP0_/CLK at 0.3606, mean 0.4143; 5 of 259 port registers over

==========================================  ==============  ==============
Figure (sign-off)                           Run 20          Run 21
==========================================  ==============  ==============
setup, func, SS (ps)                        -21.6           +7.3
setup, func, TT and FF (ps)                 met             +132.8, +160.3
hold, FF, both modes (ps)                   +2.9            +3.8
``clk`` port registers from the mean, SS    within bound    53.6 (at most 43.85)
``clk`` port registers, TT and FF (ps)      within bound    42.8, 36.9
clock-pin slew at TT (ps)                   ..              51.1 (at most 60)
IR drop, VDD and VSS                        1.23%, 1.20%    1.23%, 1.19%
power on the workload at TT (mW, estimate)  122.8           121.3
mutants caught, all and control             ..              28 of 30, 19 of 20
lines and branches covered                  ..              99.9%, 99.9%
verdict                                     OPEN (slack)    FAIL (clocks)
==========================================  ==============  ==============

The worst setup path (+7.3 ps) is the window's context channel into a synthesis gate's enable, and the
worst hold path (+3.8 ps) the difference unit's segment count into the region accumulator. Every
other check passes. The five early port registers are on the ungated branch: after idle gating it
clocks 770 registers spread over the die, and its routed arrival (360.6 ps for ``vec_tready``) fell
further below the placement estimate than the gated branches did, while the tree stage had put every
``clk`` port register within 30 ps of the mean. The miss is on its pending row. The tree is frozen
for the ECO revision, so the raised clock's 42.1 ps bound cannot be met there either; a tree stage
that balances the ungated branch's port leaves against routed rather than estimated delays is the fix.

``make own-checks`` on the final database (build/cmd/6_final.odb and its SPEF), on core 14:

==========================  ======  ====================================================
Check                       Result  Figure
==========================  ======  ====================================================
scan shift                  PASS    8 chains, 21,646 flops, 256 random bits each
four-state reset            PASS    8 control outputs known after both resets
SLVT share                  PASS    4.18% of 108,343 standard cells (at most 35%)
idle ratio                  PASS    11.2% (idle 1.96 mW, workload 17.60 mW, TT)
floorplan                   PASS    0 of the floorplan and scan checks failed
==========================  ======  ====================================================
