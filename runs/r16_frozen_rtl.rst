===============================================
Runs 16 and 17: the frozen RTL through the flow
===============================================

1 Run
=====

Run 16 takes the RTL at its freeze (commit 2a4656c) through the flow of commit fc69143, built in a
worktree with ``make place``, ``make grt`` and ``make route`` on eight threads pinned to cores 0 to 7
(build/cmd/logs/times.txt). Its detailed routing was stopped in the first iteration (60%, 19,125
violations), once run 17 had shown a better tree at global route. The outline is fixed from this netlist (commit ddd91b9): 99,760 cells,
core 315.900 x 197.640 um, die 324.540 x 206.280 um, 52.94% starting utilization
(build/cmd/reports/2_1_floorplan.txt).

Against run 15 it carries three RTL changes, each from a line of run 15's reports: the result port
registered beside its pins (9c2b131, -247.4 ps from ``res_tready``), the cadence join registered in
the result unit (86d05d8, -182.9 ps on 745 endpoints) and the gate enables of the difference unit
taken from its port register (2a4656c, -82.9 ps from ``pix_tvalid`` and ``pix_tid``). The flow
changes are: a tie cell for each constant load (2d07e08), port registers at the mean arrival
(33e5dff), in groups of at most twelve a buffer, with buffers and gates that clock only port
registers moved once measured (86d1b8b, 0dd70a2, fc69143), a reach of 45 um for register clock
pins, a lead for each macro, and the ECO stage (2d31409).

2 Clock tree
============

The tree stage's log (build/cmd/logs/4_1_tree.log, placement estimates, slow corner)::

    [INFO CTS-0037] Total number of delay buffers: 448
    clk register latency median 738.9 ps
    port registers: 535, moved to another leaf: 185
    port registers on buffers of their own: 146
    gate _111415_ of 128 port registers: +46.9 ps from the mean on delaynet_62_clk, moved to delaynet_63_clk
    register clock pins beyond 45 um of their driver: 198 on 53 nets, now on 54 buffers of their own (farthest was 138.5 um)
    clk registers behind 0 gates: 845, latency min 712.4, median 800.5, max 821.9 ps
    clk registers behind 1 gates: 10335, latency min 693.8, median 737.8, max 794.5 ps
    clk registers behind 2 gates: 10020, latency min 670.9, median 746.5, max 831.8 ps
    clk port registers: 120 of 259 within 15 ps of the mean, 253 within 5% of the period, worst +54.1 ps
    hclk port registers: 276 of 276 within 15 ps of the mean, 276 within 5% of the period, worst -9.9 ps

The first two trees of this run put the result port's 128 output registers, which one synthesis gate
clocks, on a single BUFx4 (+140.4 ps from the mean), and then in groups of twelve still +45 to
+54 ps late (129 of 259 within 5% of the period). The third moves that gate up the tree.

The repair after the tree found 5,748 endpoints with hold misses (7,919 in run 15) and inserted
13,759 hold buffers (13,635), for 119,476 cells (build/cmd/logs/4_cts.log).

3 Global route
==============

Global routing ended with no overflow (build/cmd/logs/5_1_grt.log). On global-route parasitics the
flow reads (build/cmd/reports/5_1_timing.txt)::

    worst slack max -844.24
    tns max -108010.81
    worst slack min -35.03
    tns min -1184.81

Run 15 read -272.3 ps and -196.4 ns at the same point. The worst 20 endpoints are all write-data
pins of the register file (-644 to -844 ps). The path from ``u_region_acc.r2_forward_second`` carries
25 hold buffers of about 30 ps each, and the register file's write clock arrives at 1568.3 ps
(691.3 ps after the edge) through a BUFx12f that drives 48.5 fF, with 185 ps of slew at the pin.
At the tree stage the register file's write clock landed at 774.7 ps against a target of 738.9 ps
(no lead), so its 50 ps hold time, late, called for those chains. The tap estimate of the tree
stage undercounts long wires: the vector store's channels 0 and 1 landed at 608 ps against 689.

