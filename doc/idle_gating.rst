.. ===========================================================================
.. idle_gating.rst : clock branch of each register at idle
.. ===========================================================================

===============================
Droitwich-CMD idle clock gating
===============================

1 Design
========

Every ``clk`` register of the block hangs either on the ungated branch of the
clock tree or below one of the designed gates (``cmd_clock_gate``) at the
root, as the implementation plan describes in section 6. With every channel
idle the designed gates are closed, so the idle standard-cell power is that of
the trunk, the ungated branch and the cells on it. On the frozen RTL the
ungated branch carried 845 register bits and 104 synthesis gates with 6,863
bits behind them, because those registers were written on ``clk`` although
they hold their state while the block idles.

On the current RTL the ungated branch carries only what must run while every
channel idles:

- the reset stages of the top and of each unit
- the gate-enable registers
- the port registers that take the pixel and vector streams, the beat stage
  of the difference unit, the vector skid buffer and both stream readies
- the ``clk`` half of the configuration and status crossings

Everything else runs on its unit's gated clock. The result unit and the
vector ingest (``cmd_vec_in``) have a unit gate of their own, and the fitter
control and the vector store read stages run on the fitter clock (``gclk``).

2 Gate timing
=============

A designed gate takes its enable from a register, so the gated clock has an
edge only when the inputs of that register were true one cycle before. A
register can therefore move behind the gate when every cycle in which it
loads, or in which its next state differs from its state, follows a cycle in
which one of the enable's inputs is true. Each enable register is set while
its unit's local reset is asserted, so the gated registers see every reset of
two cycles or more.

A unit cannot see its input valid a cycle early by itself. Each unit that
feeds another therefore gives the next state of its output valid register as
a signal of its own, and the receiving unit adds it to its gate enable. The
table lists these signals.

======================  =====================  ===============  ==============================
Signal                  From                   To               Next state of
======================  =====================  ===============  ==============================
``seg_next``            difference unit        region acc.      ``seg_valid``
``final_next``          region accumulator     window           ``final_valid``
``field_start_next``    difference unit        window           ``field_start_valid``
``score_next``          window                 cadence matcher  ``score_valid``
``cad_next``            cadence matcher        result unit      ``cad_valid``
``fit_next``            fitter control         result unit      ``fit_valid``
``push_next``           vector ingest          fitter control   ``push_valid``
======================  =====================  ===============  ==============================

Each unit holds a gate check, an assertion on ``clk`` that its enable is high
in every cycle in which one of its gated registers can load. The bench's
Verilator build evaluates these assertions in every run, and a failed one
fails the run.

3 Registers
===========

The table gives each group of register bits that the frozen RTL clocked on
the ungated branch, either straight from ``clk`` (direct) or through a
synthesis gate (behind), with its decision. The counts come from the clock
branch report of the frozen RTL. The register names and lines are those of
the current RTL, so where a register of the frozen RTL is gone, its row names
the registers that now hold its role. The window's scoring queue takes the
place of ``score_pending_q``, and its lane read stages that of
``held_word_q``. The cadence matcher's word stages are gone, because the
window hands over each entry's window sums, and their rows name the
matcher's token stages instead.

