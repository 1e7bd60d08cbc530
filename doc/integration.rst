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

Release 1.0 hands over both revisions, signed off. Run 24, ``make
signoff`` on a clean checkout, rebuilt run 23's databases exactly (the same
final DEF and netlist) and reads SIGNOFF PASS with the release bars for the
base revision at 877 ps and for the ECO revision at 841.7 ps (section 2).
Release 1.1 balances the ``clk`` port registers again on the routed wires.
Its development build, run 25, reads SIGNOFF PASS with the record for both
revisions, with every ``clk`` port register within 30 ps of its mean at
every corner (section 6.3). Its release run, run 26, ``make signoff`` on a
clean checkout, rebuilt run 25's final DEF and netlist of both revisions
and reads SIGNOFF PASS with the release bars for both, so the views
delivered are release 1.1's, as run 26 built them. Most figures in
these notes come from run 21, whose floorplan, die, pins, macros and power
grid runs 22 and 23 keep; where run 23 gives a figure that bears on the
chip, it is given beside run 21's. Run 21 takes the RTL of commit 3061ea5,
which runs 22 and 23 keep, in which every register that holds its state
while all channels idle is clocked below its unit's gate (15 designed
gates), through the flow of commit 41b9104. The floorplan, die, pins and
power grid are unchanged from the run before. The run was routed, streamed
to GDS and taken through sign-off. Its sign-off reads SIGNOFF FAIL with 27
checks passed. The one failing check is the clock check, because 5 of the
259 ``clk`` port registers lie more than 5% of the period (43.85 ps) from
the mean clock arrival at SS (section 6.3). Setup is met at every corner in
both modes, with +7.3 ps at SS the least, and hold with +3.8 ps at FF the
least.

Run 22 rebuilt the base revision from run 21's placement with a clock tree
whose port leaves are balanced at the tree stage, and run 23 took run 22's
routed database through an ECO stage that reads the routed parasitics
before the constraints. Run 23's sign-off passes every check: setup +5.2 ps
at SS, hold +4.2 ps at FF, its ``clk`` port registers within the bound at
every corner (section 6.3), IR drop 1.23% on VDD and 1.19% on VSS, and
121.3 mW at TT on the workload (estimate).

Each figure names its run and its kind. A routed figure is read on run 21's
final database with its extracted parasitics. An estimate rests on the SRAM
macros' timing and power views, which are typical only. A tree-stage figure
was taken after the clock tree was built, on placement parasitics and before
repair and routing, and is given only where run 21 has no routed one.

2 Revisions
===========

Both revisions ship. The ECO revision is taken from the routed base database
by timing ECO rounds alone, so RTL, floorplan, macros, pins, power grid and
clock tree are the same in both. The rounds may resize cells, swap threshold
voltage within the 35% SLVT cap, add buffers and make legalizing moves, with
at most 3% of the base database's cells added or moved (3,249 of the
108,307 placed standard cells of run 23). Each round is proved equivalent
to the frozen netlist (implementation plan, section 11). The table lists what
differs for the chip.

=============================  ==========================  ==========================
Item                           Base revision               ECO revision
=============================  ==========================  ==========================
``clk`` in ``func``            877 ps (1.14 GHz)           841.7 ps (1.188 GHz)
Port budgets (section 7)       at 877 ps                   at 841.7 ps
Function and register map      as specified                the same
Outline, pins, supply pins     sections 3 and 4            the same
LEF abstract                   run 26 (``make views``)     ``make eco_views``; pins
                                                           unchanged (frozen check)
Clock tree                     section 6, run 23           the same cells, mean
                                                           arrival within 0.1 ps
Netlist, Liberty, SPEF, GDS    ``make views``, run 26      ``make eco_views``, run 26
                                                           ECO rounds
``clk`` port registers, SS,    40.7, 27.6, 28.1 ps         40.7, 27.7, 28.1 ps
TT, FF (release 1.0)
``clk`` port registers, SS,    24.6, 23.9, 26.6 ps         24.7, 23.9, 26.7 ps
TT, FF (runs 25, 26, 1.1)
IR drop (VDD, VSS)             1.23%, 1.19%                1.27%, 1.23%
Power at TT (estimate)         121.3 mW                    124.2 mW
Sign-off                       SIGNOFF PASS, release bars  SIGNOFF PASS, release bars
                               (runs 23, 24 and 26)        (runs 23, 24 and 26)
