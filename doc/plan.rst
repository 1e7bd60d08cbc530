.. ===========================================================================
.. plan.rst : Droitwich-CMD implementation specification
.. ===========================================================================

======================================
Droitwich-CMD implementation plan
======================================

1 Design
========

Droitwich-CMD detects film cadence and global motion for eight genlocked luma
channels of 1080i or 1080p60 video. It is one flat hardened block in ASAP7,
and the transcoder chip carries two, one per ingest half. The ports,
registers and results are specified in the Droitwich-CMD interface document.
This document gives the implementation: units, schedule, clocks, resets,
memories, floorplan, power grid and sign-off.

The base revision signs off at 1.14 GHz (877 ps). The routed base database is
then raised to 1.188 GHz (841.7 ps) by timing ECO rounds alone, so every
pipeline stage is designed for 841.7 ps from the first synthesis.

2 Units
=======

The pixel path and the vector path are independent until the result unit.
The units are listed below in data-flow order.

=====================  =====================================================
Module                 Function
=====================  =====================================================
``cmd_diff``           Pixel port register, per-channel position, metrics,
                       segment counts
``cmd_region_acc``     Region sums in one ``fakeregfile_128x64``, with
                       same-entry forwarding
``cmd_window``         Ten-field window in eight ``fakeram_256x64``, scoring
                       queue and read lanes
``cmd_cadence``        Phase scores and lock, globally and per region
``cmd_vec_in``         Vector port register, packing, field control
``cmd_vec_store``      One ``fakeram_256x128`` per channel
``cmd_vec_read``       Two registered selection levels of the read word
``cmd_fit_lane``       LANES copies: prediction, residual, outlier test,
                       normal terms
``cmd_fit_acc``        Thirteen 40-bit carry-save sums, resolved per pass
``cmd_fit_solve``      Exact determinant solve and next threshold
``cmd_fit_ctrl``       Fit queue and pass sequencing
``cmd_result``         Packet slots, overwrite rule, result port
``cmd_regs``           AHB-Lite slave and register file on ``hclk``
``cmd_cdc``            Configuration and status transfers between the clocks
=====================  =====================================================

SRAMs, clock gates and synchronizers sit behind the wrappers
``cmd_sram_256x128``, ``cmd_sram_256x64``, ``cmd_rf_128x64``,
``cmd_clock_gate`` and ``cmd_sync``.

3 Fitter schedule
=================

3.1 Pass pipeline
-----------------

A pass reads ceil(n / 4) words of the channel's vector store and feeds LANES
vectors per cycle to the lanes. The LANES vectors of one cycle always lie in
one block row, because a row holds 60 vectors. The prediction is therefore
formed once per word by ``cmd_fit_predict``, which steps the sum and the
difference of the two predictions (s = px + py and d = px - py) by a
per-word and a per-row step, and lane k adds its own offset. The residual
floor(e / 4096) equals the largest of the four distances between vx + vy,
vx - vy and s, d, so each lane needs only 14-bit and 7-bit adds for it, and
a saturated s or d still gives the exact capped residual.

The lanes feed eight row sums (w, w*x, w*x*x, w*vx, w*x*vx, w*vy, w*x*vy and
r), each only as wide as a 60-vector row needs, with the products kept in
carry-save form. At each row end ``cmd_fit_fold`` folds them into the
thirteen exact totals, forming the y terms with one small multiplier. A row
lasts 30 cycles at LANES = 2, so the fold always finishes before the next
row ends. Because the sums are exact integers, the regrouping leaves every
result unchanged. The pipeline from store read to row-sum update is given
below. At LANES = 2 the second pair of a word follows one cycle later and
updates the row sums in cycle 8, which meets the bound of eight cycles.

========  ================================================================
Cycle     Stage
========  ================================================================
1         Macro read
2         First selection, in the pin channel of each macro pair
3         Second selection, at the middle of the vector row
4         Low parts of the four distances
5         High parts and saturation of the residual, carry-save
          confidence products
6         Outlier compare with the precomputed threshold, x products
7         Carry-save row-sum update under the accept mask
========  ================================================================

3.2 Fit time
------------

A channel's fit takes four passes, each of ceil(n / LANES) read cycles, the
drain of the pipeline and of the last fold, and a solve of 127 cycles that
also forms the next threshold. Fits run back to back, and the bound is
counted from the last vector of the last channel. With n = 1,020 and a drain
of at most 14 cycles the table below applies.

