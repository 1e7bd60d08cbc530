========================================
Run 04: scan outputs and the scan enable
========================================

1 Failures
==========

The floorplan check was run on a scratch build whose chains had been stitched by the first scan script.
Chain 7 passed and chains 0 to 6 failed::

    FAIL  chain 0 runs from scan_in[0] to scan_out[0] (2866 registers)
    ...
    pass  chain 7 runs from scan_in[7] to scan_out[7] (437 registers)

On the first placement of the real RTL, global routing then reported the scan enable unbuffered::

    [WARNING GRT-0281] Net scan_en has a large fanout of 18594 terminals.

2 Cause and fix
===============

The RTL ties every ``scan_out`` bit low. Synthesis maps that to one tie cell, and after the synthesis
buffers are removed all eight ports sit on one net. The script moved the driver of that shared net to
each chain in turn, so only the last chain reached the ports. Each scan output now gets a net and a port
buffer of its own, and the tie cell and buffers that drove the old net are removed.

The scan enable is held at 0 by case analysis in the functional SDC, so repair saw a constant and left its
18,594 loads on the port. The flow then cleared that case analysis after reading the SDC. That let
``repair_design`` buffer the net, but ``repair_timing`` then timed every SE pin as a functional path from
an input with half a period of budget::

    0* | ... | -2175.532 |  -403783.7 | -15918189.0 |  21505 | u_vec_path.u_vec_in.skid\[111\]$_DFFE_PP_/SE

The flow now leaves the enable free for placement and electrical repair, and sets the case analysis
again before setup repair and the reports. ``repair_design`` then inserted 1,930 buffers in 13 nets, the
scan enable among them, and setup repair started from -820 ps on 3,502 endpoints instead. Sign-off reads
the SDC with the case analysis in place.

3 Result
========

The placement of run 05 stitched the chains with the fixed script, and the floorplan check traced every
chain from its scan input to its scan output on registers of one clock.
