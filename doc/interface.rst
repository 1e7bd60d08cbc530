.. ===========================================================================
.. interface.rst : ports, registers and results of Droitwich-CMD
.. ===========================================================================

=================================
Droitwich-CMD interface
=================================

1 Overview
==========

Droitwich-CMD receives luma for eight genlocked channels on a pixel stream and
block motion vectors for the same channels on a vector stream. It returns, for
every field of every enabled channel, one result packet that holds the fitted
global motion (a six-parameter affine model) and the film cadence state. All
data processing runs on ``clk``. The register file runs on ``hclk``, which is
asynchronous to ``clk``.

Numbers in this document are decimal unless written as ``0x`` hexadecimal.
Signed values are two's complement. ``floor`` and ``trunc`` mean rounding
towards minus infinity and towards zero.

2 Ports
=======

2.1 Port list
-------------

The block has the ports below. Every input is registered next to its pin and
every output is driven from a register next to its pin, with two exceptions.
The AHB-Lite address-phase inputs pass the address decode before their first
register, so that a read needs no wait state, and ``scan_out`` is the last
register of its chain.

=================  =====  =====  ===========================================
Port               Dir    Width  Function
=================  =====  =====  ===========================================
``clk``            in     1      Video clock, 1.14 GHz (1.188 GHz after ECO)
``rst_n``          in     1      Video clock domain reset, active low, sync
``pix_tvalid``     in     1      Pixel stream valid
``pix_tready``     out    1      Pixel stream ready
``pix_tdata``      in     48     Four 12-bit luma samples (section 3.1)
``pix_tid``        in     3      Channel of the beat
``pix_tuser``      in     9      Start of field and field number
``pix_tlast``      in     1      Last sample of a line
``vec_tvalid``     in     1      Vector stream valid
``vec_tready``     out    1      Vector stream ready
``vec_tdata``      in     32     One block vector (section 4.1)
``vec_tid``        in     3      Channel of the beat
``vec_tuser``      in     9      First vector of a field and field number
``vec_tlast``      in     1      Last vector of a field
``res_tvalid``     out    1      Result stream valid
``res_tready``     in     1      Result stream ready
``res_tdata``      out    128    Result beat (section 6)
``res_tid``        out    3      Channel of the result
``res_tuser``      out    1      First beat of a packet
``res_tlast``      out    1      Last beat of a packet
``hclk``           in     1      AHB-Lite fabric clock, 500 MHz
``hresetn``        in     1      Fabric clock domain reset, active low, sync
``hsel``           in     1      AHB-Lite slave select
``haddr``          in     8      Byte address
``htrans``         in     2      Transfer type
``hwrite``         in     1      Write
``hsize``          in     3      Transfer size
``hwdata``         in     32     Write data
``hready``         in     1      Bus ready (previous transfer complete)
``hreadyout``      out    1      Slave ready
``hresp``          out    1      Slave response (0 OKAY, 1 ERROR)
``hrdata``         out    32     Read data
``irq``            out    1      Interrupt, active high, level
``scan_en``        in     1      Scan shift enable
``scan_in``        in     8      Scan chain inputs
``scan_out``       out    8      Scan chain outputs
=================  =====  =====  ===========================================

2.2 Streams
-----------

All three streams follow the AMBA AXI4-Stream rules. A transfer takes place
in a cycle in which TVALID and TREADY are both high. The block never lowers
``res_tvalid`` and never changes ``res_tdata``, ``res_tid``, ``res_tuser`` or
``res_tlast`` while ``res_tvalid`` is high and ``res_tready`` is low, except
across ``rst_n`` (section 7.1).

``pix_tready`` is high in every cycle outside reset. The pixel path never
stalls. ``vec_tready`` is low only in the hold-off case of section 4.4 and in
reset.

2.3 Scan
--------

