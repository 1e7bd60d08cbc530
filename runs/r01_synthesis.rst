==================================
Run 01: first synthesis of cmd_top
==================================

1 Run
=====

The full RTL of ``cmd_top`` was synthesized by ``make synth`` with ``LANES`` = 2 (the top's default), mapped for 841.7 ps at the
slow corner onto LVT and RVT cells, with register-level clock gating and every flip-flop mapped to
``DFFHQNx1_ASAP7_75t_R``. The step took 115 to 130 s on one core (ABC runs one module at a time).

2 Result
========

The flat netlist holds 88,946 cells and 29,315 um2, of which 17,135 um2 are the 17 macros. It has 18,043
flip-flops and 238 clock gates (225 inferred by ``clockgate``, 13 unit gates from ``cmd_clock_gate``).
The table gives the cells and area of each unit from the hierarchical statistics before flattening
(build/cmd/reports/1_synth_units.txt); the figures exclude the macros.

====================  ===============  ======  =========
Unit                  Instance         Cells   Area um2
====================  ===============  ======  =========
Difference unit       u_diff            4,743      737.8
Region accumulator    u_region_acc      1,103      165.2
Window                u_window          5,697      754.0
Cadence matcher       u_cadence        13,138    1,950.0
Vector ingest         u_vec_in          3,760      684.3
Vector store glue     u_vec_store         188       16.6
Read network          u_vec_read        2,744      374.5
Fit control           u_fit_ctrl        2,231      365.4
Prediction            u_fit_predict     2,618      326.3
Fitter lanes (2)      g_lane[0..1]      9,334    1,134.4
Fold                  u_fit_fold        6,154      776.7
Accumulators          u_fit_acc         3,692      496.9
Solver                u_fit_solve      24,311    3,130.4
Result                u_result          6,304    1,230.0
Registers             u_regs            1,730      202.8
Crossings             u_cdc             1,148      180.2
====================  ===============  ======  =========

3 Findings
==========

The count is 88,946 cells against the ceiling of 96,000 in the specification's limits. Placement repair
brings it to 97,315 (run 05), over the ceiling, and the clock tree and hold repair will add more. The
solver alone holds over a quarter of the cells, and the cadence matcher another 15%. The plan's estimate
was 47,000.

Earlier revisions of the RTL synthesized to 126,799 cells (four lanes, first fitter) and 98,582 cells
(four lanes, revised fitter). The cell count is an RTL matter and is not changed by the flow.

4 Choice of LANES
=================

The first fitter at four lanes synthesized to 126,799 cells. After the prediction was shared per word and
the y terms were folded once per block row, the vector path alone mapped to 62,018 cells at four lanes
and 53,619 at two. Two lanes bring the block nearest the 48,000-instance estimate and still meet the
20 us fit time (bench_fit_ns 17,450 at that commit), so ``LANES`` = 2 ships and the flow synthesizes it.

5 Not checked
=============

Cell area per unit is Yosys's figure from the Liberty areas, before scan insertion. The area of a unit
after flattening and repair was not broken down.