=======  ==============================  ==========  ==========  ===========
LANES    Cycles per channel              8 channels  1.14 GHz    1.188 GHz
=======  ==============================  ==========  ==========  ===========
4        4 x (255 + 14 + 127) = 1,584    12,672      11.1 us     10.7 us
2        4 x (510 + 14 + 127) = 2,604    20,832      18.3 us     17.5 us
=======  ==============================  ==========  ==========  ===========

The block ships with LANES = 2, which brings it nearest the size estimate
(section 13). Its margin to the 20 us bound is 9% at 1.14 GHz. The
sustained workload measures the figure with all eight channels ending
together.

4 Clocks
========

The two clocks are asynchronous. The table gives their constraints in each
mode.

=========  ===========  ===========  =================  =================
Clock      ``func``     ``shift``    Setup uncertainty  Hold uncertainty
=========  ===========  ===========  =================  =================
``clk``    877 ps       10 ns        25 ps              8 ps
``hclk``   2.0 ns       10 ns        60 ps              8 ps
=========  ===========  ===========  =================  =================

After the ECO ``clk`` is 841.7 ps. Timing is signed off at SS, 0.63 V, 100 C
for setup and at FF for hold, with 5% OCV on cells and nets, and 10% on the
SRAM macros, whose views are typical only.

Every crossing between the clocks is bounded to one ``clk`` period (877 ps)
with ``set_max_delay -ignore_clock_latency`` and has its hold check removed
with ``set_false_path -hold``. The crossings are the configuration and status
transfers of ``cmd_cdc``, whose data is held stable while the request is
high, so the bound only has to beat the two synchronizer stages.

4.1 Port budgets
----------------

External delays count from the mean clock arrival at the registers. At the
base revision they keep their share of the period, as the table shows.

==========  ===========  ================  ===========  ===========
Interface   Ports        Share of period   841.7 ps     877 ps
==========  ===========  ================  ===========  ===========
Pixel       ``pix_*``    39.8%             335 ps       349 ps
Vector      ``vec_*``    49.9%             420 ps       438 ps
Result      ``res_*``    45.2%             380 ps       396 ps
AHB-Lite    AHB, irq     50% of 2.0 ns     1.0 ns       1.0 ns
Other       all others   50%               421 ps       439 ps
==========  ===========  ================  ===========  ===========

In ``shift`` every port has 4.0 ns in and out. Ports are driven by
``BUFx2_ASAP7_75t_R`` and outputs carry 10 fF. Every input is registered next
to its pin, and every output comes from a register next to its pin, so each
port path is one wire and one register inside the block. At 877 ps the pixel
input leaves 877 - 349 - 25 = 503 ps for the pin-to-register path and the
register's setup.

5 Resets
========

Both resets are synchronous to their own clocks, and every register is reset
synchronously, because ASAP7's scan flip-flops have no asynchronous reset.

``rst_n`` is registered next to its pin and passes a second stage and a
third stage, one copy for each unit, before each unit registers it once
more. A unit register is therefore in reset from the fourth edge after the
edge that first samples ``rst_n`` low. The minimum length of 8 ``clk``
cycles keeps every unit register in reset for at least five cycles, which
clears the deepest handshake state (two synchronizer stages and the
four-phase request and acknowledge). ``pix_tready`` falls one cycle after
``rst_n`` is first sampled low, and ``vec_tready``, which is registered in
the vector ingest, one cycle later, so both are low at least two cycles
before any register behind them enters reset. They rise four and five cycles
after ``rst_n`` is first sampled high, once the last unit register has
released.

``hresetn`` reaches the register file and the AHB front end directly, so an
access in the first cycle after reset is taken. Its minimum length is 2
``hclk`` cycles. One cycle clears every ``hclk`` register, and the second
covers the synchronizer stages of the ``hclk`` half of each handshake.

A reset of one domain alone returns its half of each handshake to idle.
Because the transfers are four-phase and the held data has no reset, the
other half either completes the transfer in flight or sees it withdrawn. The
reset starts no configuration transfer of its own, except that after
``rst_n`` alone the ``clk`` half requests the configuration, as the interface
document specifies. The status transfer repeats continuously, so it resumes
after either reset.

6 Clocking and idle power
=========================

6.1 Clock gating
----------------