=============================  ==========================  ==========================

The functional constraints select the raised clock when ``CLK_PERIOD`` is set
to 841.7 in the environment, and the ECO revision's SDC view is written with
that period. The ECO revision was taken from run 23's final database in three
rounds (0.048% of its cells added or moved), and its sign-off meets timing at
841.7 ps (setup +3.8 ps at SS, hold +4.1 ps at FF). Its tree is the base's,
so the latency and port-register figures below hold for both revisions
within 0.1 ps. Port slack at 841.7 ps was not tabulated.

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
ring. The table gives the outline as run 21's floorplan report and sign-off
read it.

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
windows follow from the macro placement in run 21's macro report. The pixel
window ends 2 um below the region accumulator, which stands against the west
core edge from y = 82.080 to 115.680 um, and the vector window starts 2 um
above it. The south window starts 2 um east of the easternmost window macro,
which ends at x = 283.480 um. The last column gives the span of the pin
centres in run 21's LEF abstract, which is written from the final database.

=====  =====  ======================  ==============================  ==================
Edge   Layer  Window (um)             Pins                            Run 21 span (um)
=====  =====  ======================  ==============================  ==================
West   M4     y 2.000 to 80.080       ``pix_*`` (63)                  y 70.860 to 79.788
West   M4     y 72.080 to 80.080      ``clk`` at y 79.932,            y 79.932 to 80.076
                                      ``rst_n`` at y 80.076
West   M4     y 117.680 to 199.960    ``vec_*`` (47)                  y 117.804 to 124.428
East   M4     y 2.000 to 199.960      ``res_*`` (135)                 y 91.308 to 110.604
South  M5     x 285.480 to 320.812    AHB-Lite ports, ``irq``,        x 285.564 to 300.108
                                      ``hclk`` at x 289.884,
                                      ``hresetn``, ``scan_en``,
                                      ``scan_in``, ``scan_out``
                                      (102)
=====  =====  ======================  ==============================  ==================

Within its window the pin placer orders the pins to shorten their wires to
the port registers, so bus bits do not stand in index order. Pins keep at
least 0.144 um apart and 2 um from each die corner. Each pin is 0.024 um
wide and reaches 0.084 um in from the die edge. The chip takes the positions
from the LEF abstract. Pins are frozen with the base database and the ECO
leaves them in place.

4.2 Supply pins and feed points
-------------------------------

The grid runs from M1 and M2 follow-pins to a mesh on M8 and M9, and its M9
straps are the block's ``VDD`` and ``VSS`` pins. The table gives the straps
from M5 up as they stand in run 21's final database. On M8 and M9 the straps
of the two rails stand in pairs, 1.6 um apart.

=====  ==========  ==========  =================================
Layer  Direction   Width (um)  Pitch per rail (um)
=====  ==========  ==========  =================================
M5     vertical    0.120       5.4, and 2.7 over the macros
M6     horizontal  0.288       5.4
M7     vertical    0.544       10.8
M8     horizontal  1.600       12.0
M9     vertical    1.600       12.0
=====  ==========  ==========  =================================

The M9 straps of run 21's final database, which its LEF abstract gives as
the supply pins, are listed below. Each runs the height of the core, from
y = 2.151 um to 200.160 um on VDD and to 199.809 um on VSS.

=====  ==========================  ======
Rail   Strap centres (x, um)       Straps
=====  ==========================  ======
VDD    8.656 + 12 k, k = 0 to 25   26
VSS    5.456 + 12 k, k = 0 to 26   27
=====  ==========================  ======

The block takes its supply from the chip's bumps through these straps. The
chip must give each rail a feed point at a pitch of 50 um in both
directions, each a 16 um square landing on every M9 strap of its rail that
lies under it. The floorplan IR analysis places the feed points as the
table shows, with the VSS points offset by half a pitch from the VDD points.

