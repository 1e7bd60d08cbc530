.. ===========================================================================
.. integration.rst : placing and connecting the block on the chip
.. ===========================================================================

=================================
Droitwich-CMD integration notes
=================================

1 Block
=======

Droitwich-CMD is one flat hardened block in ASAP7 with 17 SRAM macros. The
transcoder chip places two of them, one per ingest half. The data path runs
on ``clk`` and the AHB-Lite register file on ``hclk``, which is asynchronous
to ``clk``. Ports, registers and results are specified in the interface
specification, and units, clocks and floorplan in the implementation plan.

Neither revision is signed off at this commit. The last sign-off run of the
base revision (run 17) misses setup at SS by 149.2 ps and hold at FF by
13.3 ps, and the ECO revision has not been started. Run 17 was routed on an
earlier die around the same core (324.540 x 206.280 um). The current
layout, run 19 (commit c4b0d88), is on the outline of section 3, and its
figures below come from its floorplan, placement and clock tree stages. Each
measured figure names the run that made it, and the routed figures of each
revision will replace the tree-stage estimates.

2 Revisions
===========

Both revisions ship. The ECO revision is taken from the routed base database
by timing ECO rounds alone, so RTL, floorplan, macros, pins, power grid and
clock tree are the same in both. The rounds may resize cells, swap threshold
voltage within the 35% SLVT cap, add buffers and make legalizing moves, with
at most 3% of the base database's instances added or moved (about 3,400 of
run 17's 114,439 cells). Each round is proved equivalent to the frozen
netlist (implementation plan, section 11). The table lists what differs for
the chip.

=============================  ========================  ========================
Item                           Base revision             ECO revision
=============================  ========================  ========================
``clk`` in ``func``            877 ps (1.14 GHz)         841.7 ps (1.188 GHz)
Port budgets (section 7)       at 877 ps                 at 841.7 ps
Function and register map      as specified              the same
Outline, pins, supply pins     sections 3 and 4          the same
Clock tree                     section 6                 the same, measured again
Netlist, Liberty, SPEF, GDS    base views                views of their own
Status                         not signed off (run 17)   not started
=============================  ========================  ========================

The functional constraints select the raised clock when ``CLK_PERIOD`` is set
to 841.7 in the environment. The LEF abstract is the same for both revisions.

3 Outline
=========

The die is the outline that the chip places. It is a rectangle around the
core, which was fixed at RTL freeze from the 53% starting utilization rule
(implementation plan, section 8.1), and it keeps the core's own aspect,
0.10% from 1.6:1. The east and west margins hold the pins, and the north and
south margins bring the die as near to 1.6:1 as the grid allows. Both
margins are whole steps of the grid on which rows, sites and the M1 to M4
tracks repeat from the die's corner (0.432 um across, 2.16 um up), so that
the rows and macros stand on the routing tracks. The block has no power
ring. The table gives the outline of commit 75bf672, as run 19's floorplan
report shows it.

=========================  ==================================================
Quantity                   Value
=========================  ==================================================
Die                        322.812 x 201.960 um (65,195 um2)
Die aspect                 1.598
Core                       315.900 x 197.640 um (62,434 um2)
Core origin in the die     (3.456, 2.160) um
East and west margins      3.456 um
North and south margins    2.160 um
Die area allowed           at most 66,947 um2
=========================  ==================================================

Coordinates in these notes are in the block's frame, with the origin at
the south-west corner of the die. They mirror with a mirrored instance.

4 Pins
======

4.1 Signal pins
---------------

Pins are placed by interface on three edges, and the north edge has none.
Pins on the west and east edges are on M4 and pins on the south edge on M5.
Each interface is held to a window of its edge, as the table shows. The
windows follow from the macro placement, given here as run 19 placed the
macros. The pixel window ends 2 um below the region accumulator, which
stands against the west core edge from y = 82.080 to 115.680 um, and the
vector window starts 2 um above it. The south window starts 2 um east of the
easternmost window macro, which ends at x = 283.480 um. The last column
gives the span that the pins took in run 19.