Clock gating has two levels. Fifteen designed gates (``cmd_clock_gate``,
an ASAP7 ICG cell with its test enable on ``scan_en``) each serve a unit's
datapath or one difference channel, and each takes its enable from a
register with only an inverter between. Yosys adds 337 synthesis gates on
``clk`` and one on ``hclk`` for registers that load under an enable. Every
register that holds its state while every channel idles is clocked below
its unit's gate, and each unit that feeds another announces its output
valid a cycle ahead so that the next unit's gate opens in time (idle gating
note, section 2). The table gives the ``clk`` registers by what clocks them,
counted by scripts/clock_branches.py on the synthesis netlist of the current
RTL (runs/clock_branches/window_rtl.txt).

========================================  =====  =========  =================
Branch                                    Gates  Registers  Synthesis gates
========================================  =====  =========  =================
Ungated (runs while every channel idles)  0      229        8 (541 regs)
Fitter (``u_fit_gate``)                   1      3,172      120 (6,488 regs)
Cadence matcher                           1      30         40 (2,853 regs)
Result unit                               1      39         20 (3,206 regs)
Vector ingest                             1      115        35 (1,307 regs)
Difference unit                           1      21         13 (317 regs)
Difference channels 0 to 7                8      48 each    2 (72 regs) each
Region accumulator                        1      4          5 (334 regs)
Window                                    1      423        80 (2,288 regs)
========================================  =====  =========  =================

On the frozen RTL of commit 2a4656c the ungated branch held 845 register
bits and 104 synthesis gates (6,863 registers), among them the cadence's
and the window's input stages. Those launched from the ungated branch into
registers below their unit's gate, up to 170 ps after the capture edge
(design review, T22).

6.2 Tree
--------

Every ``clk`` register is reached through the same eight levels, so that
the branches balance by construction and no delay cells are needed. The
levels are listed below from the pin. Wire is estimated on M5
(19.3 ohm/um), and the delays are the tree stage's figures at SS on the
first placement of the frozen RTL.

1. A BUFx16f port buffer beside the ``clk`` pin on the west edge, a
   repeater halfway and a BUFx16f root buffer at the core's centre, about
   160 um of wire in all (140 ps to the root's output).
2. At the centre, side by side on the short root net, the 15 designed gates
   (ICGx4) and one BUFx8 that starts the ungated branch. Each drives only a
   BUFx16f branch buffer beside it, so the gate sees one light load and its
   delay stays near the buffer's (gates 35 ps, free driver 38 ps, branch
   buffers 28 ps).
3. From each branch buffer an H-tree over a grid of four columns and two
   rows of regions (79 x 99 um), whose nodes split the columns twice and
   then the rows. Each node is a BUFx16f at the centre of the regions below
   it, so every region driver lies 168 um of wire from the centre. Every
   branch builds the whole H-tree, with a region driver in each region,
   also where the branch has no registers, so each node drives the
   same two loads and the same wire in every branch (H-tree 85 to 95 ps,
   region drivers 25 to 50 ps).
4. In each region, a BUFx16f region driver for at most 12 cells of the gate
   level.
5. The gate level: a synthesis gate (ICGx5), or for registers without one a
   BUFx12f, each for at most eight leaf buffers within 60 um.
6. Leaf buffers, each for at most 16 registers within 30 um (BUFx6f). A
   synthesis gate with more than 128 registers gives each leaf more of
   them, with a BUFx12f or BUFx16f, so that it still drives at most eight.

The unit and channel gates stand at the root, so with every channel idle
all of the tree below them stops. Their enables come from registers of the
ungated branch, which are clocked at the registers' latency and launch
about 300 ps after the gate's own early clock edge. The enable path keeps
the rest of the period, about 500 ps at SS before repair. A synthesis gate's
enable comes from registers clocked two levels below it, so it loses the
region and leaf stages (about 140 ps) against a full period.

``hclk`` has one corner of registers (437) and takes the gate level and the
leaves straight from its port buffer on the south edge.

6.3 Macros, port registers and scan order
-----------------------------------------

The macros' clock pins each get a leaf buffer of their own beside the pin.
That buffer hangs on the region driver, one gate-level stage ahead of the
registers, which gives each macro a lead of 30 to 55 ps at SS, so that the
SRAM inputs, which come from registers, meet the macro's hold time without
buffers. The register file's write data pays the lead again as setup, so
the lead is set for each macro from its own setup slack at SS at 841.7 ps
and its hold at FF (flow/settings/cts.tcl).

