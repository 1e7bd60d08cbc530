.. ===========================================================================
.. design_review.rst : review findings of the plan and their coverage
.. ===========================================================================

===============================
Droitwich-CMD design review
===============================

1 Findings
==========

The plan was reviewed against the requirements before design work, by
working concrete cases through it. The table lists each fault found, its
severity, the fix now in the plan and the specification, and the testbench
run or flow run that covers it. Testbench runs are named by their
``+test=`` argument. Every testbench run named here passes at commit
8163a96, on the RTL and, in sign-off's gate simulation, on the synthesized
and final netlists of run 15. In run 15 the sign-off IR check (R8) passes
with 1.23% drop on VDD and 1.03% on VSS, and the four-state run on the
routed netlist (R5) passes.

=====  ===================================================  ========  ==========================================  ======================
ID     Failing case                                         Severity  Fix                                         Covered by
=====  ===================================================  ========  ==========================================  ======================
R1     A write in the first ``hclk`` cycle after            High      Both resets are synchronous inputs. The     ``rst_h``, ``rst_clk``
       ``hresetn`` is acknowledged while a synchronized               register file takes ``hresetn`` directly,
       reset still holds the register file, and is lost.              and the stream readies fall with the first
       ``pix_tready`` stays high for cycles after                     stage of the ``rst_n`` tree and rise after
       ``rst_n`` falls.                                               its last.
R2     ``hresetn`` alone after an odd number of writes      High      Four-phase request and acknowledge, idle    ``rst_cdc``
       returns a toggle request to 0. The ``clk`` half                at reset in each half, with unreset held
       sees a new request and loads reset values, which               data.
       disables every channel.
R3     Dropping the oldest result while its first beat is   Medium    A presented packet always completes,        ``stall``
       presented changes TDATA without a handshake or                 except across ``rst_n``. A newer packet
       leaves a packet without its last beat.                         overwrites the channel's waiting one and
                                                                      sets the overwritten flag.
R4     A channel disabled while its fit is queued has its   High      Configuration latched per channel at the    ``enable``
       clock gated, the fit never ends, and its next                  field's first vector. Queued fits always
       vector holds ``vec_tready`` low for all channels.              finish. Disabled channels' beats are
                                                                      accepted and discarded.
R5     1,020 vectors fill words 0 to 254, but a 256-word    Medium    A pass reads only the words written, and    ``fit``, four-state
       pass feeds the unwritten word 255 to the lanes.                lane terms at and beyond n are zero.        run
R6     At two lanes the fit time leaves out the pipeline    Medium    The schedule counts the drain, and the      ``workload``
       drain: 21,760 cycles, 19.1 us, leave about 190                 accumulators keep a second set of
       cycles before the 20 us bound.                                 resolved sums.
R7     On a 64 x 32 raster a field is 16,384 cycles, while  Medium    The sustained raster is 64 x 64 per         ``workload``
       full vector fields need 21,700 to 29,900, so the               channel, over 30,000 cycles per field.
       workload measures back-pressure, not steady state.
R8     One window pair draws 5 mW in a 50 um feed cell,     Medium    Feed points on the M9 straps under each     ``ir_floorplan`` flow
       about 3.4% static drop before the logic nearby.                bump, a denser grid over the macro rows,    stage, ``signoff`` ir
                                                                      and window pairs spread along the south
                                                                      edge.
=====  ===================================================  ========  ==========================================  ======================

2 Second review
===============

A second review of the plan found the four cases below. Each held for the
plan and is fixed in the specification.

=====  ===================================================  ========  ==========================================  ======================
ID     Failing case                                         Severity  Fix                                         Covered by
=====  ===================================================  ========  ==========================================  ======================
C1     After ``rst_n`` alone the ``clk`` copy of the        High      When ``rst_n`` ends the ``clk`` half        ``rst_clk``
       configuration returns to defaults and no transfer              requests the configuration, and the
       follows, so every channel stays disabled.                      register file sends its current values.