=====  =====  ======================  ==============================  ==================
Edge   Layer  Window (um)             Pins                            Run 19 span (um)
=====  =====  ======================  ==============================  ==================
West   M4     y 2.000 to 80.080       ``pix_*``                       y 70.860 to 79.788
West   M4     y 72.080 to 80.080      ``clk``, ``rst_n``              y 79.932 to 80.076
West   M4     y 117.680 to 199.960    ``vec_*``                       y 117.804 to 124.428
East   M4     y 2.000 to 199.960      ``res_*``                       y 91.308 to 110.604
South  M5     x 285.480 to 320.812    AHB-Lite ports, ``irq``,        x 285.564 to 300.108
                                      ``hclk``, ``hresetn``,
                                      ``scan_en``, ``scan_in``,
                                      ``scan_out``
=====  =====  ======================  ==============================  ==================

Within its window the pin placer orders the pins to shorten their wires to
the port registers, so bus bits do not stand in index order. Pins keep at
least 0.144 um apart and 2 um from each die corner. The chip takes the
positions from the LEF abstract. Pins are frozen with the base database and
the ECO leaves them in place.

4.2 Supply pins and feed points
-------------------------------

The grid runs from M1 and M2 follow-pins to a mesh on M8 and M9, and its M9
straps are the block's ``VDD`` and ``VSS`` pins. The table gives the straps
from M5 up. On M8 and M9 the straps of the two rails stand in pairs, 1.6 um
apart.

=====  ==========  ==========  =================================
Layer  Direction   Width (um)  Pitch per rail (um)
=====  ==========  ==========  =================================
M5     vertical    0.120       5.4, and 2.7 over the macros
M6     horizontal  0.288       5.4
M7     vertical    0.544       10.8
M8     horizontal  1.600       12.0
M9     vertical    1.600       12.0
=====  ==========  ==========  =================================

The M9 straps of run 19's placed database are listed below. Each runs the
height of the core, from y = 2.151 um to 200.160 um on VDD and to 199.809 um
on VSS.

=====  ==========================  ======
Rail   Strap centres (x, um)       Straps
=====  ==========================  ======
VDD    8.656 + 12 k, k = 0 to 25   26
VSS    5.456 + 12 k, k = 0 to 26   27
=====  ==========================  ======

The block takes its supply from the chip's bumps through these straps. The
chip must give each rail a feed point at a pitch of 50 um in both
directions, each a 16 um square landing on every M9 strap of its rail that
lies under it. The IR analysis places the feed points as the table shows,
with the VSS points offset by half a pitch from the VDD points.

=====  ===========================================  ===========
Rail   Feed centres (um)                            On this die
=====  ===========================================  ===========
VDD    x = 12.5 + 50 i, y = 12.5 + 50 j             28 (7 x 4)
VSS    x = 37.5 + 50 i, y = 37.5 + 50 j             24 (6 x 4)
=====  ===========================================  ===========

The IR figures of section 10 hold for this pattern. A bump grid of another
pitch or offset is to be analysed again with the block's grid.

5 Routing layers
================

The block takes all layers from M1 to M7, and the chip must not route over
it on those layers. M1 carries the cell pins and follow-pins. The router
uses M2 to M7 for signals and M4 to M7 for the clock tree, and the grid has
straps on M5, M6 and M7. The macros block M1 to M4 over their area inside
the block. The specification's top routing layer is M7.

M8 and M9 carry only the grid, and no signal of the block uses them. Between
one strap pair and the next, 7.2 um of each 12 um pitch is free on both
layers. No file of the block reserves those tracks for the chip, and no run
has analysed chip wires over the block, for coupling into its M7 wires or
for their effect on the bump landings. The LEF abstract is to show M1 to M7
obstructed over the whole die and the M8 and M9 straps as drawn.

6 Clocks
========

6.1 Clock pins and periods
--------------------------

The two clocks enter on different edges. The table gives their periods in
each mode, the ECO revision's in parentheses, and the sinks of each tree in
run 19. Their uncertainties are given in the implementation plan, section 4.