Port budgets count from the mean clock arrival at the registers. The
registers on each interface's port paths are clustered into leaves of their
own, so each interface has its own leaf group at the common depth. At
841.7 ps they must lie within 5% of the period (42 ps) of the mean at every
corner.

The common depth alone does not hold them there. Port leaves are lightly
loaded, and those of the ungated branch hang on a branch spread thinly over
the die, so their delay is mostly wire, which the M5 estimate does not read
well: in run 21 they were at most 29.9 ps from the mean on placement
estimates and 53.6 ps before it at sign-off (design review, T23). The tree
stage therefore routes the block globally and balances each port leaf at SS
on the global-route parasitics (flow/port_balance.tcl). Its target is the
mean plus 8 ps, the average by which those parasitics put the port
registers later than sign-off did on run 21, and its window 6 ps. A leaf
outside the window has its gate-level buffer sized, where that clocks port
leaves only, then its leaf buffer; an early leaf that sizing cannot bring in
gets up to two balancing buffers ahead of it. These are the only cells of
the tree outside the levels above, and the run record counts them.

The later stages still move the port leaves: hold buffers change the
congestion and so the predicted clock wires. In runs 23 and 24
``u_vec_path.u_vec_in.write_address[6]`` (leaf ``clk_b13_l11``, BUFx2) read
+7.0 ps from the mean at the tree stage and +40.7 ps at sign-off, with no
cell of its clock path changed. From release 1.1 the base's ECO stage
balances the port leaves again on the routed wires, before its repair
(flow/eco_ports.sh). Sessions of one corner each read the routed SPEF and
then the SDC, and for each port leaf try every buffer size from BUFx2 to
BUFx16f. A chooser then takes, furthest first, each leaf whose registers lie
more than 25 ps from the mean at SS, TT or FF. It keeps the size that brings
the block's worst port register over the three corners nearest the mean,
with no corner's worst made worse. The ECO stage applies the sizes after it
has recorded masters, places and net signatures. The resized leaves are then
legalized and their nets routed again with the stage's other changes. On
run 25, the development build of release 1.1, the stage resized two leaves
(``clk_b13_l11`` from BUFx2 to BUFx12f, ``clk_free_l8`` from BUFx2 to
BUFx16f). Sign-off then read the worst ``clk`` port register at 24.6, 23.9
and 26.6 ps from the mean at SS, TT and FF on the base, and at 24.7, 23.9
and 26.7 ps on the ECO revision, whose rounds keep the tree: within the aim
of 30 ps, and 17.4 ps inside 42 ps at SS. The earliest leaf,
``clk_free_l8``, started at the smallest size, so sizing reaches it only
through its load on the buffer ahead of it; a balancing buffer there is not
yet in the stage.

The tree stage's balance stays as it is, because sizing on the routed wires
reaches only part of what it corrects. On run 24's routed database, the
trials moved a port leaf by at most 12.2 ps earlier (BUFx2 to BUFx12f) and
23.6 ps later (BUFx6f to BUFx2) at SS. Without the tree stage's balance, run
21's port registers were 53.6 ps from the mean at sign-off, which sizing
alone cannot bring within 30 ps.

The scan chains are planned by location before the tree and stitched again
after it, leaf by leaf. A shift step inside one leaf shares its whole clock
path and meets hold without a buffer. Each chain keeps its members and its
first and last register there.

A chain's first and last registers are ``clk`` port registers too, and the
tree stage can bring a late one in only by sizing. In run 30 the first
register of chain 5 sat on a late gated branch, 48.6 ps after the mean at
SS at sign-off, and no size of its leaf moved it. The base's ECO stage
therefore also reads, in the same corner sessions, the first and last 400
registers of each ``clk`` chain, and replaces a chain end that lies more
than 25 ps from the mean at any corner by the register of that chain
nearest to it on the die whose clock lies within 15 ps of the mean at all
three corners (flow/eco_chains.tcl). The register is moved to the front or
back of its chain and its old neighbours are joined, so the chain keeps its
members and length; its clock path is untouched, and only shift paths
change, which the stage's hold repair reads with the rest. The stage writes
the routed chain table that the scan shift check reads.

6.4 Idle power
--------------