C2     After a static field the threshold is 0, so a pan    High      The first pass of a field accepts every     ``fit``, model test
       rejects every vector, the matrix is singular and               vector, the mean residual is over all
       the fitter never recovers.                                     vectors, later thresholds have a floor,
                                                                      and a singular matrix keeps the previous
                                                                      parameters and flags the fit.
C3     The two paths count fields on their own, so a reset  Medium    ``pix_tuser`` and ``vec_tuser`` carry the   ``smoke``, ``rst_clk``
       between a field's first pixel and first vector                 source's field number, which the result
       pairs motion of field k with cadence of field k+1.             beats report.
C4     Region sums and window slots in SRAM survive reset,  Medium    Each region's first segment in a field      ``rst_clk``, ``enable``,
       so stale sums are added and the matcher can                    overwrites its entry, a field is complete   ``cadence``
       lock to an old programme.                                      only when all its regions are final, and a
                                                                      per-channel valid-field count, cleared by
                                                                      reset and enable, withholds scoring until
                                                                      ten fields are written.
=====  ===================================================  ========  ==========================================  ======================

3 Faults found later
====================

The faults below were found during implementation, each by a test or a
check that failed. Each is fixed.

=====  ===================================================  ========  ==========================================  ======================
ID     Failing case                                         Severity  Fix                                         Covered by
=====  ===================================================  ========  ==========================================  ======================
F1     During a hold-off the first vector waits in the      Medium    The settings travel with each beat from     ``fit_holdoff``
       input buffer and took the fit settings when it left            the port register.
       it, so a write made after its transfer still
       applied to its field.
F2     Placement buffering left all eight ``scan_out``      High      The stitching script gives each chain its   ``check-scan``
       ports on the RTL's one tie net, so chains 0 to 6               own output net and removes the tie.
       could not be observed.
F3     Timing-driven placement upsized 177 flip-flops       High      The scan swap maps every drive strength to  floorplan check
       before the scan swap, which took only the x1                   the scan flip-flop of the same strength.
       strength, so they were on no chain.
F4     ``res_tready`` reached the result arbiter, its       Medium    A slot moves only onto an empty bus, so     ``stall``; timing not
       grant and the beat registers' clock gates through              ``res_tready`` drives only the output       yet routed
       four levels of logic, against the port rule, and               registers beside the pins (commit
       missed setup by 247 ps at the slow corner (run 15).            9c2b131).
=====  ===================================================  ========  ==========================================  ======================


4 Clock tree review
===================

The clock tree of the plan's section 6.2 was reviewed from the requirements
and the plan alone before it was built, by working the cases below through
its levels with the wire and cell delays of the ASAP7 views at SS and FF.
The table gives each finding, the change made to the design and the run or
report that covers it. The tree stage writes reports/4_1_tree.txt, with the
latency by level, branch and gate count, the port registers by interface,
each macro's lead, the clock-pin slew and the worst enable path of each
gate level.

=====  ===================================================  ========  ==========================================  ======================
ID     Failing case                                         Severity  Fix                                         Covered by
=====  ===================================================  ========  ==========================================  ======================
T1     OCV at SS. Two registers in different branches       High      Every branch starts at the root buffer,     tree stage report;
       share the clock path only to the point where their             and the levels below it are equal in cell   ``signoff`` slack
       branches part. With the builder's tree that point              and wire, so about 310 ps is unshared and
       lay about 700 ps above the registers, and 5%                   costs about 30 ps. Registers of one
       late against 5% early on that path cost 70 ps of               region share down to the region driver.
       every cross-branch setup path.
T2     Enable of a unit gate at the root. Its register is   Medium    The enable register stays on the ungated    tree stage report
       placed by its logic, up to 160 um from the gate,               branch at the registers' latency, and
       and its path is timed against the gate's early                 repair buffers its wire. The trial tree
       clock (about 140 ps), so it loses the whole tree               left +106 ps before repair.
       below the gate.
