=====================================================
Run 19: the die on the track grid, tree with a margin
=====================================================

1 Run
=====

Run 19 repeats run 18 on the die of commit 75bf672, whose margins are whole steps of the track grid,
with the flow of commit c4b0d88: the tree of equal levels, setup repaired at the tree stage with a
50 ps margin, and a router that loads no timing views. It was built from an empty build folder in a
worktree with one ``make route THREADS=8 CPUS=0-7 ROUTE_CPUS=0-7``. The synthesis is that of run 17
(the frozen RTL of 2a4656c, without 4612f0b). The floorplan report (build/cmd/reports/2_1_floorplan.txt)::

    core                            315.900 x 197.640 um
    die                             322.812 x 201.960 um
    die area                        65195.1 um2
    aspect, core and die             1.5984 1.5984
    starting utilization              52.94 %

2 Clock tree
============

The tree stage's report (build/cmd/reports/4_1_tree.txt, placement estimates)::

    delay buffers: 0
    clk SS: 21200 registers, latency min 387.7, median 447.7, mean 447.9, max 568.6 ps, 19257 within 40 ps of the median
    clk FF: 21200 registers, latency min 214.4, median 248.7, mean 247.7, max 328.3 ps, 21163 within 40 ps of the median
      clk SS port registers pix      63, mean 449.7 ps, from the clock's mean -18.4 to +3.9 ps
      clk SS port registers res     134, mean 471.6 ps, from the clock's mean -6.6 to +28.5 ps
      clk SS port registers vec      47, mean 433.6 ps, from the clock's mean -22.5 to -4.7 ps
    clock-pin slew at the slow corner, worst 47.5 ps
    worst enable path of the unit and channel gates (13 gates):
             113.09   slack (MET)
    worst enable path of the synthesis gates (288 gates):
             -29.64   slack (VIOLATED)

The macros lead the registers' median by 6.0 to 33.9 ps at SS: the register file by 20.6 ps, the
window macros by 15.6 to 22.7 ps and the vector store by 6.0 to 33.9 ps. The leads follow from the
load of each region driver, not from the settings' wish of 25 and 50 ps, and are not yet set from
each macro's own slack.

3 Repair and global route
=========================

With the 50 ps margin the tree stage's repair found 4,106 endpoints with setup misses (2,037 in run
18 without it), resized 3,167 cells (2,816 of them to another Vt), inserted 517 buffers and left 297
endpoints inside the margin. It inserted 4,548 hold buffers for 3,053 endpoints, and took 1,035 s
(695 s in run 18). Global routing ended with no overflow (985 mm). The flow reads
(build/cmd/reports/5_1_before_repair.txt and 5_1_timing.txt)::

    before repair              after repair
    worst slack max -57.80     worst slack max -37.74
    tns max -4172.85           tns max -1340.86
    worst slack min -5.13      worst slack min -0.95
    tns min -27.32             tns min -0.95

The table compares the three runs at global route.

===========================  ==============  ==============  ==============
Figure (global route)        Run 17          Run 18          Run 19
===========================  ==============  ==============  ==============
Setup WNS at SS              -162.4 ps       -136.6 ps       -37.7 ps
Setup TNS at SS              -52.9 ns        -31.1 ns        -1.3 ns
Hold WNS at FF               -11.7 ps        -32.9 ps        -1.0 ps
Hold buffers                 8,747           4,629           4,548
Standard cells (no taps)     about 114,000   108,232         108,540
SLVT share                   2.29% (final)   1.49%           3.31%
Overflow                     0               0               0
===========================  ==============  ==============  ==============

The worst endpoints are the window unit's scores (``u_window.score_comb``, -37.7 ps), the register
file's write data (``u_region_acc.u_entries.u_mem/wdata_in``, -37.0 ps, which pays the macro's lead
as setup), the fitter lanes' ``a_diff_over`` (-30.5 ps) and the solver's ``divisor`` (-29.8 ps).