``scan_en`` selects shift in every scan flip-flop and opens every clock gate.
Chains 0 to 6 hold ``clk`` registers and chain 7 holds ``hclk`` registers.
``scan_in[k]`` feeds chain k and ``scan_out[k]`` is its last register. In
functional mode ``scan_en`` is held low. The RTL drives ``scan_out`` low, and
the chains are stitched after placement.

3 Pixel path
============

3.1 Pixel beat
--------------

Each beat carries one sample position of one channel. The samples are
unsigned 12-bit luma.

=============  ===========================================================
Bits           Content
=============  ===========================================================
[11:0]         ``cur``, the current sample
[23:12]        ``prev``, the same-parity sample one frame back
[35:24]        ``above``, the opposite-parity sample above
[47:36]        ``below``, the opposite-parity sample below
=============  ===========================================================

``pix_tuser[0]`` marks the first beat of a field of channel ``pix_tid``, and
``pix_tuser[8:1]`` then carries the source's field number. ``pix_tuser[8:1]``
is not read on other beats. ``pix_tlast`` marks the last sample of a line.
Beats of different channels may be interleaved in any order.

3.2 Position and regions
------------------------

Each channel has a position (x, y). The first beat of a field is at (0, 0).
Each later beat is at x + 1 on the same line, or at (0, y + 1) after a beat
with ``pix_tlast``. The raster is W samples by H lines (RASTER register), both
multiples of 4, the same for all channels, and at least 16 by 16.

The raster is divided into a 4 x 4 grid of regions. Region column c covers
x from c * W/4 to (c + 1) * W/4 - 1, and region row r covers y from r * H/4
to (r + 1) * H/4 - 1. The region index is 4 * r + c. A beat with x >= W or
y >= H is outside the raster and is discarded, as is every beat of a channel
that is not in a field (no first beat seen since reset or since the channel
was disabled).

3.3 Metrics
-----------

For each beat inside the raster two flags are formed:

- ``sp_hit``: \|cur - prev\| > TH_SP (same-parity difference).
- ``comb_hit``: (cur - above) * (cur - below) > TH_COMB, where the product is
  a signed 25-bit value and TH_COMB is unsigned.

3.4 Segment counts and region sums
----------------------------------

Within a line, the beats of one region column form a segment. A segment ends
on its beat with x = (c + 1) * W/4 - 1, or earlier on a beat with
``pix_tlast``. At its end the segment's counts of ``sp_hit`` and of
``comb_hit`` are added into the region entry {channel, region}. A region's
first segment in a field replaces its entry instead. On the last line of a
region row (y = (r + 1) * H/4 - 1) the updated entry is final for the field.
An entry holds two 32-bit sums: the same-parity count ``m`` and the comb
count ``k``.

Updates to the same entry in consecutive cycles are applied in order, so a
sum never loses a segment.

3.5 Ten-field window
--------------------

Each enabled channel has a field counter f, counting completed fields from
0, and a valid-field count v from 0 to 10. A field is complete when its
region 15 becomes final after all its other regions have become final in it.
The final sums of regions 0 to 15 of a field are written into slot
s = f mod 10 of the channel's window, together with a global entry (index 16)
whose ``m`` and ``k`` are the sums over the 16 regions. On completion f and v
advance (v saturates at 10), and the window is scored.

A field that ends early (a new first beat before region 15 is final) is not
complete. Its slot is overwritten by the next complete field.

Every complete field is scored once, with the window as it stood at its
completion. Fields are scored one at a time in the order in which they
complete, over all channels, so a channel's fields are scored in order. The
cadence state of every complete field is formed within 400 ``clk`` cycles of
its completing beat, at any field length and interleaving that sections 3.1
to 3.4 allow.

Reset, and a start afresh (section 5.3), clear f, v and the channel's lock
states.

3.6 Cadence scores
------------------

Scoring runs only when v = 10. For each of the 17 entries (16 regions and the
global entry) let m_j and k_j be the sums in slot j, j = 0 to 9. With

- M = sum of m_j, and L_p = sum of m_j over j mod 5 = p (p = 0 to 4),
- K = sum of k_j, and C_q = sum of k_j over j mod 2 = q (q = 0, 1),