With all channels idle the unit and channel gates are closed, the macros
have ``ce_in`` low, and only the trunk, the ungated branch and its gate
level, the enable registers and the control state toggle. The idle
standard-cell power must stay at or below 15% of the sustained workload's,
both at the typical corner on the final netlist. In run 17 the ratio was
26.3% (5.84 mW against 22.21 mW). The tree without delay chains brought it
to 20.6% in run 20, where the ungated tree (2.24 mW) and its 845 registers
still made most of the idle power. With those registers below their units'
gates the tree-stage estimate of run 21 is 11.4% (2.02 mW against
17.68 mW), against 21.2% for run 20's tree stage.

7 Memories
==========

The block holds 17 macros of the ASAP7 platform with 17,135 um2 of area and
50 mW at full rate.

=====================  ========================  =====  ============  ========
Memory                 Macro                     Count  Size (um)     Power
=====================  ========================  =====  ============  ========
Vector store           ``fakeram_256x128``       8      16.72 x 84.0  3.5 mW
Window                 ``fakeram_256x64``        8      16.72 x 42.0  2.5 mW
Region accumulator     ``fakeregfile_128x64``    1      8.36 x 33.6   2.0 mW
=====================  ========================  =====  ============  ========

All macro pins lie on the left edge on M4, with read data at the bottom of the
edge. M1 to M4 are blocked over the macros. The kit's behavioural models are
not used, because the fakeram model ORs each write into the old word and
reads X while ``ce_in`` is low, and the fakeregfile model has the wrong
ports. The project's models are written from the Liberty pin lists.

7.1 Window
----------

The eight window macros are the requirements' one 256x64 per channel, but
each holds two region entries of every channel rather than one channel's
window, so that a scoring reads all eight at once. Macro m holds region
entries m and m + 8 of every channel in 16 physical slots each, at address
{channel, entry bit 3, slot}, and a final is written into the slot of its
channel's current field. The global entry is not stored, because its window
sums are the sums of the 16 regions' window sums.

A completion queues a scoring, and scorings run one at a time in the order of
completion over all channels. A scoring reads the ten slots of every region
entry, newest first. Lane m of the read sequencer reads entries m and m + 8
from macro m, one cycle behind lane m - 1, and sums each entry's ten counts
into its five L_p and two C_q, so that the lanes hand their entries to the
cadence matcher one a cycle, in index order. The global entry follows region
15. The counts of a region fit in 20 bits, because a field has at most one
sample at each position and a region holds at most 1,023 x 1,023 positions,
so the lanes add 20-bit counts (an assertion in the window checks every
final). A final written in a cycle holds every lane's read for that cycle.

A start afresh clears f and v at once, and the lock states after the
scorings of the channel's earlier fields. The physical slots run on through
it, so those scorings still read their own windows. Where the channel has
fields in the queue, a clear entry follows them; otherwise the clear waits
only for the channel's scoring or message in flight. A clear that follows
another clear of the channel with no field between them changes nothing and
is dropped. Fields with v < 10 and clears pass through one message register
and reach the cadence matcher in a cycle in which no lane hands over an
entry.

The bound of interface 3.5 follows from three limits of the pixel port, which
carries one beat a cycle. Over an interval of T cycles:

- At most 8 + T/64 fields complete. A complete field has at least 64 beats
  (the last line of each region row reaches region column 3), all after its
  channel's previous completion, and each channel may have begun one field
  before the interval.
- At most 12 + T/4 finals are written. A final needs four beats of its
  channel that no other final uses (the first beats of the region row's four
  lines for column 0, the samples of its column on the row's last line
  otherwise), except that a column cut short by ``pix_tlast`` can end after
  one beat, which lets a channel end two segments in its first two beats.
  At least 0.75 T - 12 cycles are therefore free of finals.
- The sequencer takes 21 free cycles for a scoring, and the last lane's last
  read follows the scoring's start by 28 free cycles.

Over a busy time of T cycles at most 8 + T/64 fields arrive and at least
floor(max(0, 0.75 T - 12) / 21) scorings start, so at most eight scorings
wait or run at any time, and at most seven are ahead of a field. A field with
v < 10 and a clear leave the queue faster than a scoring, and a clear enters
the queue only behind a field of its channel, so the queue holds at most 16
entries, which is its size. A field's reads therefore end within
(7 x 21 + 7 + 28 + 12) / 0.75 = 259 cycles of its arrival at the window,
where the 7 cycles are clears leaving the queue. Its cadence state follows 15
cycles after the last read, and the completing beat reaches the window about
10 cycles after it leaves the port, so the cadence state follows the
completing beat by at most 284 cycles. Interface 3.5 states 400.