========  ======  ===================  =========  ======================================
Clock     Edge    ``func``             ``shift``  Sinks
========  ======  ===================  =========  ======================================
``clk``   West    877 ps (841.7 ps)    10 ns      21,200 registers, 18 macro clock pins
``hclk``  South   2.0 ns               10 ns      437 registers
========  ======  ===================  =========  ======================================

6.2 Latency
-----------

The port budgets of section 7 count from the mean clock arrival at the
registers. To balance, the chip's tree must reach the block's clock
pin earlier than the chip's registers at the interface by the block's mean
latency at each corner. The table gives the latency from the tree stage of
run 19 (commit c4b0d88). Latency counts from an ideal edge at the driving
cell that the SDC puts on the pin, which adds 12.2 ps at SS in run 19's path
reports.

========  ======  ===========  =========  =========  =========
Clock     Corner  Median (ps)  Mean (ps)  Min (ps)   Max (ps)
========  ======  ===========  =========  =========  =========
``clk``   SS      447.7        447.9      387.7      568.6
``clk``   FF      248.7        247.7      214.4      328.3
``hclk``  SS      152.3        162.1      83.9       189.6
``hclk``  FF      86.6         91.6       40.5       106.0
========  ======  ===========  =========  =========  =========

These are tree-stage estimates on placement parasitics, with clock wires
estimated on M5, before repair and routing. The routed figures of each
revision will replace these tree-stage estimates. No run has measured the
latency at TT, so it is left out here.

The registers on each interface's port paths sit on leaves of their own. The
table gives their spread about the clock's mean in the same run. The
implementation plan (section 6.3) holds the ``clk`` port registers within
42 ps of the mean at every corner.

===============================  =====  =================  =================
Port registers                   Count  SS from mean (ps)  FF from mean (ps)
===============================  =====  =================  =================
``pix_*``                        63     -18.4 to +3.9      -8.4 to +2.1
``vec_*``                        47     -22.5 to -4.7      -17.4 to +6.0
``res_*``                        134    -6.6 to +28.5      +0.6 to +16.2
``rst_n``                        1      -25.4              -10.9
``scan_*`` on ``clk``            14     -34.1 to +41.5     -14.6 to +20.2
AHB-Lite and ``irq``             230    -76.4 to -9.2      -49.9 to -4.5
``hresetn``                      44     -18.0 to -17.3     -8.8 to -8.5
``scan_*`` on ``hclk``           2      -78.2 to +25.5     -51.1 to +13.3
===============================  =====  =================  =================

The crossings between ``clk`` and ``hclk`` lie inside the block and need
nothing from the chip.

7 Port timing
=============

Every external delay counts from the mean clock arrival at the registers
(section 6.2). The table gives the maximum external delay of each
interface in ``func``, for its inputs and its outputs alike, from the
implementation plan (section 4.1). The budgets keep their share of the
period at the base revision.

==================  ========================================  =====  =====  ======  ========
Interface           Ports                                     Clock  Share  877 ps  841.7 ps
==================  ========================================  =====  =====  ======  ========
Pixel stream        ``pix_*``                                 clk    39.8%  349 ps  335 ps
Vector stream       ``vec_*``                                 clk    49.9%  438 ps  420 ps
Result stream       ``res_*``                                 clk    45.2%  396 ps  380 ps
Reset and scan      ``rst_n``, ``scan_en``,                   clk    50%    439 ps  421 ps
                    ``scan_in[6:0]``, ``scan_out[6:0]``
AHB-Lite            ``hsel`` to ``hrdata``, ``irq``           hclk   50%    1.0 ns  1.0 ns
Reset and scan      ``hresetn``, ``scan_in[7]``,              hclk   50%    1.0 ns  1.0 ns
                    ``scan_out[7]``
==================  ========================================  =====  =====  ======  ========