the seven phase scores are exact signed integers (at most 42 bits), compared
with the unsigned thresholds of section 3.7 as integers:

=======  ==============  ================================================
Phase    Pattern         Score
=======  ==============  ================================================
0 to 4   3:2, phase p    S_p = 5 * (M - 5 * L_p)
5, 6     2:2, phase q    S_(5+q) = 8 * (K - 2 * C_q)
=======  ==============  ================================================

A 3:2 phase scores high when the two same-parity differences that it expects
to be repeats are small. A 2:2 phase scores high when the five fields that it
expects to pair with their predecessor show little combing. The best phase is
the one with the highest score, the lowest index on a tie.

3.7 Lock
--------

Each channel has 17 lock states, one for each entry, each holding a lock flag,
a phase (0 to 6) and a counter. The global entry uses the thresholds
CAD_ENTER and CAD_EXIT, and the region entries use CAD_ENTER / 16 and
CAD_EXIT / 16 (shifted right by 4). Let B be the best phase and S_B its score.
After each scoring of a channel, for each entry:

- Unlocked, S_B >= enter threshold, B = stored phase: counter + 1.
- Unlocked, S_B >= enter threshold, B differs: phase = B, counter = 1.
- Unlocked, S_B below the enter threshold: counter = 0.
- Unlocked and the counter, after the step above, is at least
  LOCK_CTRL.enter: locked, counter = 0.
- Locked, score of the stored phase >= exit threshold: counter = 0.
- Locked, score below the exit threshold: counter + 1.
- Locked and the counter, after the step above, is at least LOCK_CTRL.exit:
  unlocked, counter = 0, and the phase stays as stored.

The reported phase of an entry is its stored phase when locked, and B when
unlocked. The reported position is the place of the newest field (slot s) in
the pattern: (s - P) mod 5 for a 3:2 phase P, and (s - (P - 5)) mod 2 for a
2:2 phase. Position 0 is the repeated field (3:2) or the second field of a
frame (2:2), whose comb against the field before it is low. When v < 10 the phase reads 7 and the position 0.

A change of a channel's global lock flag sets IRQ_STATUS.lock for the channel,
except the clearing by ``rst_n`` (section 5.4). The clearing of a locked
channel's states when it is enabled afresh is such a change.

4 Vector path
=============

4.1 Vector beat
---------------

=========  ===================================================================
Bits       Content
=========  ===================================================================
[11:0]     vx, signed horizontal component, quarter-pel
[23:12]    vy, signed vertical component, quarter-pel
[31:24]    conf, unsigned confidence, 0 means no weight
=========  ===================================================================

``vec_tuser[0]`` marks the first vector of a field of channel ``vec_tid``, and
``vec_tuser[8:1]`` then carries the source's field number. ``vec_tuser[8:1]``
is not read on other beats. ``vec_tlast`` marks the last vector of a field. A
beat may carry both. Beats of different channels may be interleaved in any
order.

4.2 Fields
----------

A field's vectors arrive in raster order of 32 x 32 blocks (32 x 64 for a
progressive frame), 60 to a row. Vector i of a field is at column
i mod 60 and row i div 60, and the fit uses the centred block coordinates
x = (i mod 60) - 30 and y = (i div 60) - 8.

A first vector starts a field. It latches the channel's enable and the fit
settings (FIT_CTRL, FIT_FLOOR) for that field. Vectors 0 to 1019 are stored.
Later vectors of the same field are discarded and set the overrun flag. The
vector with ``vec_tlast`` ends the field, and its count n (1 to 1020) is the
number of stored vectors. A first vector that arrives before the previous
field's last vector abandons the previous field, which gives no result. Beats
of a channel that is not in a field, and all beats of a field whose channel
was disabled at its first vector, are accepted and discarded.

4.3 Fit
-------

An ended field of an enabled channel is queued for fitting. Fits run one at a
time in the order in which their fields ended, and a queued fit always
finishes, whatever the channel enables do meanwhile.