A sixth unread field of one channel would need its oldest unread field to
wait 5 x 64 = 320 cycles after completion, against 269 at most, so at most
five fields of a channel are unread at one time. Six fit in its 16 physical
slots beside the nine older slots that the oldest one reads and the slot
being written. The window asserts the queue's size and the six unread
fields.

8 Floorplan
===========

8.1 Outline
-----------

The outline is a 1.6:1 rectangle, wider than tall, at 53% starting
utilization. Utilization is the area of standard cells and macros over the
core area, on the scan-inserted netlist before placement. With standard-cell
area A and macro area 17,135 um2 the core area is (A + 17,135) / 0.53, its
width is the square root of 1.6 times that, and its height is the width over
1.6.

The outline is fixed at RTL freeze, declared at commit 2a4656c, from the
synthesis of that commit (build/cmd/reports/2_1_floorplan.txt, written by
``make outline`` on commit 2a4656c): 99,760 cells, whose scan-inserted
netlist holds 15,916.4 um2 of standard cells. The die is the 1.6:1
rectangle that chip integration places. It adds 3.456 um on the west and
east sides, where the pins stand, and 2.16 um on the south and north sides.
The tracks start at the die's corner, so both margins are whole steps of the
grid on which rows, sites and the M1 to M4 tracks repeat (0.432 um across,
2.16 um up), and the die takes the core's own aspect, 1.5984. The block has
no power ring, because its grid takes power from the chip's bumps on M9. The floorplan takes the fixed
core from flow/settings/floorplan.tcl and reports the rule's outline beside
it. The floorplan check holds the starting utilization within one point of
53% and the die's aspect within 0.2% of 1.6. After the freeze, an RTL change
needs a reason from a report, a review or a failing test.

=======================  ========================  ===========
Quantity                 Value                     Rule
=======================  ========================  ===========
Core area                (15,916 + 17,135) / 0.53  62,361 um2
Core                     315.900 x 197.640 um      1.6:1, rows and sites
Die                      322.812 x 201.960 um      1.6:1, track grid
Die area                 65,195 um2                at most 66,947 um2
Starting utilization     52.94%                    53%
=======================  ========================  ===========

Rounded to pairs of rows and to the site width, the core holds 62,434 um2.

8.2 Placement of units
----------------------

The vector store runs along the north edge as four mirrored pairs (MY and
R0), whose pin edges face a shared channel. That channel holds the first
selection level, so 1,024 bits become 512 within 20 um of the pins. The
second level sits at the middle of the row, with the lanes and accumulators
in the band below. The window macros run along the south edge as four pairs
(R180 and MX), with their pins toward the band. The pixel ingest, difference
unit and region accumulator sit at the west edge at mid-height, and the
vector ingest at the north-west corner. The solver, cadence matcher and
result unit sit at the east end, and the registers and crossings in the
south-east corner.

8.3 Pins
--------

The pins are placed by edge as the table shows. Signals route on M1 to M7.

======  =====================================================================
Edge    Pins
======  =====================================================================
West    ``pix_*`` (lower half), ``vec_*`` (upper half), ``clk``, ``rst_n``
East    ``res_*``
South   AHB ports, ``hclk``, ``hresetn``, ``irq``, scan ports, east of the
        window macros
======  =====================================================================

9 Power grid
============

The grid uses M1 and M2 follow-pins, M5 and M6 straps that also reach the
macros' M4 pins, and an M8 and M9 mesh that carries the block's power pins.
Static IR drop is at most 3% per rail at the typical corner with each macro
at its full-rate power. The feed points stand for the chip's bumps at a 50 um
pitch per rail, each a landing on the M9 straps under its bump, which the
chip must provide. The macro rows draw 2 to 3.6 W/mm2 over their own
footprint against a block average of about 1.5 W/mm2, so the grid is denser
over them, and the window pairs are spread along the south edge so that no
50 um feed cell carries more than about 4 mW.

10 Threshold voltage
====================

The base uses RVT and LVT cells, with SLVT only where repair needs it. SLVT
stays at or below 35% of cells at both revisions, and the base aims at 25% to
leave room for the raise.

11 ECO
======