Commit 43caa96 measures the macro taps after the first estimate and moves each buffer that misses
by more than 10 ps, and gives the register file a lead of 25 ps again. It was not in this run.

4 Run 17: clock wires estimated on their layer
==============================================

Run 17 starts from run 16's placement. Its tree is built by the flow of commit 43caa96, which moves
the macro taps once measured (17 of 18 moved), and its repair and global routing by commit 7ac63b5,
in which every stage estimates clock wires on M5 (19.3 ohm/um) as the tree stage does, where the
platform's estimate is 51.4 ohm/um. The stages ran by the flow's scripts on four threads pinned to
cores 10 to 13 (tree, repair, global route), beside run 16's detailed routing, and detailed routing
on eight threads on cores 0 to 7; ``make grt THREADS=4`` and ``make route`` rebuild them.

The reason is in run 16's tree, read with placement estimates at the fast corner
(``report_checks -path_delay min`` through ``u_region_acc.u_entries.u_mem/wdata_in[0]``)::

      43.3   11.4   53.9  463.5 ^ clkbuf_macro_u_region_acc_u_entries_u_mem_wclk/Y (BUFx12f_ASAP7_75t_L)
            375.6  165.8  629.2 ^ u_region_acc.u_entries.u_mem/wclk (fakeregfile_128x64)
                   50.0  670.7   library hold time
                         -179.6   slack (VIOLATED)

The 166 ps of wire come from the platform's clock-wire resistance; the repair after the tree
answered with chains of hold buffers.

=====================================  ===========  ===========  ===========
Figure                                 Run 15       Run 16       Run 17
=====================================  ===========  ===========  ===========
Hold endpoints before repair           7,919        5,748        4,669
Hold buffers                           13,635       13,759       8,747
Cells after global route               117,392      119,484      114,439
Setup WNS at global route (ps)         -272.3       -844.2       -162.4
Setup TNS at global route (ns)         -196.4       -108.0       -52.9
Hold WNS at global route (ps)          -40.4        -35.0        -11.7
Hold TNS at global route (ns)          -0.73        -1.18        -0.05
Global route overflow                  0            0            0
clk port registers within 5%           not logged   253 of 259   250 of 259
=====================================  ===========  ===========  ===========

Standard-cell area after global route, without macros, taps and fillers: 18,129.0, 18,392.6 and
18,023.9 um2.

The setup and hold figures at global route are the flow's, on global-route parasitics
(build/cmd/reports/5_1_timing.txt), not sign-off's. Run 17's worst
endpoints at global route are the register file's write data (-162.4 ps), the cadence unit's
``sum_m_q`` and ``comb_parity_q`` (-150.8 and -147.4 ps) and one synthesis gate's enable (-143.3 ps).

Run 17's detailed routing ran alone on eight threads (cores 0 to 7) and took 3 h 11 min (11,454 s)
with a peak of 42.6 GB. It reached no violation in its seventh iteration
(build/cmd/logs/5_2_route.log)::

    [INFO DRT-0199]   Number of violations = 40436.
    [INFO DRT-0199]   Number of violations = 6124.
    [INFO DRT-0199]   Number of violations = 4326.
    [INFO DRT-0199]   Number of violations = 74.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 793595 um.
    Total number of vias = 1234973.
    router violations: 0

The ECO stage was passed through (the routed database copied, as ``make final ECO=0`` does), and
fill, extraction, the picture and GDS followed with the flow's scripts (build/cmd/logs/6_final.log,
6_gds.log). The final database holds 114,439 standard cells without taps and fillers (18,023.9 um2),
56.9% of the core with taps and macros. The flow's own final report, with the SPEF read for each
corner, reads -13.3 ps of hold (-0.04 ns) (build/cmd/reports/6_final_timing.txt).

.. image:: img/r17_final.png

The picture shows run 17's final layout, with registers coloured by unit as in the README.