=====  ===========================================  ===========
Rail   Feed centres (um)                            On this die
=====  ===========================================  ===========
VDD    x = 12.5 + 50 i, y = 12.5 + 50 j             28 (7 x 4)
VSS    x = 37.5 + 50 i, y = 37.5 + 50 j             24 (6 x 4)
=====  ===========================================  ===========

The floorplan IR figures of section 10 hold for this pattern. A bump grid of
another pitch or offset is to be analysed again with the block's grid.

5 Routing layers
================

The block takes every layer from M1 to M7 over the whole die. M1 carries the
cell pins and follow-pins. The router uses M2 to M7 for signals and M4 to M7
for the clock tree, and the grid has straps on M5, M6 and M7. The macros
block M1 to M4 over their area inside the block. The specification's top
routing layer is M7, and run 21's sign-off found no net above it. The table
gives run 21's routed wire of the signal and clock nets by layer, as its
sign-off measured it.

=====  ===========
Layer  Wire (mm)
=====  ===========
M1     0
M2     154.6
M3     227.7
M4     206.5
M5     49.1
M6     136.7
M7     2.3
M8     0
M9     0
All    776.7
=====  ===========

M8 and M9 carry only the grid. Between one strap pair and the next, 7.2 um
of each 12 um pitch is free on both layers. The LEF abstract of run 21 does
not offer those tracks, however. It obstructs every layer from M1 to M9 over
the die from y = 0 to 200.160 um, the top of the VDD straps, and leaves only
the supply pins open on M9. The chip may therefore route nothing over the
block. The abstract leaves the top 1.800 um of the die (y = 200.160 to
201.960 um, outside the core) without obstruction, and the chip should treat
that strip as part of the block too. No run has analysed chip wires over the
block, for coupling into its M7 wires or for their effect on the bump
landings, so opening the M8 and M9 tracks would need that analysis and an
abstract written without the M8 and M9 obstruction.

6 Clocks
========

6.1 Clock pins and periods
--------------------------

The two clocks enter on different edges. The table gives their periods in
each mode, the ECO revision's in parentheses, and the sinks of each tree in
run 21. Their uncertainties are given in the implementation plan, section 4.

========  ==========================  ===================  =========  =====================
Clock     Pin                         ``func``             ``shift``  Sinks (run 21)
========  ==========================  ===================  =========  =====================
``clk``   West, M4, y = 79.932 um     877 ps (841.7 ps)    10 ns      21,209 registers,
                                                                      18 macro clock pins
``hclk``  South, M5, x = 289.884 um   2.0 ns               10 ns      437 registers
========  ==========================  ===================  =========  =====================

The crossings between ``clk`` and ``hclk`` lie inside the block and need
nothing from the chip. Run 21's sign-off found 191 crossings, all on listed
synchronizers and held data.

6.2 Latency
-----------

The port budgets of section 7 count from the mean clock arrival at the
registers. To balance, the chip's tree must reach the block's clock pin
earlier than the chip's registers at the interface by the block's mean
latency at each corner. The table gives run 21's routed latency for the base
revision. The mean is the sign-off's mean arrival at the registers. It
counts from an ideal edge at the input of the driving cell that the SDC puts
on the pin, and the next column gives that cell's delay in the sign-off's
path reports. Where the chip's tree includes its own driver of the pin, the
block's share is the mean less that delay. The minimum and maximum come from
the latency reports of the hand-off views, which count from the pin itself
and take the 5% OCV derates, early for the minimum and late for the maximum.
The ECO revision's mean arrival differs from these by less than 0.1 ps
(sign-off of the ECO revision: 414.3, 323.8 and 273.0 ps at SS, TT and FF).
Run 23's tree, routed, gives the second table: the mean from its sign-off,
the minimum and maximum from the latency reports of its hand-off views
(``make views`` on run 23). The driving cell's share was read on run 21
only.

========  ======  =========  =========  =========
Clock     Corner  Mean (ps)  Min (ps)   Max (ps)
========  ======  =========  =========  =========
``clk``   SS      411.0      298.5      513.8
``clk``   TT      320.0      231.7      408.8
``clk``   FF      269.1      193.7      351.6
``hclk``  SS      152.0      56.5       179.4
``hclk``  TT      121.3      42.3       144.5
``hclk``  FF      104.8      34.6       125.5
========  ======  =========  =========  =========