The raise to 1.188 GHz is taken by timing ECO rounds on the routed base
database: resizing, Vt swaps within the cap, buffering and legalizing moves,
with at most 3% of the base database's instances added or moved over all
rounds (about 3,400 of run 17's 114,439 cells). Resizes and Vt swaps of the
same footprint move nothing. Registers keep their masters through repair; the
rounds' registers move swaps those at the ends of the paths under the margin
to their SLVT twins, whose footprint and pin shapes are the same, so that no
wire changes, and a hold move follows it in the same round. RTL, floorplan, macros, pins, power grid and
clock tree stay frozen, and each round is proved equivalent to the frozen
netlist.

The base's own ECO stage (``make eco``) and each round of the raise work
the same way. The routed database is extracted in a session of its own,
since extraction changes the wires of the database that it reads and a
database routed again after it failed (run 19). Repair then runs on that
SPEF: slew and capacitance, setup by moves that keep nets whole, and hold.
Every cell that keeps its footprint is locked while the new and resized
cells are legalized. The nets whose pins changed or moved, and the signal
nets of the cells beside them (the router's pin access of a cell depends on
its neighbours), are routed again, globally in that session and in detail in
a session without timing views, with the nets of the cells that repair
swapped or resized, whose wires repair removes.

12 Verification and sign-off
============================

The Python reference model is bit-exact for the region sums, the cadence
scores and lock, and the fitter's fixed point. It writes the stimulus and the
expected results that the self-checking testbench reads. The testbench runs
are listed in the design review document with the findings that they cover.
The sustained workload runs a 64 x 64 raster per channel with full
1,020-vector fields and prints the throughput and fit-time figures that the
specification's goals read.

Sign-off is the installed ``signoff`` command with the configuration in
``signoff/cmd.toml``. The block is flat, so its timing at sign-off is its
flat timing. The project's own scripts cover the scan shift through every
chain, the four-state reset simulation, the SLVT share, the idle ratio, the
starting utilization and, for the ECO, the disturbance.

13 Size
=======

The plan's estimate was about 48,000 instances. The first synthesis of the
full RTL gave 126,799 cells at LANES = 4. Forming the prediction once per
word and folding the y terms once per block row brought the fitter from
84,036 to 53,619 cells at LANES = 2, which ships because it comes nearest the
estimate and still meets the 20 us bound (section 3.2). The re-pipelining
for 841.7 ps then added carry-save and piecewise adders. The planned size is
therefore about 100,000 cells at LANES = 2, and the netlist of the frozen RTL
holds 99,760. The current RTL synthesizes to 105,695 cells (31,907.0 um2
with the macros, run 38). The window and the cadence matcher hold 5,594
register bits against 3,907 in the frozen RTL
(clock branch reports): the eight read lanes' L and C sums (1,208 bits), the
scoring queue of 16 places, the lanes' controls and tags, the message
register and the global sums in the window, and the lock rings, the input
register and the scoring pipeline in the matcher. The table
compares the plan's estimate of each unit with the synthesized netlist of
run 08 (commit c9bbcb1, 97,806 cells), without the macros.

===========================  ========  ========  ===========
Unit                         Estimate  Cells     Area (um2)
===========================  ========  ========  ===========
Difference unit              4,000        4,704        736.6
Region accumulator           1,500        1,105        165.4
Window and cadence matcher   8,000       19,025      2,742.6
Vector ingest                3,000        3,785        697.3
Read network                 3,000        3,001        400.3
Prediction and fit control   (lanes)      6,719      1,074.9
Fitter lanes (2)             12,000       9,950      1,273.9
Row sums and fold            5,000       11,999      1,627.9
Solver                       6,000       28,306      3,705.9
Result                       2,000        6,304      1,225.8
Registers and crossings      2,500        2,848        378.8
===========================  ========  ========  ===========

The units that exceed their estimate most do so for the reasons below.

- The solver keeps every determinant, cofactor and quotient of the exact
  solve to the last bit. It holds 29% of the cells.
- The cadence matcher keeps 17 lock states and their scores for each of the
  eight channels.
- The row sums and fold are carry-save and piecewise for 841.7 ps, and the
  accumulators keep a second set of resolved sums for the drain (design
  review R6).
- The result unit holds a waiting packet for each channel beside the one
  presented (design review R3).
- Two lanes in place of four halve the lanes' own count. The prediction and
  fit control is shared by the lanes and is listed apart.

Placement adds repair buffers (98,428 placed cells in run 08), and the
tree, hold repair and routing bring the base database to about 114,000
(run 17). The specification's size check takes the planned size of 96,000
cells and lets the synthesized netlist hold 1.5 times that.
