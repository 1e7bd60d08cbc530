======================================
Run 18: the 1.6:1 die and the new tree
======================================

1 Run
=====

Run 18 takes the frozen RTL (2a4656c) through the flow with the die made 1.6:1 (commit 06b91e7) and
the clock tree of equal levels (commit 2636a2b), in a worktree with ``make place`` at 06b91e7,
``make grt`` at 2636a2b and ``make route`` at a7d945d, which loads the router's database without
timing views. Stages run on eight threads (placement on seven), pinned to their own cores
(build/cmd/logs/times.txt). The floorplan report (build/cmd/reports/2_1_floorplan.txt)::

    core                            315.900 x 197.640 um
    die                             324.540 x 202.838 um
    die area                        65829.0 um2
    aspect, core and die             1.5984 1.6000
    starting utilization              52.94 %

2 Clock tree
============

The tree stage builds the levels of the plan's section 6.2 without the tree builder and writes
build/cmd/reports/4_1_tree.txt (placement estimates)::

    tree cells: 84 H-tree, 129 region, 208 gate level, 288 synthesis gates, 1901 leaf, 18 macro pins
    delay buffers: 0
    clk SS: 21200 registers, latency min 385.4, median 446.3, mean 444.8, max 534.3 ps, 19661 within 40 ps of the median
    clk FF: 21200 registers, latency min 213.3, median 246.4, mean 244.6, max 301.8 ps, 21197 within 40 ps of the median
      clk SS port registers pix      63, mean 445.5 ps, from the clock's mean -39.1 to +2.6 ps
      clk SS port registers res     134, mean 469.3 ps, from the clock's mean -5.2 to +29.2 ps
      clk SS port registers vec      47, mean 435.3 ps, from the clock's mean -19.4 to -6.2 ps
    clock-pin slew at the slow corner, worst 47.5 ps

The table compares it with run 17's tree, which the builder balanced with delay chains.

=====================================  ==============  ==============
Figure (tree stage, SS)                Run 17          Run 18
=====================================  ==============  ==============
Median latency                         740.9 ps        446.3 ps
Delay buffers                          448             0
Registers within 40 ps of the median   not reported    19,661 of 21,200
Ungated registers, median              824.7 ps        448.3 ps
Hold endpoints before repair           4,669           2,993
Hold buffers from the tree stage       8,747           4,629
Tree stage time                        about 3 min     66 s
=====================================  ==============  ==============

The branches still differ by load. The eight difference channels, each with its registers in one
region, have a median of 402 to 407 ps, and the fitter and the ungated branch 451 and 452 ps. The
latest registers (534 ps) sit behind large synthesis gates of the ungated branch, whose last H-tree
node also drives the synthesis gates that stand at the region level (nine loads, against two for a
branch without such gates).

A trial on the same placement sized each region driver, gate-level cell and leaf buffer, from weak to
strong, to the median output arrival of its level. It moved 1,995 cells and brought 19,843 registers
within 40 ps of the median (from 19,661), but raised the median to 461.0 ps and left the latest at
545.2 ps, because a late cell can gain little by a larger size. The sizing is not kept. The remaining
spread comes from the loads of the last H-tree level and of the synthesis gates, not from the cell
sizes.

The worst enable path of the unit and channel gates meets by 101.7 ps before repair. The worst of the
synthesis gates misses by 71.6 ps (``u_vec_path.u_fit_ctrl.solve_start`` through a buffered chain of
placement repair into the gate ``_159372_``): the gate level is clocked at 411 ps, and the enable
register at 436 ps.

3 Repair and global route
=========================

The tree stage's repair found 2,037 endpoints with setup misses and met them on placement estimates
(+0.088 ps after 924 resizes and 266 buffers), then inserted 4,629 hold buffers for 2,993 endpoints
with hold misses (build/cmd/logs/4_cts.log). Global routing ended with no overflow (M2 28.2%, M3
22.9%, M4 20.9%, M6 18.9% of resources; 994 mm). On global-route parasitics the flow reads
(build/cmd/reports/5_1_timing.txt)::

    worst slack max -136.56
    tns max -31143.84
    worst slack min -32.86
    tns min -422.86

Run 17 read -162.4 ps, -52.9 ns and -11.7 ps of hold at the same point. The setup repaired on
placement estimates at the tree stage is lost again on global-route parasitics, so the flow needs a
setup margin before routing. The worst paths now lie in the window unit (``u_window.score_comb``,
``sum_low``), launched from the ungated branch at 495 ps and captured behind the window's
region-level synthesis gate at 377 ps: 118 ps of the miss is the difference between the two
branches.

4 Detailed route
================

Detailed routing stopped in its first iteration, 2 min 16 s in, with DRT-0255 on the vector store's
read data (build/cmd/logs/5_2_route.log)::

    [ERROR DRT-0255] Maze Route cannot find path of net u_vec_path.u_vec_store.g_channel\[1\].u_sram.rdata\[29\] in worker of routeBox ( 79800 119700 ) ( 83790 123690 ).
    Error: route.tcl, 19 DRT-0255

The platform's tracks start at the die's corner. With margins of 4.32 um east and west and 2.599 um
north and south, the core, its rows and the macros placed on them stood 0.169 um off the 0.27 um
pattern of the M2 tracks and off the 0.048 um M4 tracks, on which the macros' pins lie. Run 17's
margin of 4.32 um was a whole number of both. Commit 75bf672 makes both margins whole steps of the grid
on which rows, sites and the M1 to M4 tracks repeat (0.432 um across, 2.16 um up): die 322.812 x
201.960 um, aspect 1.5984, which is the core's own and 0.10% from 1.6. Run 19 repeats the run on it.
The tree, repair and global-route figures above stand for the tree of 2636a2b on the earlier die.