Each channel keeps six parameters, signed 24-bit with 12 fractional bits: a0,
a1, a2 for vx and b0, b1, b2 for vy. They are zero after reset, and a field
that starts afresh (section 5.3) is fitted from zero, even where the fit of
the channel's previous field finishes after its first vector. A fit makes P
passes (FIT_CTRL.passes + 1). Pass j uses the threshold T_j:

- T_1 = 65535, so the first pass accepts every vector.
- T_(j+1) = max(FLOOR, min(65535, floor(R_j * K_fit / (16 * n)))), where R_j
  is the residual sum of pass j and K_fit is FIT_CTRL.scale.

For each vector i < n of pass j, with the parameters as they stand before the
pass:

- px = a0 + a1 * x + a2 * y, and py = b0 + b1 * x + b2 * y (exact).
- e = \|vx * 4096 - px\| + \|vy * 4096 - py\|.
- r = min(65535, floor(e / 4096)).
- The vector is accepted when r <= T_j. Its weight w is conf when accepted
  and 0 otherwise.

The pass forms thirteen exact sums over i < n:

==========  ==============  ==========  ==============  ==========  ==========
Sum         Term            Sum         Term            Sum         Term
==========  ==============  ==========  ==============  ==========  ==========
S1          w               Sxx         w * x * x       Sv          w * vy
Sx          w * x           Sxy         w * x * y       Sxv         w * x * vy
Sy          w * y           Syy         w * y * y       Syv         w * y * vy
Su          w * vx          Sxu         w * x * vx      R           r
Syu         w * y * vx
==========  ==============  ==========  ==============  ==========  ==========

Every sum fits a signed 40-bit accumulator without overflow. With

::

        | S1  Sx  Sy  |          | Su  |          | Sv  |
    G = | Sx  Sxx Sxy |,    U =  | Sxu |,    V =  | Sxv |
        | Sy  Sxy Syy |          | Syu |          | Syv |

the solve computes D = det(G) exactly. If D = 0 the parameters stay as they
are and the fit's singular flag is set. Otherwise, for each parameter,
N is the determinant of G with the parameter's column replaced by U (a0, a1,
a2) or V (b0, b1, b2), and the new value is trunc(N * 4096 / D), saturated to
the signed 24-bit range. The accepted count of the pass is the number of
vectors with r <= T_j.

After the last pass the channel's result packet is formed (section 6).

4.4 Hold-off
------------

A field's vectors are written to its channel's vector store while the fit of
the previous field of the same channel may still read it. When the first
vector of channel c arrives while a fit of channel c is queued or running, the
block takes that vector and at most three beats behind it, and ``vec_tready``
is then low until that fit has finished its last read. Vectors of other
channels wait behind it. In normal video this never happens, because
a channel's next field starts more than a millisecond after its last vector.

4.5 Fit time
------------

From the last vector of a field to its result packet presented on
``res_tvalid`` the fit takes at most 8 + P * (ceil(n / LANES) + 8 + 160)
cycles when no other fit is queued. With eight channels ending together the
last result is presented within 20 us at the clock of either revision.

5 Configuration and status
==========================

5.1 Register map
----------------

The registers below sit on ``hclk``. Every register is 32 bits wide and is
accessed by word transfers only. Bits not listed read 0 and ignore writes.
Addresses from 0x34 to 0xFC read 0 and ignore writes.

=======  ===============  ======  ============  ================================
Offset   Name             Access  Reset         Fields
=======  ===============  ======  ============  ================================
0x00     ID               RO      0x434D4401    Block identifier and revision
0x04     CHAN_EN          RW      0x00000000    [7:0] channel enables
0x08     RASTER           RW      0x021C0780    [11:2] W / 4, [27:18] H / 4
0x0C     TH_SP            RW      0x00000010    [11:0] same-parity threshold
0x10     TH_COMB          RW      0x00000100    [23:0] comb threshold
0x14     CAD_ENTER        RW      0x00001000    [31:0] lock enter threshold
0x18     CAD_EXIT         RW      0x00000400    [31:0] lock exit threshold
0x1C     LOCK_CTRL        RW      0x00000025    [3:0] enter count, [7:4] exit
                                                count
