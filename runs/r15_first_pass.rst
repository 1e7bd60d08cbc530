=============================================
Run 15: first full pass, clock tree to GDS
=============================================

1 Run
=====

``make place``, ``make tree``, ``make cts``, ``make grt`` and ``make route`` with eight threads on eight
pinned cores, on the RTL of commit bfb7d48 and the synthesis of 58a51ed. The tree stage is that of
commit 4475a3a (flow/cts.tcl), which changes two things from run 12.

Macro clock pins are hung by measured latency. After the tree is built, the stage reads every register's
clock arrival (slow corner, placement estimates) and aims each macro clock pin 50 ps ahead of the
register median, for the SRAM input hold. For each pin it walks up from the nearest leaf of its branch
and taps the ancestor net whose arrival, plus a BUFx12f and its wire, comes closest to that target. The
buffer stands beside that net's load on the way down, so no register net carries the macro's wire and
``repair_clock_nets`` no longer delays a register leaf for a macro.

Scan chains are stitched again leaf by leaf. Each chain keeps its members, its first register (next to
its scan input) and its last register (next to its scan output), and its registers are grouped by the
leaf net that clocks them, with the groups in the order of their mean place in the chain planned by
location. The chain report moves to build/cmd/reports/4_1_scan_chains.txt.

2 Diagnosis behind the changes
==============================

A diagnostic script read the fast-corner hold slack of every scan input and data input on run 12's tree
database before repair (placement estimates, scan enable free). The scan steps whose two registers share
a leaf met hold with room, while the steps between leaves caused most of the misses.

==========================================  ===========  ===================  ==================
Pins (run 12 tree, fast corner)             Count        Under 15 ps margin   Median slack (ps)
==========================================  ===========  ===================  ==================
SI, driver on the same leaf                 5,257        0                    28.4
SI, driver on another leaf                  15,958       9,418                10.9
D                                           21,215       3,260                ..
==========================================  ===========  ===================  ==================

3 Result of the tree
====================

The stage log (build/cmd/logs/4_1_tree.log) and the repair log::

    clk register latency median 752.4 ps after the macro branches
    chain 0: 2982 registers, leaf changes 2289 before and 341 after
    ...
    chain 7: 437 registers, leaf changes 238 before and 33 after
    [INFO RSZ-0046] Found 7919 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 13635 hold buffers.

The table compares the tree and its repair with run 12 (slow corner for setup, fast for hold, placement
estimates, 15 ps hold margin).

================================  ====================  ====================
Figure                            Run 12                Run 15
================================  ====================  ====================
Macro clock pins (ps)             729 / 875 / 912       683 / 697 / 766
  min / median / max
clk register median (ps)          745                   752
Leaf changes along the chains     ..                    15,972 to 2,448
Hold endpoints before repair      14,010                7,919
Hold buffers                      16,488                13,635
Hold after repair (ps)            -134.1                +9.1
Setup after repair (ps)           -166.0 (177 ends)     -98.4 (150 ends)
================================  ====================  ====================

Hold is met after repair for the first time. The hold buffers fell by less than the endpoints, because
the data inputs that remain need more delay each. The worst of them before repair is the ``rst_n`` port
register (``rst_port_q/D``, -158.9 ps), which the tree clocks well after the mean arrival that the port
budgets use.

4 Global route
==============

Global routing has no overflow (build/cmd/logs/5_1_grt.log)::

    Total          8539395       1351107           15.82%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 983192 um

The routed estimates give a setup WNS of -272.3 ps, TNS -196.4 ns, and hold -40.4 ps, TNS -0.73 ns
(run 12: -310.2 ps, -169.5 ns, -120.7 ps, -30.0 ns). The database holds 117,392 standard cells
(18,129 um2, 56.8% of the core with the macros), 2.62% of them SLVT, with 13,635 hold buffers and 4,072
clock buffers.

The worst setup path starts at ``res_tready`` (build/cmd/reports/5_1_timing.txt)::

    396.40 1163.45 ^ input external delay
      6.71 1170.17 ^ res_tready (in)
     28.96 1199.12 ^ hold20539/Y (BUFx2_ASAP7_75t_R)
    ...
     26.35 1598.61 ^ place11879/Y (BUFx12f_ASAP7_75t_SL)
      8.44 1607.05 ^ _110598_/ENA (ICGx1_ASAP7_75t_R)
    -272.33   slack (VIOLATED)