T3     Enable of a synthesis gate at the gate level. The    Medium    The gate level sits two stages above the    tree stage report;
       registers behind its logic are clocked a region                leaves, not at the root, so the loss is     ``signoff`` slack
       stage and a leaf stage later than the gate.                    about 140 ps. The trial tree's worst
                                                                      enable path missed by 80 ps before repair.
T4     A macro clocked with the registers needs hold        High      Each macro pin has a leaf buffer of its     tree stage report;
       buffers on all its inputs (fakeram hold about                  own, one gate-level stage early, for a      ``signoff`` slack
       50 ps). A lead pays again as setup on the register             lead of 30 to 55 ps. The level is set for
       file's write data, one of run 17's failing groups.             each macro in the settings.
T5     Port-register skew at 841.7 ps. The budgets count    High      Each interface's port registers are         tree stage report;
       from the mean arrival, and the specification                   clustered into leaves of their own at the   ``signoff`` clocks
       allows 42 ps about it at every corner. Registers               common depth. Open: in the trial tree the
       on light branches arrive early.                                pixel registers arrived 51 ps before the
                                                                      mean at SS.
T6     Clock-pin slew at SS. A leaf that spreads its        Medium    At most 16 registers within 30 um a leaf,   tree stage report;
       registers over 60 um or more slewed past 60 ps in              and larger leaves of a big synthesis gate   ``signoff`` clocks
       run 15.                                                        get a larger buffer. The trial tree's
                                                                      worst was 47.5 ps at SS.
T7     Idle power. With the gates below the root, every     High      The gates stand at the root, so the whole   ``check-idle``
       channel's branch ran at idle, and the builder's                gated tree stops at idle. The ungated
       delay chains on the ungated branch cost 1.8 mW of              branch has no delay cells. Idle power must
       run 15's 5.55 mW.                                              fall to about 2.9 mW (section 6.4).
T8     Balance. Branches that are pruned to the regions     Medium    Every branch builds its whole H-tree, with  tree stage report
       they use drive lighter nodes and arrive early (up              a region driver in every region.
       to 40 ps on the trial tree).
T9     Outline. Chip integration places the die, which      Medium    The die is the 1.6:1 rectangle around the   floorplan check (CI);
       was 324.54 x 206.28 um (1.573:1) around a core of              core, to 0.2%, with the die area at most    run 19 floorplan
       1.598:1.                                                       66,947 um2 (plan, section 8.1).
T10    Track grid. The tracks start at the die's corner,    High      Both margins are whole steps of the grid    run 19 detailed route
       so a margin of 2.599 um put rows and macros off the            of rows, sites and M1 to M4 tracks          (no violation)
       M2 and M4 tracks, and routing stopped with no                  (0.432 um across, 2.16 um up).
       access to the vector store's pins (run 18).