========  ======  =========  ==============  =========  =========
Clock     Corner  Mean (ps)  Driving cell    Min (ps)   Max (ps)
                             in mean (ps)
========  ======  =========  ==============  =========  =========
``clk``   SS      414.3      10.6            300.7      523.0
``clk``   TT      323.8      7.4             234.2      417.2
``clk``   FF      273.0      5.6             196.2      357.9
``hclk``  SS      149.9      11.4            56.0       177.3
``hclk``  TT      119.5      7.9             42.0       142.7
``hclk``  FF      103.2      5.9             34.4       123.9
========  ======  =========  ==============  =========  =========

The Liberty views carry the same tree as minimum and maximum clock-tree-path
arcs on ``clk`` and ``hclk``, without the derates (on ``clk`` at SS, 316.5
and 498.1 ps, which are 300.7 / 0.95 and 523.0 / 1.05). Their port arcs
count from the clock pin and include the block's tree, so the chip's own
timing with these views needs no separate latency. The median of the
register arrivals that run 21's sign-off lists is 414.7 ps at SS, 325.9 ps
at TT and 276.3 ps at FF on ``clk``, and 139.9, 112.4 and 97.6 ps on
``hclk``.

6.3 Port registers
------------------

The registers on each interface's port paths sit on leaves of their own. The
implementation plan (section 6.3) holds the ``clk`` port registers within
42 ps of the mean at every corner. The table gives the largest distance from
the mean of each clock's port registers in run 21, routed, as its sign-off
measured it. The sign-off's own bound is 5% of the period of each clock.

========  ==============  =======  =======  =======  ========
Clock     Port registers  SS (ps)  TT (ps)  FF (ps)  Bound
========  ==============  =======  =======  =======  ========
``clk``   259             53.6     42.8     36.9     43.85 ps
``hclk``  276             73.3     63.9     58.8     100 ps
========  ==============  =======  =======  =======  ========

Run 22's tree balances the port leaves at the tree stage. On it run 23's
sign-off reads 40.7, 27.6 and 28.1 ps at SS, TT and FF for the 259 ``clk``
port registers, within the bound at every corner, and 74.8, 65.4 and
60.2 ps for the 276 ``hclk`` port registers. Its worst ``clk`` port register
is ``write_address[6]`` of the vector port, 40.7 ps after the mean of
411.0 ps at SS.

Release 1.1 sizes the port leaves again on the routed wires in the base's
ECO stage (implementation plan, section 6.3). On run 25, its development
build, sign-off reads the ``clk`` port registers at 24.6, 23.9 and 26.6 ps
from the mean at SS, TT and FF on the base and 24.7, 23.9 and 26.7 ps on
the ECO revision, and the ``hclk`` port registers at 74.8, 65.3 and
60.1 ps. The worst at SS is chain 5's first register
(``u_fit_lane.a_sum_under[12]`` of lane 1), 24.6 ps after the mean of
411.4 ps; at TT and FF it is ``port_beat[35]`` of the vector port, before
the mean. Run 25's hold at FF on the port paths of the ``clk`` interfaces is
at least 10.8 ps on the base and 13.8 ps on the ECO revision (run 25
record, section 9).

At SS run 21's ``clk`` port registers miss the sign-off's bound, and its clock
check fails. Five of them lie beyond 43.85 ps, the worst being the register
of ``vec_tready`` at 360.6 ps against the mean of 414.3 ps. At TT they also
lie beyond the plan's 42 ps, which is 5% of the raised period. The port
slack of section 7 is timed with the arrival of each register, so it
already includes this spread.

Run 21 has no routed figure for each interface apart. The table below gives
the spread of each interface's port registers about the clock's mean at the
tree stage of run 21.