Sign-off of run 17
------------------

``signoff run signoff/cmd.toml -j 12 --record`` ran on run 17's final database from the worktree of
commit 7ac63b5 (build/signoff/cmd). At the time of this record the checks below had ended; clocks,
ir, routing and the verdict had not, so runs/signoff.csv is not updated. Its lines::

    PASS  size, structure, design, bench, coverage, equiv, placement, crossings, power, grid,
          gatesim, lvs, mutants, drc, parasitics, corners
    FAIL  electrical   10 of 13 items passed, 1937 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[7]
            fail slew/func/SS: 3 pins over; worst place16336/A 0.3369 ns (at most 0.32)
    FAIL  slack        33 of 37 items passed, 1944 s
            fail setup/func/SS: -0.14918 ns (at least 0), u_cadence.age_q[2]$_SDFFE_PN0P_/QN to
                 u_cadence.sum_m_q[35]$_DFFE_PP_/D; 989 of 45348 endpoints miss, by 27.5 ns in all
            fail hold/func/FF: -0.013302 ns (at least 0), u_vec_path.g_lane[0].u_fit_lane.b_cv[13]$_DFFE_PP_/QN
                 to u_vec_path.u_vec_read.pair_word[281]$_DFFE_PP_/SI; 25 of 45348 endpoints miss,
                 by 0.05392 ns in all
            fail pending/setup/func/TT: nothing fails under the pending row cmd:slack:setup/func/TT
    FAIL  rtl          5 of 6 items passed, 2127 s
            fail registers: 2 of 22112 registers' next states differ from the RTL:
                 u_cadence.s5_phase[0][1], u_cadence.s6_best[2]
            note: 7 registers of the RTL have no partner: u_cadence.s4_phase[1][1],
                 u_vec_path.u_fit_solve.residual_sum[3], ... and 2 more

Setup meets at TT and FF and in ``shift``; hold misses at FF in both modes and meets at SS and TT.
Against run 15: setup at SS from -247.4 ps (1,519 endpoints, -131.7 ns) to -149.2 ps (989, -27.5 ns),
hold at FF from -22.7 ps (80 endpoints) to -13.3 ps (25), and 485 pins over the slew limit to 3.
The rtl check is new: synthesis of the frozen RTL merged or removed seven registers that the check
pairs by name. The own checks on the final netlist (``make check-scan check-xreset check-vt
check-floorplan check-idle`` with the final database and SPEF)::

    SCAN SHIFT PASS: 8 chains, 21637 flops, 256 random bits flushed through each (6_final.v)
    RESET XCHECK PASS: 8 control outputs known after both resets (6_final.v)
    VT SHARE PASS: SLVT 2.29% of 114439 standard cells, limit 35.0% (6_final.odb)
    PASS: 0 of the floorplan and scan checks failed
    FAIL  idle standard-cell power is 26.3 % of the workload's, above the limit of 15 %
    idle ratio: 26.3 % (idle 5.84 mW, workload 22.21 mW, standard cells, typical corner)

signoff/pending now holds run 17's misses, a row each.

5 Trials of the tree that are off
=================================

On the placement of the RTL of 9c2b131 (a scratch build), two changes to the builder's delay chains
were tried at the tree stage and left off (flow/settings/cts.tcl):

- Trimming: walking down from the root, a delay buffer goes when every register below it stays
  within 10 ps of the median latency without it. It removed 50 of 402 delay buffers (1,035 ps in
  all), but the clk port registers within 5% of the period fell from 252 to 206 of 268.
- The same after the buffers inside a chain became BUFx2 (more delay per cell, less power): 161
  removed, 202 of 268 port registers within 5%, hclk's within 15 ps of their mean from 276 to 3,
  and the ungated registers at a median of 803 ps against 737 and 746 behind gates.

The builder balances every gated subtree against the deepest one; the trim cannot bring the ungated
registers forward while a gated subtree below the same chain is early. A tree that balances its
branches itself is the way to both the latency and the idle power (section 7).