``res_tready`` reaches the result arbiter, its grant and the clock gates of the beat registers through
eight hold buffers and four levels of logic. The next endpoints are the same cone
(``u_result.grant_q``, ``res_tdata``, ``slot_beat1_q``). This is the RTL change that the pass calls for:
``res_tready`` must be registered beside its pin, as the specification's port rule requires.

5 Detailed route, fill and GDS
==============================

The route stage ran alone on the machine with eight threads on cores 0 to 7 and took 3 h 19 min
(build/cmd/logs/5_2_route.log). It reached no violations in its sixth iteration::

    [INFO DRT-0199]   Number of violations = 39379.
    [INFO DRT-0199]   Number of violations = 6002.
    [INFO DRT-0199]   Number of violations = 4317.
    [INFO DRT-0199]   Number of violations = 123.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 770869 um.
    Total number of vias = 1244931.
    [INFO DRT-0267] cpu time = 25:02:41, elapsed time = 03:18:51, memory = 39049.83 (MB), peak = 42294.86 (MB)

The first three iterations took 46, 71 and 50 minutes. The peak of 42.3 GB left about 5 GB of the
machine free, so a 16 GB swap file was added during the second iteration as a guard. It was not used.
Wire by layer was 161 mm on M2, 232 mm on M3, 212 mm on M4, 38 mm on M5, 127 mm on M6 and 1 mm on M7.

``make gds`` then placed the fillers, wrote 6_final.odb, .def and .v, extracted 118,061 nets
(6_final.spef) in 475 s, and streamed the GDS in 23 s.

6 Sign-off
==========

``signoff run signoff/cmd.toml -j 10 --record`` ran on the GDS and final database from the checkout of
commit 8163a96, beside the own checks (``make own-checks CHECK_CPUS=12-14``). The checks that fail, in the
tool's own lines (build/signoff/cmd)::

    FAIL  electrical   7 of 13 items passed, 2271 s
            fail slew/func/SS: 485 pins over; worst _143395_/A2 4.82 ns (at most 0.32), _143355_/A 4.82 ns (at most 0.32)
    FAIL  slack        28 of 36 items passed, 2277 s
            fail setup/func/SS: -0.24744 ns (at least 0), res_tready to _110598_/ENA; 1519 of 44694 endpoints miss, by 131.7 ns in all
            fail setup/func/TT: -0.027819 ns (at least 0), res_tready to _110598_/ENA; 40 of 44694 endpoints miss, by 0.4744 ns in all
            fail hold/func/FF: -0.022749 ns (at least 0), u_vec_path.u_fit_ctrl.fit_channel[0]$_DFFE_PP_/QN to u_result.slot_valid_q[7]$_SDFF_PN0_/D; 80 of 44694 endpoints miss, by 0.5458 ns in all
            fail hold/func/SS: -0.019218 ns (at least 0), u_window.ctx_newest_slot[3]$_DFFE_PP_/QN to u_window.g_channel[4].sum_low[4]$_DFFE_PP_/SI; 4 of 44694 endpoints miss, by 0.0382 ns in all
    FAIL  clocks       11 of 16 items passed, 2834 s
            fail port_skew/func/SS/clk: 0.093538 ns (at most 0.04385), u_result.above_q[5]$_SDFFE_PN0P_/CLK at 0.7557, mean 0.6621; 215 of 307 port registers over
            fail slew/func/TT: 122.02 ps (at most 60), u_vec_path.u_fit_solve.channel[0]$_DFFE_PP_/CLK; 63 of 21311 pins over

The hold items of the shift mode repeat those of func at each corner, and the shift mode meets setup.
The run ends::

    PASS  routing      5 of 5 items passed, 3607 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL cmd (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

DRC passes on 139 of the die's 693 windows, with 97,767 markers in the 15 rule classes that stock
blocks break too, and LVS passes by tracing metal and vias to the cells' pins (the kit has no LVS
deck). Static IR drop is 1.23% on VDD and 1.03% on VSS at 125.0 mW, which is the standard cells'
17.6 mW and the macros' 57.4 mW by their typical Liberty, plus the specification's 50 mW of macro
power at full rate. The rtl check proves 66,782 of 66,819 compare points and covers the other 37 by
20,000 random cycles.