For an input, the chip's path from its launching register must reach the
pin within the budget after the mean arrival. For an output, the chip's path
from the pin to its capturing register, with that register's setup, must fit
in the budget. The minimum external delay is 0 throughout, so the chip's hold paths
to and from the pins are counted from the same mean arrival. In ``shift``
all ports have 4.0 ns in and out, on the same clock as in ``func``.

Every input is registered next to its pin and every output comes from a
register next to its pin. The exceptions are the AHB-Lite address-phase
inputs, which pass the address decode before their first register (the
interface specification, section 2.1), and ``hresetn``, which reaches the
register file directly (section 8).

The block is closed with a ``BUFx2_ASAP7_75t_R`` driving each input, the
clock pins included, and 10 fF on each output. A weaker chip driver or a
larger load takes time from the block's share and is to be timed with the
block's Liberty view.

8 Resets
========

Both resets are active low and synchronous to their own clocks. Every
register is reset synchronously, because ASAP7's scan flip-flops have no
asynchronous reset, so each clock must run for the whole reset. The chip's
reset controller must assert and release each reset on a rising edge of
that reset's clock, and the block times both as synchronous inputs (section 7). The
table gives the minimum lengths from the implementation plan (section 5).

===========  ========  ==================  ===================================
Reset        Clock     Minimum length      Reaches
===========  ========  ==================  ===================================
``rst_n``    ``clk``   8 ``clk`` cycles    A register beside the pin, then a
                                           pipelined tree to the units
``hresetn``  ``hclk``  2 ``hclk`` cycles   Register file and AHB front end,
                                           directly
===========  ========  ==================  ===================================

The two resets need no order between them, and either may be asserted
alone in any cycle. The sequence at the ports is as follows:

- ``pix_tready`` falls one cycle after ``rst_n`` is first sampled low and
  ``vec_tready`` one cycle later. Both rise four and five cycles after
  ``rst_n`` is first sampled high. ``res_tvalid`` is low in reset.
- After ``rst_n`` ends, the ``clk`` domain requests the configuration from
  the register file. The channels read as disabled and STATUS[8] reads 1
  until it arrives, so no register write is needed after a reset of
  ``clk`` alone.
- During ``hresetn`` alone the ``clk`` domain keeps its configuration and
  its processing. An AHB transfer whose address phase falls in the first
  ``hclk`` cycle after ``hresetn`` ends is taken.

The bounds on the ready signals and the behaviour of a transfer between the
clocks across a reset are specified in the interface specification,
section 7.

9 Scan
======

The block has full scan in eight chains. Chains 0 to 6 hold ``clk``
registers and chain 7 holds ``hclk`` registers, so no chain changes clock
and no lockup latch is needed. ``scan_in[k]`` feeds chain k and
``scan_out[k]`` is its last register. The table gives the chains of run 19,
stitched by location after placement and again leaf by leaf after the tree,
with their members unchanged.

=====  ========  =========
Chain  Clock     Registers
=====  ========  =========
0      ``clk``   3,028
1      ``clk``   3,029
2      ``clk``   3,028
3      ``clk``   3,029
4      ``clk``   3,028
5      ``clk``   3,029
6      ``clk``   3,029
7      ``hclk``  437
=====  ========  =========

``scan_en`` is the only test control. When high, it selects the scan input
of every flip-flop and opens every clock gate. The ``shift`` mode holds it
at 1 by case analysis and sets no other constant, with both clocks at 10 ns
(100 MHz). The ``func`` mode holds ``scan_en`` at 0, so the chip must keep
it low in functional operation. Capture runs with ``scan_en`` low and is
timed as ``func``.

Each scan flip-flop shifts through its inverting output, so the polarity of
a chain depends on its length and on the inverters in it. Test patterns take
it from the final netlist, as the shift check does. The shift check of
run 17 flushed 256 random bits through each chain of the final netlist at
10 ns, with both resets held high and the other inputs low, and passed. The
shift has not been checked with a reset asserted.

10 IR drop and power
====================

