===========================================
Run 05: placement of the full RTL at 877 ps
===========================================

1 Run
=====

``make place THREADS=7`` ran synthesis to placement repair on the RTL as it stood, with ``LANES`` = 2 (the
top's default, and the design settings' value). Setup is repaired and reported at the slow corner (SS,
LVT, RVT and SLVT Liberty with the macros' typical views under 10%) with 5% OCV and the clocks' setup
uncertainty, and hold is reported at the fast corner. Clocks are ideal, since no tree is built yet.

The table gives each stage's run time on seven threads.

=============================  ==========
Stage                          Time (s)
=============================  ==========
synthesis                      48 to 130
floorplan, macros, pins        about 50
power grid                     94
IR drop of the floorplan       about 240
taps                           13
global placement               274
scan swap and stitching        16
placement repair               386
=============================  ==========

2 Results
=========

The outline is 305.80 x 191.16 um of core (314.44 x 199.80 um of die), 52.99% starting utilization on
the scan-inserted netlist, and 55.34% after taps and repair. The repaired block holds 97,315 standard
cells (14,887.5 um2), of which 3.98% are SLVT. Eight chains hold 18,043 scan flip-flops: seven of 2,515
or 2,516 clk registers and one of 437 hclk registers.

The table compares timing before and after placement repair::

    before repair (after scan):  worst slack max -136831.11   tns max -2224708352.00
    after repair:                worst slack max -401.83      tns max -437457.78
                                 worst slack min -5.11        tns min -74.91

=====================  ===============  ==============
Figure                 After scan       After repair
=====================  ===============  ==============
Setup WNS, slow        -136,831 ps      -401.8 ps
Setup TNS, slow        -2,224,708 ns    -437.5 ns
Hold WNS               not reported     -5.1 ps
Standard cells         not reported     97,315
=====================  ===============  ==============

The figures after scan include the unbuffered scan enable and chain nets, which repair then buffers.

3 Worst paths
=============

Every one of the worst setup endpoints is in the solver. The worst runs from
``u_fit_solve.m0_b[3]`` to ``u_fit_solve.m1_low[57]`` through 36 cells (an XNOR partial-product array,
a majority stage and a carry chain of OA21 and OA211 cells), arriving at 1,212 ps against 810 ps. The
solver's step from ``m0`` to ``m1`` holds a wider product than one stage of 841.7 ps can take, so it
needs another pipeline stage in the RTL. Repair cannot recover 400 ps on a path of this depth.

The worst hold endpoints at the fast corner are the write data pins of the vector store macros
(``wd_in``, -2.8 ps) and the hclk register ``u_regs.error_first_q`` (-5.1 ps), all with ideal clocks.
Hold is repaired only after the clock tree.

4 Congestion
============

Global routing of the placed block (``flow/congestion.tcl``, run by hand on the same database) routed
99,084 nets with no overflow after one extra iteration, 770 mm of wire and 10.1% of the M2 to M7
resources. The table gives the demand by layer, as the router reported it.

=======  ===========  ==========
Layer    Usage (%)    Overflow
=======  ===========  ==========
M2       18.92        0
M3       14.77        0
M4       10.29        0
M5        1.21        0
M6       14.72        0
M7        0.03        0
=======  ===========  ==========

5 Not checked
=============

The estimate ran without the platform's 25% layer adjustment, so it is optimistic, and the router
printed no map of local hot spots at the macro channels. The first version of the repair stage ran global
routing at its end and left no congestion table in its report, so the estimate is now a stage of its own
(``make congestion``). Electrical checks still show slew up to 2.85 ns at the loads of the ideal clock
nets, which only the clock tree fixes. The checkpoints of this run were made before the last edits to
the flow scripts and an RTL change in the solver, so the next ``make place`` reruns every stage.