============  ============================================  ======  ======  =================  ====================================================================================
Unit          Registers                                     Direct  Behind  Decision           Reason (line)
============  ============================================  ======  ======  =================  ====================================================================================
top           ``rst_*`` reset stages                        4       0       stays on ``clk``   Reset reaches every gate enable (cmd_top.sv:77)
top           ``pix_ready_q``                               1       0       stays on ``clk``   Pixel ready at the port (cmd_top.sv:99)
every unit    Local reset stages and gate enables           13      0       stays on ``clk``   Open the gates and see reset (cmd_diff.sv:133)
u_diff        ``channel_gate_en_q``                         8       0       stays on ``clk``   Channel gate enables (cmd_diff.sv:151)
u_diff        ``port_valid``, ``port_*``                    1       61      stays on ``clk``   Loads from the pins (cmd_diff.sv:88, 95)
u_diff        ``in_valid``, ``in_*``                        1       61      stays on ``clk``   Loads on ``port_valid``, whose cause is at the pins (cmd_diff.sv:104)
u_diff        ``enable_prev_q``                             8       0       ``unit_clk``       Loads only on ``in_valid`` (cmd_diff.sv:316)
u_diff        ``p1_valid`` to ``p3_valid``, ``seg_valid``   4       0       ``unit_clk``       Enable adds ``p3_valid`` (cmd_diff.sv:392, 559)
u_diff        ``start_valid_q``                             9       0       ``unit_clk``       Already in the enable (cmd_diff.sv:588)
u_region_acc  ``r1_valid``, ``r1_*``                        1       31      ``unit_clk``       Enable adds ``seg_next`` (cmd_region_acc.sv:91, 97)
u_region_acc  ``r2_valid``, ``w1_valid``, ``final_valid``   3       0       ``unit_clk``       Follow ``r1_valid`` (cmd_region_acc.sv:128, 190)
u_window      ``w1_valid``, ``w1_*``                        1       79      ``unit_clk``       Enable adds ``final_next`` (cmd_window.sv:93, 99)
u_window      Queue pointers and count                      2       0       ``unit_clk``       Follow ``w1_valid`` (cmd_window.sv:245)
u_window      Field counters, numbers, physical slots       232     0       ``unit_clk``       Enable adds ``field_start_next`` (cmd_window.sv:134, 147, 155)
u_window      ``queued_q``, ``clear_*_q``                   16      0       ``unit_clk``       Enable adds ``w1_valid``, ``field_start_valid`` (cmd_window.sv:278, 373)
u_window      Read sequencer and lane controls              42      19      ``unit_clk``       Load while a scoring runs (cmd_window.sv:384, 408, 443, 452)
u_window      Macro input registers                         24      64      ``unit_clk``       Follow finals and lane reads (cmd_window.sv:489, 499)
u_window      Lane tags, ``entry_valid``, ``entry_*``       5       91      ``unit_clk``       Enable has the lane tags (cmd_window.sv:543, 692, 700)
u_cadence     ``in_valid``, ``in_*``                        1       92      ``unit_clk``       Enable adds ``entry_next`` (cmd_cadence.sv:98, 106)
u_cadence     ``post_valid``                                13      0       ``unit_clk``       Follow ``in_valid`` (cmd_cadence.sv:133)
u_cadence     ``cad_valid``, ``lock_global``, pulses        17      0       ``unit_clk``       Enable adds ``post_valid[6]`` (cmd_cadence.sv:456, 485)
u_result      Input registers                               2       262     ``unit_clk``       New gate, enable adds ``fit_next``, ``cad_next`` (cmd_result.sv:94, 102)
u_result      ``cadence_q``                                 0       640     ``unit_clk``       Loads on ``cad_valid_q`` (cmd_result.sv:125)
u_result      Waiting slots, ``overwritten_pulse``          16      2,048   ``unit_clk``       Load on ``fit_valid_q`` (cmd_result.sv:173, 180, 190)
u_result      Grant and bus registers                       21      256     ``unit_clk``       Enable has the slots and ``res_tvalid`` (cmd_result.sv:215, 254)
u_vec_in      ``vec_tready``, ``port_valid``, ``port_*``    2       79      stays on ``clk``   Loads from the pins (cmd_vec_in.sv:70, 76)
u_vec_in      Skid buffer and its pointers                  7       316     stays on ``clk``   Loads on ``port_valid``, whose cause is at the pins (cmd_vec_in.sv:104, 131)
u_vec_in      Head beat, channel state, ``pack``            113     1,119   ``unit_clk``       New gate, enable has the skid fill (cmd_vec_in.sv:195, 201, 276, 314)
u_vec_in      Store write and push stages                   2       188     ``unit_clk``       Load on the head beat (cmd_vec_in.sv:329, 338, 344)
u_vec_read    Every register                                9       640     ``gclk``           Reads come only while the sequencer is busy (cmd_vec_read.sv:40, 63)
u_fit_ctrl    Queue, its pointers, ``queued``               18      392     ``gclk``           Enable adds ``push_next`` (cmd_fit_ctrl.sv:116, 134)
u_fit_ctrl    Sequencer, word walk, coordinates             58      153     ``gclk``           Load while the sequencer is busy (cmd_fit_ctrl.sv:197, 286, 334)
u_fit_ctrl    Solve requests, final and fit result          2       248     ``gclk``           Enable has ``final_pending`` (cmd_fit_ctrl.sv:454, 486, 493)
u_cdc         Configuration copy, its handshake             168     0       stays on ``clk``   Loads with the synchronized request (cmd_cdc.sv:184)
u_cdc         Status half                                   22      24      stays on ``clk``   The status is sent continuously (cmd_cdc.sv:219, 230, 237)
Total                                                       845     6,863
============  ============================================  ======  ======  =================  ====================================================================================