T11    ECO count. The plan counted the ECO's 3% on the      Low       3% of the base database's instances         plan, section 11
       first estimate (about 1,440 instances), a third of             (about 3,400 of run 17's 114,439).
       what the base database allows.
T12    Mutant 19 holds the fitter's clock-gate enable       Medium    Open. With the gate held open, a hash of    ``check-idle`` only;
       high, so the gated fitter clock runs in every                  every output on every clk and hclk edge     mutant survives
       cycle. No port shows it, and the bench may observe             equals the real design's in all twelve
       ports only (sign-off's design check refuses a probe            bench runs, on the frozen RTL and on the
       or a bind inside the block).                                   idle-gating RTL, so only idle power shows
                                                                      it.
T13    The window's same-address forwarding                 Low       The ``enable`` run ends with case           ``enable``
       (``cmd_window.sv`` line 548) is taken only when a              ``window_restart``: twelve fresh starts 37
       channel starts afresh while its tenth field is                 to 48 cycles after a disabled start, two
       still being scored. It was never reached.                      of which take the branch.
T14    Extraction changes the wires of the database that    High      Each ECO stage and round extracts in a      run 20 ECO stage
       it reads. Run 19's ECO stage extracted and then                session of its own on a database saved
       routed again: 3.5 million violations and a                     before, and routes a database that was
       segmentation fault, and again in a new session.                never extracted.
T15    The router's pin access of a cell depends on its     Medium    The signal nets of the cells within 1 um    run 20 ECO stage
       neighbours. On run 19's database the ECO's routing             of an added, resized or moved cell are
       stopped with DRT-1231 on a register beside new                 routed again too.
       cells.
T16    Each tree buffer's output net shares the buffer's    High      Nets are renamed apart from instances       run 20 ECO stage
       name, so the SPEF's nodes of the tree nets were                before extraction in every stage. The flow  report (before
       read as pins of the buffers and dropped (STA-1652).            then read run 19's routed slack as          figures)
       The flow read run 19's routed setup as -22.3 ps                sign-off did: -39.75 ps, hold -8.13 ps.
       where sign-off read -39.8 ps.
T17    The tree-stage repair on placement estimates can     Medium    Setup is repaired again on global-route     run 20 global route
       stop early (run 20: 1,400 iterations, 2,377                    parasitics (grt.tcl), with a 20 ps margin.
       endpoints left in its margin), and global routing
       then read -243.9 ps.
T18    Mutant 21 holds bit 30 of window macro 3's write     Low       None needed. With W/4 and H/4 at most ten   argument only; mutant
       data at 0. The bit is bit 30 of a slot's                       bits each (interface specification,         survives
       same-parity count.                                             section 5.1), a region's count stays below
                                                                      2^20 and the global entry's below 2^24, so
                                                                      the bit is 0 in every legal write.
                                                                      Sign-off's proof cuts the macro out.
T19    Mutant 95 drops the reset of the fit accumulator's   Low       None needed. During reset the fitter gate   scratch runs with
       finish stage. A reset that lands during a fit's                is open and the stage clears within three   short resets; mutant
       hand-off leaves a stray finish.                                clk edges, so a reset of the specified      survives
                                                                      eight cycles or more (interface
                                                                      specification, section 7.1) hides it.
                                                                      Scratch runs with resets of one or two
                                                                      cycles fail the bench with a motion
                                                                      mismatch.
T20    Repair times the nets that it changes on placement   Medium    The base's ECO stage repairs setup to a 40  run 21 ECO stage
       estimates until they are routed again. On run 20               ps margin, the rounds to 20 ps.
       these read 16 to 25 ps better than the routed
       wires: the ECO stage's sizing ended at +3.2 ps and
       sign-off read -21.6 ps, and round 1 at 841.7 ps
       ended at -22.8 ps and routed at -38.7 ps.
T21    A dont_touch register also holds its data and scan   Medium    The rounds hold the clock nets and the      run 20 ECO round 2
       pins. The rounds held every clock sink so, and                 buffers that drive them, keep registers
       round 2's buffering stopped on a scan input                    and gates from resizing by dont_use on the
       (RSZ-3006); the flags stayed in the saved database.            sequential masters, and clear the flags of
                                                                      the round before.
T22    Registers that load behind synthesis gates on the    High      Every register that holds its state while   run 21
       ungated branch feed registers behind unit gates, so            every channel idles is clocked behind its
       the launch comes 88 to 170 ps after the capture:               unit's gate (idle gating note). The
       run 20's window sums missed by 21.6 ps at 877 ps               ungated branch keeps 229 bits and 8
       and the cadence's sums by 38.7 ps at 841.7 ps,                 synthesis gates.
       beyond what sizing can recover. The ungated branch
       also held 845 register bits and most of the idle
       power.