Static IR drop is at most 3% per rail at the typical corner, with each macro
at its full-rate power (implementation plan, section 9). The analysis takes
0.7 V, so the limit is 21 mV per rail. It counts from the M9 landings of
section 4.2, so the chip's drop up to the landings adds to it and must
come out of the chip's budget. The window macro pairs are spread along the
south edge so that no 50 um feed cell carries more than about 4 mW. The
table gives the macro powers that the analysis takes.

========================  =====  ==============  ========
Macro                     Count  Full rate each  Total
========================  =====  ==============  ========
``fakeram_256x128``       8      3.5 mW          28.0 mW
``fakeram_256x64``        8      2.5 mW          20.0 mW
``fakeregfile_128x64``    1      2.0 mW          2.0 mW
All macros                17     ..              50.0 mW
========================  =====  ==============  ========

The table gives the latest analysis of the floorplan and the latest at
sign-off. The floorplan analysis of run 18 took the macros alone on that
run's die (324.540 x 202.838 um), with the grid pitches and feed pattern of
section 4.2. No floorplan analysis has been made on the outline of section
3, because run 19 did not include that stage. The sign-off analysis of
run 15 took the routed block on its outline before the freeze, with the
standard cells included.

=====================================  ======================  ==============
Analysis                               VDD                     VSS
=====================================  ======================  ==============
Floorplan, macros at 50 mW (run 18)    9.91 mV (1.42%)         14.20 mV (2.03%)
Sign-off, 125.0 mW (run 15, estimate)  1.23%                   1.03%
=====================================  ======================  ==============

The figures of the table below are at the typical corner. Those marked as
estimates rest on the macros' timing and power views, which are typical only.

======================================  ===========  ===========================
Figure                                  Value        Run
======================================  ===========  ===========================
Standard cells, sustained workload      22.21 mW     run 17, idle check on the
                                                     final netlist and SPEF
Standard cells, all channels idle       5.84 mW      run 17, same check
Block at sign-off (estimate)            125.0 mW     run 15, sign-off power
======================================  ===========  ===========================

Run 15's 125.0 mW is the standard cells' 17.6 mW and the macros' 57.4 mW by
their typical Liberty, with the macros' 50 mW at full rate added. Both
standard-cell figures were taken on run 17's tree, which the tree of run 19
replaces, and they are to be measured again on the routed block.

11 Hand-off views
=================

Each revision is handed over as the views below, built from its signed-off
final database by ``make views``. That target is not in the Makefile yet.
The table gives the target that writes each view today, if any, and its
state. No view is ready for hand-off, because no revision is signed off and
no layout on the outline of section 3 has been routed.

=======================  ======================  ==================================================
View                     Written today by        State
=======================  ======================  ==================================================
GDS                      ``make gds``            Written for run 17, on the die before commit
                                                 06b91e7
LEF abstract             none                    To come. Outline, signal and supply pins, M1 to
                                                 M7 obstructed, M8 and M9 straps
Liberty at SS, TT, FF    none                    To come. One corner per session, each reading
                                                 only that corner's libraries, from an SDC without
                                                 ``set_driving_cell``
Final netlist            ``make final``          Written, with and without supply pins
SPEF per corner          ``make final``          One SPEF from the platform's single extraction
                                                 rule set, read at both corners. One per corner
                                                 is to come
SDC per mode             none                    To come. The constraints of ``func`` and
                                                 ``shift`` read the sign-off tool's procedure for
                                                 the mean arrival, so a file per mode that stands
                                                 alone is still to be written
Timing reports           ``make final``,         Written. Estimates on paths that pass a macro
                         ``make signoff``
IR report                ``make ir_floorplan``,  Written
                         ``make signoff``
Power report             ``make signoff``,       Written. The block total is an estimate
                         ``make check-idle``
=======================  ======================  ==================================================

The Liberty views are to be written without a driving cell, so that the
chip's driver is timed once, in the chip's analysis. They will hold only
port paths, none of which passes a macro, so they do not rest on the macros'
typical views. The views of the ECO revision will differ from the base
revision's in the netlist, Liberty, SPEF, GDS and reports, and the LEF
abstract will be the same.