6 The ECO stage on run 15's layout
==================================

The ECO stage (flow/eco.tcl) was tried on run 15's routed database with three threads, setup repair
left out. Its log::

    worst slack min -22.75
    tns min -545.78
    [INFO RSZ-0046] Found 345 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 199 hold buffers.
    ECO: 345 cells added, 1920 nets to route again

With the SPEF read for each corner, the flow's fast-corner hold (-22.75 ps) matches sign-off's
(-22.7 ps). Its detailed routing reached 10% of the first iteration with no violation and was
stopped, since it held 34 GB and run 16's routing needed the memory. The stage has not run to its
end on any layout.

7 What follows
==============

- Pass run 17 through the ECO stage (hold at FF, the three slew pins) and sign it off again.
- The rtl check: keep the names of the registers that synthesis merges, or list them as retimed.
- ``scan_in[7]`` meets logic with no port buffer.
- Timing groups left at global route in run 17: the register file's write data (-162.4 ps; the
  forwarding select feeds a 32-bit add before the macro's 50 ps setup), the cadence unit's
  ``sum_m_q`` and ``comb_parity_q`` (-150.8 and -147.4 ps), and the enables of synthesis gates
  (-143.3 ps), whose clock pins sit above their registers.
- The tree: balance the branches without the builder's chains (the 5% derates act on the unshared
  part of clock paths whose median is near 740 ps at SS), bring the ungated registers to the
  median, and with that cut the idle power.

8 Not checked
=============

Run 16 has no sign-off run, and run 17's sign-off had not ended when this record was written
(clocks, ir and routing were still running). Figures at the tree and global route are the flow's,
on placement or global-route parasitics. Run 17's tree, repair and global route ran with four threads and its
detailed routing with eight; ``make`` at its default of eight threads may not repeat them exactly.

9 Idle power by group
=====================

The own idle check (``scripts/idle_power.py``) also sums OpenSTA's per-instance power by group. It fails
where an instance can't be grouped, where a line of the per-instance report can't be parsed, or where the
groups miss the report's standard-cell total by more than 0.5%. Clock tree cells are the buffers and
inverters that a trace from the clk and hclk ports reaches, and they count as gated below a clock gate. The
designed gates are the 13 instances of the gate wrapper (unit, channel and fit gates), and the synthesis gates
are the 288 that synthesis inferred. Hold and repair buffers are told apart by the names the resizer gives
them. The check ran again on run 17's final database and SPEF, pinned to cores 13 and 14, and reads the same
ratio. Its log::

    clock trace from the ports (free: no gate above, gated: below a gate)
      port   clock            buffers   designed gates  synthesis gates        registers           macros
      clk    free                 407               13              104              845               17
      clk    gated               3794                0              183            20355                0
      hclk   free                  31                0                1              275                0
      hclk   gated                 31                0                0              162                0
    ...
      clock tree cells by name
        free, delay buffers        0.5396     1.4826     0.0009     2.0232     230
        free, dummy loads          0.0000     0.0575     0.0001     0.0576      29
        free, macro taps           0.3194     0.1198     0.0001     0.4393      18
        free, other buffers        0.9778     0.7329     0.0009     1.7115     130
    ...
    FAIL  idle standard-cell power is 26.3 % of the workload's, above the limit of 15 %
    IDLE POWER FAIL: limit 15 %, 1248 s
    idle ratio: 26.3 % (idle 5.84 mW, workload 22.21 mW, standard cells, typical corner)

The table below gives run 17's standard-cell power by group in the idle and the workload windows, in mW at
the typical corner. The groups add up to 5.842 and 22.214 mW, against 5.842 and 22.213 mW in the report.