0x20     FIT_CTRL         RW      0x00003003    [1:0] passes - 1, [15:8] scale
                                                K_fit, 4 fractional bits
0x24     FIT_FLOOR        RW      0x00000004    [15:0] threshold floor
0x28     STATUS           RO      0x00000000    [7:0] global lock per channel,
                                                [8] configuration not yet
                                                applied in ``clk``
0x2C     IRQ_STATUS       W1C     0x00000000    [7:0] lock change,
                                                [15:8] result overwritten
0x30     IRQ_ENABLE       RW      0x00000000    [15:0] enables of IRQ_STATUS
=======  ===============  ======  ============  ================================

RASTER bits [1:0] and [17:16] read 0, so W and H are multiples of 4. The
reset value is 1920 x 540. A LOCK_CTRL count of 0 acts as 1. ``irq`` is high
while any bit of IRQ_STATUS AND IRQ_ENABLE is set, one ``hclk`` cycle after
the bit is set.

STATUS[8] reads 1 from the data phase of a write to any register from CHAN_EN
to FIT_FLOOR until the ``clk`` domain holds a copy that includes it, and while
a request of the ``clk`` domain after its reset (section 7.1) is not yet
answered.

5.2 AHB-Lite transfers
----------------------

A transfer is taken when ``hsel``, ``htrans[1]`` and ``hready`` are high.
``htrans[0]`` is not decoded, so SEQ and NONSEQ act alike and BUSY acts as
IDLE. Every OKAY transfer has no wait state. A transfer with ``hsize`` other
than 2 (word) or with ``haddr[1:0]`` not zero gets a two-cycle ERROR response
and has no effect.

A write takes effect at the end of its data phase. A read returns the
register's value as it stands at the end of its address phase, except that a
read whose address phase coincides with the data phase of a write to the
same register returns the value that the write gives the register (for
IRQ_STATUS, its value after the clear). So a write followed at once by a
read of the same register returns the new value. A write to IRQ_STATUS clears
the bits written as 1. When a status event sets a bit in the same cycle, the
bit ends set.

5.3 Configuration transfer
--------------------------

The ``clk`` domain works from its own copy of CHAN_EN to FIT_FLOOR. A write
to any of these registers starts a transfer of the whole set into ``clk``
when no transfer is in flight, and otherwise marks one to follow. The
transfer is a four-phase request and acknowledge. Each unit takes the copy
at its own field boundaries: the pixel path at a channel's first beat of a
field, the vector path at a channel's first vector of a field, and the
cadence thresholds and counts when each scoring runs, which is at most 400
``clk`` cycles after its field completes (section 3.5). A change in
mid-field therefore applies from each channel's next field in the two
paths, and to every scoring that runs after the copy.

When no transfer has been in flight for the 8 ``hclk`` cycles before a
write, its transfer completes and STATUS[8] reads 0 within 7 ``hclk`` cycles
of the end of the write's data phase, with ``clk`` at its ``func`` period.

A channel that was disabled at its previous field start and is enabled at its
next one starts afresh, as each path sees it at its own field starts. The
pixel path then clears the channel's f and v at its first beat of the field,
and its lock states after the scorings of its earlier complete fields, which
still run with the windows of their completion (section 3.5). The vector
path clears the channel's fit parameters at its first vector of the field,
so that the field is fitted from zero (section 4.3).

5.4 Status transfer
-------------------

The ``clk`` domain sends the global lock flags and its pending events (lock
change, result overwritten) to ``hclk`` by a second four-phase transfer. The
``clk`` domain repeats this transfer continuously, so STATUS[7:0] follows each
global lock flag, and an event sets its IRQ_STATUS bit, within 40 ``hclk``
cycles, also after a reset of either domain alone. ``rst_n`` clears the lock
flags without a lock event. An event is sent once and sets its IRQ_STATUS bit
on arrival. Events that occur while a transfer is in flight are merged into
the next one.