Stage times on eight threads (build/cmd/logs/times.txt): synthesis 110 s, floorplan to power grid
184 s, taps 18 s, global placement 437 s, scan 22 s, placement repair 261 s, tree 57 s, tree repair
1,035 s, global-route repair 389 s, global route 392 s: 46 min from the RTL to global route.

4 Detailed route
================

Detailed routing on eight threads ended with no violation after seven iterations (23,655, 3,769,
2,664, 43, 8, 8, 0) in 2,846 s, with a peak of 19.4 GB (build/cmd/logs/5_2_route.log)::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 04:37:35, elapsed time = 00:39:10, memory = 17265.34 (MB), peak = 19410.14 (MB)
    Total wire length = 779498 um.
    Total number of vias = 1183656.

Run 17 took 3 h 11 min and peaked at 42.6 GB, with timing views loaded, on 795 mm and 1,234,973
vias. The router now loads no timing views, and the tree, the hold buffers and the wires are fewer.
From the RTL to the routed database run 19 took 1 h 36 min on this machine.

The tree stage's settings changed (c4b0d88, the 50 ps margin) two minutes after ``make route`` had
started and 15 minutes before the tree stage ran, so the stages from the tree on were built from the
files of c4b0d88, while their stamps held the hashes of 75bf672. The stamps were taken again from
c4b0d88 and the databases from the tree on marked newer, so that ``make eco`` ran only the ECO stage.

5 ECO stage
===========

``make eco`` (flow/eco.tcl of c4b0d88) extracted the routed wires and read, in the functional mode
for setup and both modes for hold (build/cmd/reports/5_3_eco_before.txt)::

    worst slack max -22.28
    tns max -41.11
    worst slack min -6.45
    tns min -8.81

with 14 pins over the 320 ps slew limit at SS, the worst 359.2 ps at ``_164540_/A``. Setup repair
swapped the Vt of 18 cells on the three failing endpoints, hold repair inserted 4 buffers for 63
endpoints, and 200 nets were marked to be routed again (67 cells added). The stage repairs no slew.
Its detailed routing then went wrong: the router's count rose from 0 at 20% of the first iteration
to 1,372,626 at 30% and 3,501,819 at 100%, with 14,749 nets reported as broken
(``Error: checkConnectivity break, net pix_tdata[25]``), and it ended with a segmentation fault
(make: Error 139) after 31 min, with a peak of 33 GB. The cause is not yet found: the nets named are
not among those marked. The stage is passed through (``ECO=0``) for this run's final database, so
run 19 carries its routed hold and slew misses into sign-off. Commit 7fe0610 adds slew repair
(``repair_design``) to the stage, not yet run.

6 Final database
================