T23    The ungated branch's port registers arrive early     High      Closed for both revisions. The tree stage   run 22 sign-off,
       once routed. Idle gating left the branch 770                   routes the block globally and balances      timing group; run 23
       registers spread over the die, so its delay is                 each port leaf to the clock's mean plus 8   sign-off, both
       mostly wire, which the tree stage estimates on M5.             ps at SS on global-route parasitics, by     revisions (clocks)
       Routed, run 21's clk port registers came 53.6 ps               sizing leaf and gate-level buffers and
       before their mean at SS (43.85 ps allowed), where              with balancing buffers
       the tree stage had them within 30 ps. Read again on            (flow/port_balance.tcl, 300f8c4). Run 23
       run 21, the ungated branch's port registers came 18            (run 22's tree): 40.7, 27.6 and 28.1 ps at
       to 32 ps earlier against the mean than estimated,              SS, TT and FF against 43.85 ps; its ECO
       most of it on the wire from the region drivers to              revision 40.7, 27.7 and 28.1 ps against
       the gate level.                                                42.085 ps; 3.1 and 1.3 ps to spare at SS
                                                                      (T24).
T24    The port balance sizes leaves down to BUFx2 and      Medium    Closed on run 25 for both revisions. Since  run 25 sign-off with
       reads them at the tree stage on global-route                   flow 9a5ac7f the ECO stage, final report    the record, both
       parasitics, which the later stages move. In run 22             and rounds read the routed parasitics       revisions; run 25
       u_vec_in.write_address[6], chain 0's first                     before the SDC (flow/routed.tcl). From      record, sections 3, 8
       register, traced and balanced to +7.0 ps from the              release 1.1 the base's ECO stage sizes the  and 9
       mean on its BUFx2 leaf, came 41.0 ps after the mean            clk port leaves again on the routed wires,
       at SS at sign-off; and an input path into                      one corner per session (flow/eco_ports.sh,
       u_result.res_tuser, whose leaf was sized down,                 P3), and the rounds keep the tree. Run
       missed hold by 1.5 ps at FF while the flow's final             25's sign-off reads the worst clk port
       report read +4.2 ps. The flow's ECO stage, final               register at 24.6, 23.9 and 26.6 ps at SS,
       report and rounds read the SDC before the SPEF, so             TT and FF on the base (40.7, 27.6 and 28.1
       every port delay counted from arrivals on placement            ps in release 1.0), and 24.7, 23.9 and
       estimates. The trace also misses a chain's new last            26.7 ps on the ECO revision: within the 30
       register after the scan restitching                            ps aim, 17.4 ps inside 42.085 ps at SS.
       (u_window.g_channel[7].phys[0], nearer the mean                Hold at FF +4.1 and +4.5 ps. The trace now
       than 27 ps).                                                   finds the chains' last registers after
                                                                      restitching (259, as sign-off counts). The
                                                                      1.1 release run, run 26, repeated it.
=====  ===================================================  ========  ==========================================  ======================


5 Release 1.1 plan review
=========================

The plan's section on release 1.1 (port registers balanced on the routed
wires, and the ECO routes' DRT-1231 pins) was reviewed from the
requirements, the plan and the records of release 1.0. Three findings held
and changed the plan. The table gives each with its fix and the run that
covers it. Run 25 is the development build of release 1.1 (runs 25 and 25e
in the run table).

=====  ===================================================  ========  ==========================================  ======================
ID     Failing case                                         Severity  Fix                                         Covered by
=====  ===================================================  ========  ==========================================  ======================
P1     A pin without access cannot yet be found before      High      The pin list stays, as a generated file.    runs 25 and 26: the
       routing. Every stopped attempt of runs 20 to 23                flow/eco_dr.sh writes the pins given to     ECO stage and rounds
       had passed the router's own pin-access step and                each route's last attempt, and              1 to 3 each routed in
       stopped in its third iteration, on unchanged cells             scripts/eco_dr_pins.sh writes               one attempt in both;
       outside the 1 um reach that the stage routes                   flow/settings/eco_dr_pins.txt from those    run 26 is the 1.1
       again, so a pin-access step run alone repeats a                files, naming the runs. Run 25's pins       release run
       step that did not flag them. Run 23's retries and              are diagnosed in its record (section 6),
       a pin-access step of about 9 minutes before each               runs 34 and 35's in section 1 of run 35's
       of the four routes would take ``make signoff`` to              record. A prediction or a full reroute
       23,269 s, over six hours.                                      replaces the list only once a run shows
                                                                      that it works within the budget.