6 Results
=========

6.1 Packet
----------

A fit's packet has two beats. Both carry the channel on ``res_tid``.
``res_tuser`` is high on the first beat and ``res_tlast`` on the second.

Beat 0:

=========  ===================================================================
Bits       Content
=========  ===================================================================
[23:0]     a0
[47:24]    a1
[71:48]    a2
[95:72]    b0
[119:96]   b1
[127:120]  Motion field number, from ``vec_tuser[8:1]`` of the field's first
           vector
=========  ===================================================================

Beat 1:

=========  ===================================================================
Bits       Content
=========  ===================================================================
[23:0]     b2
[33:24]    Accepted count of the last pass
[43:34]    Vector count n
[44]       Fit valid: the last pass's D was not zero
[45]       Singular: some pass of the fit had D = 0
[46]       Overrun: the field had more than 1020 vectors
[47]       Overwritten: an earlier packet of this channel was lost
[55:48]    Cadence field number, from ``pix_tuser[8:1]`` of the newest of
           the channel's complete fields whose cadence state is formed
[58:56]    Global phase (7 when v < 10)
[61:59]    Global position
[62]       Global lock
[63]       Cadence valid (v = 10 at that field)
[127:64]   Region r at bits [64 + 4r + 3 : 64 + 4r]: {lock, phase}
=========  ===================================================================

The cadence fields hold the channel's newest cadence state when the packet is
formed. Until the state of the channel's first complete field after reset or
enable is formed, they read as a state with v < 10 and field number 0: every
phase 7, every position, lock and valid bit 0 (bits [127:48] =
0x7777777777777777_0700).

6.2 Order and overwrite
-----------------------

A formed packet waits in the channel's slot until it is presented. Each
channel has one waiting slot besides the packet on the bus. A packet whose
first beat has been presented always completes, except across ``rst_n``
(section 7.1). A new packet for a channel whose slot is full replaces the
waiting one, sets the overwritten flag in the new packet, and sets
IRQ_STATUS.overwritten for the channel. Packets of one channel leave in field
order. The order between channels is free.

7 Resets
========

7.1 ``rst_n``
-------------

``rst_n`` is synchronous to ``clk`` and lasts at least 8 ``clk`` cycles.
``pix_tready`` and ``vec_tready`` are low from at most 2 cycles after the
first edge that samples ``rst_n`` low until at most 8 cycles after the first
edge that samples it high, and they fall before any register behind them is in
reset. Beats taken before they fall are lost with the rest of the data in
flight. ``res_tvalid`` is low from at most 4 cycles after the first edge that
samples ``rst_n`` low until the reset ends, also within a packet or while
``res_tready`` is low, and that packet is lost. A consumer that is not reset
with ``rst_n`` takes the next beat with ``res_tuser`` high as the start of a
packet. The reset clears every register of the ``clk`` domain, including its
configuration copy. Fits, packets and window contents are lost, and the
window's valid-field counts restart.

When ``rst_n`` ends, the ``clk`` domain requests the configuration. The
register file then sends its current values, so a reset of ``clk`` alone
restores the configuration with no register write. Until the copy arrives the
channels read as disabled. STATUS[8] reads 1 until the copy arrives.

7.2 ``hresetn``
---------------

``hresetn`` is synchronous to ``hclk`` and lasts at least 2 ``hclk`` cycles.
It returns every register to its reset value. The ``clk`` domain keeps its
configuration copy and its processing, and status events that were not yet
sent stay pending. An AHB transfer whose address phase is in the first
cycle after ``hresetn`` ends is taken.

7.3 Transfers across a reset
----------------------------

A reset of one domain alone ends or repeats the transfer in flight between the
clocks, and never starts a configuration transfer of its own except the
request of section 7.1. A configuration transfer interrupted by ``hresetn``
delivers either the values before the reset or nothing. Either reset may be
asserted in any cycle of a transfer.