The final stage of run 19 renamed 2,350 nets that shared their name with a tree buffer (commit
7246e2b, taken into the worktree on top of c4b0d88 as 9fa4517), because sign-off's Yosys stopped on
the first netlist with ``Cannot add cell `\clk_b0_branch' because a signal with the same name was
already created``. Fill, extraction and GDS then took 7 min.

7 Idle ratio before routing
===========================

The idle check was run on run 19's global-route database with the flow's placement estimates
(``scripts/idle_power.py --estimate``, commit e509916), at both clocks. The table gives the
standard-cell power by group in mW, idle and workload, at the typical corner, against run 17's final
SPEF figures (runs/r16_frozen_rtl.rst, section 9). At 841.7 ps the bench ran ``clk`` at 842 ps, its
1 ps step.

=========================  ================  ================  ================
Group (idle / workload)    Run 19, 877 ps    Run 19, 841.7 ps  Run 17, 877 ps
=========================  ================  ================  ================
Clock tree, ungated clk    2.178 / 2.178     2.270 / 2.270     4.232 / 4.232
Clock tree, gated clk      0.011 / 4.015     0.011 / 4.181     0.026 / 5.123
Clock tree, hclk           0.128 / 0.128     0.128 / 0.128     0.130 / 0.130
Unit and channel gates     0.006 / 0.022     0.007 / 0.023     0.005 / 0.037
Synthesis gates            0.082 / 0.351     0.085 / 0.366     0.041 / 0.160
Registers, ungated clk     1.179 / 1.191     1.229 / 1.240     1.171 / 1.183
Registers, gated clk       0.007 / 5.779     0.007 / 6.019     0.007 / 5.780
Registers, hclk            0.168 / 0.168     0.168 / 0.168     0.167 / 0.167
Hold buffers               0.001 / 0.247     0.001 / 0.258     0.001 / 0.468
Repair buffers             0.032 / 1.612     0.032 / 1.678     0.021 / 1.447
Combinational logic        0.056 / 3.550     0.056 / 3.696     0.041 / 3.486
Standard cells             3.847 / 19.241    3.991 / 20.026    5.842 / 22.214
Idle ratio                 20.0%             19.9%             26.3%
=========================  ================  ================  ================

The ungated branch's tree fell from 4.23 to 2.18 mW with the delay chains gone, but the ratio still
misses 15% at both clocks. The ungated tree, its 845 registers and hclk make 3.65 of the 3.85 mW
idle at 877 ps. About 1.1 mW of power common to both windows must still go, or as much idle power
move behind gates that the workload opens: the ungated registers that hold their state while every
channel is idle, and the ungated branch's H-tree, which runs whole over the core for 845 registers
and 104 synthesis gates.

8 Sign-off
==========

``signoff run signoff/cmd.toml -j 12 --record`` ran on run 19's final database in 64 min, with the
pending rows of 1ffdbd6. Its verdict::

    SIGNOFF FAIL cmd (not signed off): 25 passed; failed: electrical; open: rtl, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail setup/func/SS: -0.03975 ns (at least 0), u_region_acc.r2_forward_second$_DFFE_PP_/QN to u_region_acc.u_entries.u_mem/wdata_in[31]; 35 of 45348 endpoints miss, by 0.3519 ns in all
    fail hold/func/FF: -0.00813 ns (at least 0), u_cdc.cfg_cad_exit[27]$_SDFFE_PN0P_/QN to u_cadence.exit_th_q[27]$_DFFE_PP_/D; 5 of 45348 endpoints miss, by 0.01571 ns in all
    fail slew/func/SS: 14 pins over; worst _164540_/A 0.3592 ns (at most 0.32)
    fail pending/port_buffers: nothing fails under the pending row cmd:electrical:port_buffers: remove the row

The electrical check failed only on the stale pending row for ``scan_in[7]``, whose chain input has a
buffer in this placement; the row is removed, and the other misses are listed in signoff/pending
with run 19's figures. The table compares the two sign-off runs.

=============================  ======================  ======================
Figure                         Run 17                  Run 19
=============================  ======================  ======================
Setup at SS, func              -149.2 ps, 989 ep.      -39.8 ps, 35 ep.
Setup TNS at SS                -27.5 ns                -0.352 ns
Setup at TT, FF                met                     +141.7 ps, +185.0 ps
Hold at FF, both modes         -13.3 ps, 25 ep.        -8.1 ps, 5 ep.
Hold at SS, TT                 met                     +12.6 ps, +3.2 ps
Clocks check                   not ended               pass, 16 of 16
Clock-pin slew at TT           not ended               37.7 ps
Slew over 320 ps at SS         3 pins                  14 pins
IR drop VDD, VSS               (run 15) 1.23%, 1.03%   1.23%, 1.10%
Power on the workload, TT      (run 15) 125.0 mW       122.9 mW
DRC, LVS                       pass, pass              pass, pass
Checks passed                  16, not ended           25
=============================  ======================  ======================

The own checks on the final database (``make own-checks ECO=0`` with the scripts of 3dcdad2): scan
shift PASS (8 chains, 21,637 flops), four-state reset PASS, SLVT 3.31% PASS, floorplan PASS, and the
idle ratio FAIL at 19.7% (idle 3.79 mW, workload 19.21 mW; the ungated tree 2.12 mW and the ungated
registers 1.19 mW).