==========================  ======  ========  =======  ======  ======  ========  =======  ======
\                           Idle                               Workload
--------------------------  ---------------------------------  ---------------------------------
Group                       Switch  Internal  Leakage  Total   Switch  Internal  Leakage  Total
==========================  ======  ========  =======  ======  ======  ========  =======  ======
Clock tree, free clk        1.837   2.393     0.002    4.232   1.837   2.393     0.002    4.232
Clock tree, gated clk       0.000   0.000     0.025    0.026   2.444   2.656     0.022    5.123
Clock tree, hclk            0.067   0.062     0.000    0.130   0.067   0.062     0.000    0.130
Unit and channel gates      0.000   0.005     0.000    0.005   0.025   0.013     0.000    0.037
Synthesis gates             0.000   0.041     0.000    0.041   0.065   0.094     0.000    0.160
Registers, free clk         0.002   1.169     0.000    1.171   0.016   1.167     0.000    1.183
Registers, gated clk        0.000   0.001     0.006    0.007   0.470   5.305     0.006    5.780
Registers, hclk             0.000   0.167     0.000    0.167   0.000   0.167     0.000    0.167
Hold buffers                0.000   0.000     0.001    0.001   0.205   0.262     0.001    0.468
Repair buffers              0.000   0.000     0.021    0.021   1.014   0.415     0.019    1.447
Combinational logic         0.001   0.002     0.038    0.041   1.593   1.862     0.031    3.486
Standard cells              1.908   3.841     0.094    5.842   7.736   14.396    0.082    22.214
Macros, not in the ratio    0.000   55.211    2.191    57.402  0.000   55.223    2.191    57.414
==========================  ======  ========  =======  ======  ======  ========  =======  ======

The free branch of clk with its registers and the whole of hclk draw nearly the same power in both windows
(5.70 and 5.71 mW), which is 97.6% of the idle figure. Everything below a gate falls to leakage when every
channel is idle, the gated tree from 5.123 to 0.026 mW and the gated registers from 5.780 to 0.007 mW.

The always-running part follows from the tree stage's structure. It hangs the 13 designed gates and the 13
registers that drive their enables on a root net of their own, and every other clk sink with no gate above it
on the free net behind that. These are 832 registers, the clock pins of 104 synthesis gates and the 17 SRAMs
(18 taps, since the register file has a read and a write clock). Their clock pins toggle every cycle, so the
845 free registers draw 1.17 mW of clock-pin internal power with no data moving. Of the free branch's 407
cells, 230 are the builder's delay buffers (2.023 mW). The builder delays every sink of the root nets to the
latency of the deep gated subtrees (3,794 buffers below the gates), so its chains sit above every gate and
run whatever the enables. Traced in the final netlist outside the check, 35 of them delay the 13 enable
registers, 58 lie in front of the designed gates, 17 above the free registers and the SRAM taps, and 120 in
front of the synthesis gates on the free net. The other 177 cells are the builder's buffers with the repair
buffers on the clock nets (1.712 mW), the SRAM taps (0.439 mW) and dummy loads (0.058 mW). hclk has no
designed gate, so its tree and its 437 registers draw 0.297 mW throughout.

For the 15% limit, power common to both windows must fall by about 2.95 mW, since (5.84 - 2.95) / (22.21 -
2.95) is 15.0%. The delay chains of the free branch alone give 18.9% (3.82 against 20.19 mW). After them,
either 0.79 mW of idle power must move behind gates that the workload opens (the SRAM taps and part of the
free registers), or 0.93 mW more of the free branch must go from both windows.

The first attempt through ``make check-idle`` stopped when the simulator build passed the script's limit of
3,600 s on the shared cores. The script then ran directly with ``--timeout 7200``, and since it keeps the date
of an unchanged netlist, Verilator reused the finished build. On a per-instance report cut short after
8,000,000 bytes and read with ``--reuse-vcd --reuse-power``, the check fails::

    IDLE POWER FAIL: workload: unparsed power report
        /var/cache/droitwich-cmd/idle_breakdown/checks/idle_power/workload_instances.json:
        Unterminated string starting at: line 438661 column 3 (char 8029658)