===============================  =====  =================  =================
Port registers                   Count  SS from mean (ps)  FF from mean (ps)
===============================  =====  =================  =================
``pix_*``                        63     -26.5 to +3.0      -12.9 to +1.7
``vec_*``                        47     -29.6 to +9.2      -13.2 to -1.0
``res_*``                        134    -9.1 to +25.0      -1.9 to +13.6
``rst_n``                        1      -29.9              -13.7
``scan_*`` on ``clk``            13     -15.5 to +23.4     -8.2 to +13.3
AHB-Lite and ``irq``             230    -78.4 to -9.5      -51.2 to -4.5
``hresetn``                      44     -19.7 to -16.7     -9.8 to -8.1
``scan_*`` on ``hclk``           2      -78.9 to +24.1     -51.4 to +12.6
===============================  =====  =================  =================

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
from the pin to its capturing register, with that register's setup, must
fit in the budget. The minimum external delay is 0 throughout, so the chip's
hold paths to and from the pins are counted from the same mean arrival. In
``shift`` all ports have 4.0 ns in and out, on the same clock as in
``func``.

Every port path of run 21 meets these budgets at SS, TT and FF. The table
gives the least slack that its sign-off found on each interface in ``func``,
routed, over the three corners. For an input, the figure is the least slack
among the registers whose worst path starts at that interface's pins,
because the sign-off lists one path for each endpoint. The least setup slack
is at SS and the least hold slack at FF throughout. No port path passes a
macro, so none of these figures is an estimate. The chip's clock skew
against the block's mean arrival comes out of these margins, so
``res_tready`` leaves the chip less than 5 ps of hold at FF and the
``scan_in`` pins on ``clk`` less than 10 ps. The ECO revision's port slack
was not tabulated, nor run 23's. In run 22 the ``res_tready`` input missed
hold at FF by 1.5 ps into ``u_result.res_tuser``, whose clock the port
balance made later (design review, T24). Run 23's ECO stage repaired it:
its sign-off meets hold at every corner, +4.2 ps at FF the least (on a
register path), and a session with the FF libraries alone read that input
path at +11.2 ps.

==================  ===========  ===========  ===========  ===========
Interface           Input        Input        Output       Output
                    setup (ps)   hold (ps)    setup (ps)   hold (ps)
==================  ===========  ===========  ===========  ===========
Pixel stream        189.9        20.3         324.1        52.0
Vector stream       81.2         22.6         186.6        73.7
Result stream       107.2        4.7          163.0        70.4
Reset and scan,     83.3         9.0          72.3         90.0
``clk``
AHB-Lite            156.7        44.0         597.2        16.5
Reset and scan,     443.8        16.1         815.2        23.4
``hclk``
==================  ===========  ===========  ===========  ===========

Every input is registered next to its pin and every output comes from a
register next to its pin. The exceptions are the AHB-Lite address-phase
inputs, which pass the address decode before their first register (the
interface specification, section 2.1), ``hwdata``, which passes the write
decode and the read forwarding of the register file (interface
specification, section 5.2), and ``hresetn``, which reaches the register
file directly (section 8).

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
that reset's clock, and the block times both as synchronous inputs
(section 7). The table gives the minimum lengths from the implementation
plan (section 5).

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
  ``rst_n`` is first sampled high.
- ``res_tvalid`` is low from four cycles after ``rst_n`` is first sampled
  low until the reset ends, also within a packet or while ``res_tready`` is
  low. A packet in progress is then lost, and a consumer that is not reset
  with ``rst_n`` takes the next beat with ``res_tuser`` high as the start of
  a packet.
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

In run 21's four-state reset check on the final netlist, both resets were
held from time zero for exactly their minimum lengths, with the stream and
bus partners idle and every other input unknown. All eight control outputs
(``pix_tready``, ``vec_tready``, ``res_tvalid``, ``res_tuser``,
``res_tlast``, ``hreadyout``, ``hresp`` and ``irq``) were known before the
resets ended and stayed known over the 400 ``clk`` cycles after. The result
stream's outputs were the last to become known, 5.26 ns after time zero,
because the result unit's gate opens one cycle into the reset. The bench's
reset runs passed on the RTL of commit 3061ea5 and on run 21's final netlist
in its sign-off.

9 Scan
======

The block has full scan in eight chains. Chains 0 to 6 hold ``clk``
registers and chain 7 holds ``hclk`` registers, so no chain changes clock
and no lockup latch is needed. ``scan_in[k]`` feeds chain k and
``scan_out[k]`` is its last register. The table gives the chains of run 21,
stitched by location after placement and again leaf by leaf after the tree,
with the same length and the same first and last register, and the polarity
from ``scan_in`` to ``scan_out`` on its final netlist.