The configuration copy is the largest group left on the ungated branch. Its
load condition is the output of the request synchronizer, so a gate enable
one cycle ahead would have to come from the synchronizer's first stage or
cost the crossing a cycle. Both change the crossing's checked structure or
its timing, so the copy stays on ``clk``.

The current RTL also holds the register groups below, which the frozen RTL
did not have. Each runs below a designed gate, none on the ungated branch.

============  ==================================================  ===================================  ================  ==============================
Unit          Registers                                           Content                              Clock             Line
============  ==================================================  ===================================  ================  ==============================
u_diff        ``seen``                                            Regions with a segment in the        ``channel_clk``   cmd_diff.sv:355
                                                                  current field, per channel
u_window      ``final_mask``                                      Regions 0 to 14 final in the         ``unit_clk``      cmd_window.sv:162
                                                                  current field, per channel
u_window      ``queue_*_q``                                       Sixteen queued completions and       ``unit_clk``      cmd_window.sv:257
                                                                  clears
u_window      ``job_*_q``, ``unread_q``                           The two latest scorings, unread      ``unit_clk``      cmd_window.sv:397, 408, 762
                                                                  fields per channel
u_window      ``lane_phase_q``, ``lane_parity_q``                 Each lane's L and C sums             ``unit_clk``      cmd_window.sv:574
u_window      ``global_*_q``, ``message_*_q``                     Global entry's sums, message         ``unit_clk``      cmd_window.sv:655, 666, 676
                                                                  register
u_cadence     ``*_th_q[1]``, ``*_count_q[1]``                     Second set of thresholds and counts  ``unit_clk``      cmd_cadence.sv:188
============  ==================================================  ===================================  ================  ==============================

4 Results
=========

The idle gating was made on the RTL of commit 3061ea5, which run 21 took
through the flow. The table compares the ungated branch of the frozen RTL,
of that RTL and of the current RTL, each from the clock branch report of its
synthesis netlist (scripts/clock_branches.py, runs/clock_branches/). The
current RTL's column is run 30's synthesis.

=====================================  ===========  ===========  ==========
Ungated ``clk`` branch                 Frozen RTL   3061ea5      Run 30
=====================================  ===========  ===========  ==========
Register bits, direct                  845          229          229
Synthesis gates                        104          8            8
Register bits behind those gates       6,863        541          541
Designed gates beside it at the root   13           15           15
=====================================  ===========  ===========  ==========

Over all branches the RTL of 3061ea5 has 4,596 register bits clocked
straight from a port or a designed gate (frozen RTL 4,594) and the frozen
RTL's 288 synthesis gates with 17,050 bits behind them, and ``make synth``
gives 99,727 cells against 99,756. Run 30's synthesis of the current RTL has
4,631 register bits clocked straight from a port or a designed gate and 423
synthesis gates with 18,370 bits behind them. Every register that it adds
to the RTL of 3061ea5 lies below the gate of the window, the cadence
matcher or a difference channel (section 3). The ``hclk`` branch is the
same in all three.

The results below were measured on the RTL of 3061ea5, not on the current
RTL.

The bench (``signoff run --only design,bench``) passes its 12 runs with the
same fit time as the frozen RTL (17,620 ns), and no gate check fails. With
``field_start_next`` taken out of the window's enable, the window's gate check
fails in 9 of the 12 runs.

The mutant run (``signoff run --only design,bench,mutants``) passes with 28
of 30 mutants caught over all modules and 19 of 20 in control logic. Its
survivors are the three of the last recorded run: 19 (the fitter's gate
enable stuck at 1), 21 and 95. Mutant runs leave the assertions out, so an
enable stuck at 1 shows at no port.

On the synthesis netlist of that RTL, the gate-level simulation
(``signoff run --only gatesim``) passes all 12 runs from three random starts
and from all ones. Its final-netlist half was not run with these results,
because that RTL had no final database yet. The four-state reset check
(scripts/reset_xcheck.py) passes on the same netlist, and ``res_tvalid`` is
known 5.26 ns after time zero against 4.00 ns on the frozen RTL, because the
result unit's gate opens one cycle into reset.

The placed and routed results of that RTL, among them its idle ratio, the
timing of the new enables and the clock tree with two more branches, are
those of run 21 and its record. The crossings check was not run with the
results of this section.