The own checks on the final netlist::

    SCAN SHIFT PASS: 8 chains, 21311 flops, 256 random bits flushed through each (6_final.v)
    RESET XCHECK PASS: 8 control outputs known after both resets (6_final.v)
    VT SHARE PASS: SLVT 2.62% of 117392 standard cells, limit 35.0% (6_final.odb)
    FAIL  idle standard-cell power is 25.9 % of the workload's, above the limit of 15 %
    idle ratio: 25.9 % (idle 5.55 mW, workload 21.40 mW, standard cells, typical corner)
    PASS: 0 of the floorplan and scan checks failed

7 Diagnosis
===========

Setup. Of the 1,519 endpoints that miss at the slow corner, 175 start at ``res_tready`` (-247.4 ps), which
commit 9c2b131 registers beside its pin. The other groups, by the worst slack of each start register
(timing/func/SS/sta.tsv):

=======================================================  ==========  =========  ============================
Start and end                                            Worst (ps)  Endpoints  Cause
=======================================================  ==========  =========  ============================
``u_cadence.cad_channel`` to ``u_result.slot_beat1_q``   -182.9      745        same-cycle join across units
``u_region_acc.r2_forward_second`` to the register file  -186.4      40         macro clocked 50 ps early
``u_vec_path.u_vec_in.push_channel`` to a gate enable    -111.9      5          gate enable from logic
``u_window.g_macro`` to the window macros' ``wd_in``     -99.5       61         macro clocked 50 ps early
``u_cadence.age_q`` to ``comb_parity_q``                 -89.6       43         logic depth
``pix_tid``, ``pix_tvalid`` to the channel gate enables  -82.9       10         input through logic
=======================================================  ==========  =========  ============================

The join of the cadence state to a fit in the result unit is one cycle of compare, 8:1 selection of
80 bits and 8 slot loads, fed from the cadence unit's registers across the die, so it needs a register
at the result unit's boundary. The register file and the window macros lose the 50 ps by which the tree
clocks them ahead of the registers; the register file's inputs come from logic, so its lead must be
smaller. The gate-enable misses are the port-rule cases listed under the result port change.

Hold. After repair at the tree (+9.1 ps on placement estimates) the final layout misses by -22.7 ps at
the fast corner on 80 endpoints (-0.55 ns in all), most of them D inputs in the result unit. These are
left to a routed ECO stage, which is not written yet.

Electrical. The 485 pins over the slew limit are the loads of two tie nets. The RTL's scan outputs were
tied low through one TIELOx1 (``scan_out_tie_0``, 280 loads), which the stitching script renames and
keeps for its other loads, and repair does not buffer a constant net. The flow must split the tie cells
(``repair_tie_fanout``) before placement repair.

Clocks. 215 of the 307 registers on port paths lie more than 5% of the period (43.85 ps) from the mean
arrival at the slow corner, 53 at the typical and fast corners. Commit 33e5dff moves them to leaves or
buffers at the mean. 63 clock pins exceed the 60 ps slew limit at the typical corner (worst 122.0 ps at
``u_vec_path.u_fit_solve.channel[0]``), which the tree stage does not yet bound.

Idle power. The idle run keeps 4.13 mW in the clock group and 1.34 mW in the registers, against 9.06 and
6.99 mW in the workload. Placement with ideal clocks read 13.9% (run 10), so the excess is the ungated
part of the tree: the root, the free branch with the builder's delay chains of BUFx12f that balance it
against the gated branches, and the registers on it. Which cells carry it has not been measured.

8 What follows
==============

The pass calls for two more RTL changes, a registered cadence join in the result unit and gate enables
that come from port registers, and for these flow changes: tie cells split before placement repair, a
smaller macro lead for the register file, a clock slew bound in the tree, delay chains of smaller cells
or fewer levels on the free branch for idle power, and a routed ECO stage for hold. The RTL freeze and
the fixed outline wait for those RTL changes.

Commit 86d05d8 registers the fit and cadence inputs of the result unit, and commit 2d07e08 gives each
tie load a cell of its own (0 slew violations after placement repair in a scratch build). Neither has
been routed.

9 Not checked
=============

The sign-off run was made before signoff/pending existed, so its verdict lists every miss as a failure.
The SRAM views are typical only, so paths and power that touch them are estimates. The port-register
tree of commit 33e5dff was tried only to the tree stage on the RTL of 9c2b131.