=====  ========  =========  ==========
Chain  Clock     Registers  Polarity
=====  ========  =========  ==========
0      ``clk``   3,029      inverting
1      ``clk``   3,030      true
2      ``clk``   3,030      true
3      ``clk``   3,030      true
4      ``clk``   3,030      true
5      ``clk``   3,030      true
6      ``clk``   3,030      true
7      ``hclk``  437        inverting
=====  ========  =========  ==========

``scan_en`` is the only test control. When high, it selects the scan input
of every flip-flop and opens every clock gate. The ``shift`` mode holds it
at 1 by case analysis and sets no other constant, with both clocks at 10 ns
(100 MHz). The ``func`` mode holds ``scan_en`` at 0, so the chip must keep
it low in functional operation. Capture runs with ``scan_en`` low and is
timed as ``func``.

Each scan flip-flop shifts through its inverting output, so the polarity of
a chain depends on its length and on the inverters in it. Test patterns take
it from the final netlist of the revision that they test, as the shift check
does. The shift check of run 21 flushed 256 random bits through each chain
of the final netlist (21,646 flip-flops) at 10 ns, with both resets held
high and the other inputs low, and passed. The shift has not been checked
with a reset asserted. The ECO revision's chains keep their members, and its
shift check passes too; their polarity was not tabulated.

From af50f72 on, the base's ECO stage may move a chain's first or last
register to another register of the same chain after routing, where the
first one's clock lies too far from the mean (implementation plan, section
6.3). The chain keeps its members, its length and its polarity (only buffers
are removed from it), but its order is that of the final netlist, from
which test patterns take it; the stage writes its chain table
(reports/5_3_scan_chains.txt in the build folder). In run 31 it moved the
first registers of chains 4 and 5.

10 IR drop and power
====================

Static IR drop is at most 3% per rail at the typical corner, with each macro
at its full-rate power (implementation plan, section 9). The analysis takes
0.7 V, so the limit is 21 mV per rail. It counts from the M9 straps of
section 4.2, so the chip's drop up to the landings adds to it and must come
out of the chip's budget. The window macro pairs are spread along the south
edge so that no 50 um feed cell carries more than about 4 mW. The table
gives the macro powers that the analyses take.

========================  =====  ==============  ========
Macro                     Count  Full rate each  Total
========================  =====  ==============  ========
``fakeram_256x128``       8      3.5 mW          28.0 mW
``fakeram_256x64``        8      2.5 mW          20.0 mW
``fakeregfile_128x64``    1      2.0 mW          2.0 mW
All macros                17     ..              50.0 mW
========================  =====  ==============  ========

Two analyses stand, which the table gives. The floorplan analysis took the
macros alone on the grid, fed at the points of section 4.2. Run 21 did not
repeat it, so its figures are run 20's, on the same grid and macro
placement. The sign-off analysis of run 21 took the routed block with its
standard cells, at 121.3 mW, but held every M9 strap at the supply over its
whole length, which gives less drop than feed points at the bumps would. No
analysis of the routed block fed at the points of section 4.2 exists. The
floorplan analysis leaves VSS 0.54% below the 3% with the macros alone. If
the limit is to hold from the bumps, the chip's path to the VSS landings
therefore has less than 0.54%, because the standard cells add to the
block's own drop.

=========================================  ================  ================
Analysis                                   VDD               VSS
=========================================  ================  ================
Floorplan, macros at 50 mW, feed points    9.97 mV (1.42%)   17.20 mV (2.46%)
(run 20)
Sign-off, routed, M9 straps as sources,    8.60 mV (1.23%)   8.33 mV (1.19%)
121.3 mW (run 21, estimate)
=========================================  ================  ================

The worst sign-off drop on VDD is at the region accumulator's macro (7.6,
99.0 um), and on VSS at a region driver of the clock tree (124.0, 151.2 um).

The figures of the table below are at the typical corner on run 21's final
netlist and parasitics. Those marked as estimates rest on the macros' timing
and power views, which are typical only.

