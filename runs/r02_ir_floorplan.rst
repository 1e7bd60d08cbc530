==================================
Run 02: static IR drop on the grid
==================================

1 Run
=====

``make ir_floorplan`` analyses the power grid of the floorplan (build/cmd/2_4_pdn.odb) at 0.7 V with each
macro at its full-rate power from the specification's limits (3.5, 2.5 and 2.0 mW, 50 mW in all). Bumps
stand 50 um apart on each rail, the VSS bumps offset by half a pitch in both directions from the VDD bumps.

2 Cause and fix
===============

The first analysis, on a scratch build, fed each bump as one point on the nearest M9 strap. It read a
worst drop of 2.50% on VDD and 2.99% on VSS from the macros alone, which leaves no room for the logic.
A bump lands on every strap of its net under its 16 um pad, so each bump now feeds all M9 straps of
its net under the pad, at five points along each.

The table compares the two feed models. The scratch build had a slightly larger outline
(338 x 214 um) than the RTL that followed.

=======================  ================  ================
Feed model               VDD drop          VSS drop
=======================  ================  ================
One point per bump       17.5 mV (2.50%)   20.9 mV (2.99%)
Straps under the pad      9.9 mV (1.41%)   14.0 mV (2.00%)
=======================  ================  ================

The report lines of the second analysis (build/cmd/reports/2_5_ir_floorplan.txt) were::

    VDD    28 bumps  worst drop    9.90 mV   1.41 %  limit 3.0 %
    VSS    24 bumps  worst drop   14.00 mV   2.00 %  limit 3.0 %

3 Not checked
=============

The standard cells are not placed at the floorplan, so their power (about as much again as the macros',
from the plan's 1.5 W/mm2 block average) is not in these figures. The drop with the logic is judged only
by the sign-off's own IR check on the routed block. The VSS rail has four bumps fewer than VDD because of
the offset, and it carries the larger drop.
