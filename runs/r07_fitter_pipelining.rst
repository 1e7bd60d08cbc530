================================================
Run 07: placement after the fitter re-pipelining
================================================

1 Run
=====

``make place THREADS=8`` at 877 ps on the RTL of commit 9a8defb (solver with Booth carry-save multiplier
and SRT dividers, lanes in three stages), before the fold and prediction changes of commit 982e340. The
stages took 87 s (synthesis), 331 s (global placement) and 721 s (placement repair).

2 Cause and fix
===============

Run 05 had missed setup by 401.8 ps, with every worst path in the solver: a 54 x 18 multiply and 72-bit
carry-propagate adds in one cycle each. Synthesis-only timing of the fitter, buffered by repair_design,
showed that in this flow a carry-propagate add of more than about 22 bits does not fit the 841.7 ps stage
at the slow corner. The fitter was re-pipelined so that no stage holds a wider carry-propagate add: Booth
rows into carry-save accumulators, adds in 15-bit pieces with registered carries, SRT dividers with
carry-save remainders, and lanes that work on px + py and px - py. Every change was checked bit for bit
against the exact model before this run.

The placed timing at the slow corner (build/cmd/reports/3_4_timing.txt)::

    worst slack max -64.75
    tns max -1093.36
    u_vec_path.u_fit_fold.product[25]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  820.66  885.41  -64.75 (VIOLATED)
    scan_out[1] (output)                  413.50  458.23  -44.73 (VIOLATED)

Three groups were left: the fold's y product (-64.8 ps, re-pipelined in commit 982e340), the scan-out
ports (-44.7 ps: the chains ended in the north band of each slice, 150 um from their pins on the south
edge) and the window's global sum (-27.5 ps, an 8:1 channel select in front of a 32-bit add). Commit
c9bbcb1 stitches each chain from the north edge down, so that it ends near its pin, and selects the
window's running sum one stage earlier.

The table compares the two placements.

========================  ============  ============
Figure                    Run 05        Run 07
========================  ============  ============
Synthesized cells         88,946        98,068
Placed cells              97,315        101,256
WNS, slow corner (ps)     -401.8        -64.8
TNS, slow corner (ns)     -437.5        -1.09
Hold, ideal clocks (ps)   -5.1          -5.0
SLVT share                3.98%         2.94%
========================  ============  ============

.. image:: img/r07_place.png

The picture shows the placed block, drawn from its DEF by flow/image.py. Macros are dark grey, registers
are coloured by unit (solver red, fold orange, lanes olive, cadence blue, result light blue, difference
unit green) and combinational cells, whose names the flat netlist does not keep, are light grey.

3 Not checked
=============

Hold is reported with ideal clocks and is not repaired before the clock tree. The congestion report was
not rerun on this placement.