P2     The first 1.1 release run fails the record check.    Medium    The development build, run 25, is signed    run 25 ``--record``,
       ``make signoff`` holds each main figure within 2%              off with ``--record`` for both revisions,   both revisions; run
       of runs/signoff.csv. The ECO revision's                        and runs/signoff.csv is committed before    26's record check
       disturbance is 52 cells in 108,307, so 2% is about             the release run.                            passed, 20 of 20 and
       one cell, and a new base moved it from 76 to 52                                                            21 of 21
       cells in release 1.0.
P3     Leaf sizes set in the corner sessions would escape   Medium    The corner sessions only read arrivals and  run 25 ECO stage
       the ECO stage's change tracking. The stage records             choose sizes, which they write to a file    (placement check,
       each cell's master and place and each net's                    (flow/eco_ports.sh). flow/eco.tcl applies   moves report); run 25
       signature on load, locks the cells that match and              them after its record and before the        sign-off routing and
       routes again only nets whose signature changed. A              parasitics are read, then legalizes the     clocks checks, both
       leaf resized before that record stays locked at                resized leaves and routes their nets with   revisions
       the old cell's origin with the old wires.                      its other changes.
=====  ===================================================  ========  ==========================================  ======================

6 Window review
===============

The plan's window section (section 7.1: eight macros shared by entry, a
scoring queue over all channels and eight read lanes) was reviewed from the
requirements, the plan and the interface before its layout, with the cases
worked through a cycle-level model of the sequencer. One finding
changed the design, six changed the documents, and the bound of 400
cycles held in every case (worst case about 273 cycles).

=====  ===================================================  ========  ==========================================  ======================
ID     Failing case                                         Severity  Fix                                         Covered by
=====  ===================================================  ========  ==========================================  ======================
W1     Eight channels complete together and channel 0's     High      A start afresh clears f and v at once and   ``enable``
       scoring is eighth in the queue. Channel 0 starts               the lock states after the scorings of the   (``window_restart``,
       afresh 20 cycles later. Clearing its lock states               channel's earlier fields: a clear entry     ``window_restart8``)
       then gets ahead of the queued scoring, which loses             follows them in the queue. The physical
       two lock events; a scoring dropped instead is never            slots run on through a start afresh, so
       scored, and one that reads the physical slots                  the queued scorings read their own
       after they restart at 0 takes the new field's                  windows (interface 3.5 and 5.3).
       counts.
W2     Eight channels at x = 3 on a region row's last       Medium    The plan counts at most 12 + T/4 finals,    plan section 7.1
       line, then x = 4 with ``pix_tlast``: 16 finals in              two per channel from segments cut to one
       16 cycles, against the plan's 8 + T/4.                         beat, and restates the figures (259, 269,
                                                                      284 cycles).
W3     A scoring with 14 finals in its window takes 63      Medium    The bound is derived as one sum from the    plan section 7.1
       cycles to its cadence state, against the plan's                queue's wait to the cadence state.
       55.
W4     The queue formula gives 9.38 at T = 0, since it      Low       The formula takes max and floor, so at      plan section 7.1
       uses a negative count of free cycles.                          most eight scorings wait or run.
W5     A scoring runs up to 400 cycles after completion,    Low       Interface 5.3 states that the cadence       interface 5.3
       so a CAD_ENTER copy in mid-field reaches the                   settings are those of the copy when each
       scoring of the field before it, against "applies               scoring runs.
       from the channel's next field".
W6     A packet formed while its channel's newest field is  Low       Interface 6.1 names the newest field        interface 6.1
       still queued pairs that field's number with the                whose cadence state is formed.
       state before it.
W7     The requirements give one 256x64 per channel; the    Low       Section 7.1 states that the eight macros    plan section 7.1
       plan shares the eight macros by entry without                  are the requirements' eight, shared by
       saying so.                                                     entry so that a scoring reads all eight.
=====  ===================================================  ========  ==========================================  ======================