======================================  ===========  ===========================
Figure                                  Value        Source (run 21)
======================================  ===========  ===========================
Block on the workload (estimate)        121.3 mW     sign-off power, routed
Standard cells in it                    13.9 mW      sign-off power, routed
Macros by their typical Liberty         57.4 mW      sign-off power, routed
Macros at full rate, added              50.0 mW      the specification's figures
Standard cells, sustained workload      17.60 mW     idle check, routed
Standard cells, all channels idle       1.96 mW      idle check, routed
Idle over workload                      11.2%        idle check, routed
======================================  ===========  ===========================

The sign-off's standard-cell figure averages the whole workload run
(112,960 ns), while the idle check takes 32,768 cycles of sustained input
from it. The idle ratio meets the specification's 15%. Of the idle figure,
1.21 mW is the tree of the branch that no gate stops and 0.32 mW its 229
registers. The macros' typical Liberty gives 57.4 mW at idle as on the
workload, so it does not follow activity, and the chip's power budget for
the macros is an estimate. The ECO revision's sign-off reads 1.27% (8.87 mV)
on VDD and 1.24% (8.67 mV) on VSS and 124.2 mW on the workload (estimate),
and its idle check reads 11.1% at 841.7 ps (idle 2.04 mW, workload
18.35 mW).

11 Hand-off views
=================

Each revision is handed over as the views below. ``make views`` writes the
base revision's views into ``build/cmd/views/`` from its final database, and
``make eco_views`` writes the ECO revision's into ``build/cmd_eco/views/``,
with ``clk`` at 841.7 ps. ``make views-reports`` and ``make eco_views_reports``
add the sign-off's timing, IR and power reports, and ``make signoff`` runs
them for both revisions. In release 1.1 every view of both revisions was
built by ``make signoff`` in run 26, from the final databases that its
sign-off passed (in release 1.0, in run 24). The base's LEF and SS Liberty
view of run 26 are equal byte for byte to run 25's.

=======================  =================================  ====================================
View                     Files                              State (run 26, both revisions)
=======================  =================================  ====================================
LEF abstract             ``cmd_top.lef``                    Built. Signal pins on M4 and M5,
                                                            supply pins on M9, M1 to M9
                                                            obstructed (section 5)
Liberty at SS, TT, FF    ``cmd_top_<corner>.lib``           Built. One corner per session, each
                                                            reading only that corner's
                                                            libraries, from the ``func`` SDC
                                                            without ``set_driving_cell``
Clock latency            ``cmd_top_<corner>_latency.txt``   Built with each Liberty view
                                                            (section 6.2)
GDS                      ``cmd_top.gds``                    Built. The SRAM macros' cells are
                                                            empty, as the kit gives them as
                                                            abstracts only
Netlist                  ``cmd_top.v``                      Built, without supply pins
SPEF                     ``cmd_top.spef``                   Built. One SPEF for every corner,
                                                            from the platform's single
                                                            extraction rule set
SDC per mode             ``cmd_func.sdc``,                  Built. Plain SDC written on the
                         ``cmd_shift.sdc``                  final database, each port budget
                                                            referred to one register of each
                                                            clock
Timing report            ``cmd_top_timing.txt``             Built. The flow's final report
Sign-off reports         ``reports/timing``,                Copied from run 26's sign-off of
                         ``reports/ir``,                    each revision. Paths through the
                         ``reports/power``                  macros and the power figures are
                                                            estimates
=======================  =================================  ====================================

In run 21's ``func`` view the reference registers are the ones that
sign-off takes as nearest the mean at SS. The ``shift`` view refers to
other registers, whose routed arrival at SS is 33.7 ps (``clk``) and
13.4 ps (``hclk``) before the mean. The 4.0 ns budgets of ``shift`` absorb
that, but the chip should take the ``shift`` budgets as counted from the
mean, as section 7 states.

The Liberty views are written without a driving cell, so that the chip's
driver is timed once, in the chip's analysis. They hold only port paths,
none of which passes a macro, so they do not rest on the macros' typical
views. The views of the ECO revision will differ from the base revision's in
the netlist, Liberty, latency, SPEF, GDS and reports, and the LEF abstract
will be the same.
