================================================================
Run 23: the ECO stage reads the routed parasitics before the SDC
================================================================

1 Cause, read on run 22
=======================

Run 22's timing sign-off missed hold at FF by 1.5 ps on one input path, ``res_tready`` into
``u_result.res_tuser``, in both modes, while the flow's final report had read +4.2 ps as the worst
hold (run 22's record, section 5). The SDC counts each interface's port budget from the register
nearest the clock's mean arrival, which the sign-off tool's SDC helper (``at_mean_arrival``) chooses
when the SDC is read. The flow's ECO stage (flow/eco.tcl), its final report (flow/fill.tcl) and the
ECO rounds loaded a database with ``load_checkpoint``, which reads the SDC on placement estimates,
and read the SPEF only after it. On run 22's final database that way of reading put the path at
+20.3 ps (input delay counting from 267.3 ps), a session with both corners that reads the SPEF
first at -0.06 ps (247.0 ps), and a session with the FF libraries alone, as sign-off times each
corner, at -1.52 ps (245.5 ps).

2 The change
============

Flow commit 9a5ac7f adds flow/routed.tcl, whose ``load_routed`` reads or extracts a routed
database's parasitics first and the SDC after them. The ECO stage, the final report, and the ECO
rounds' moves, timing and final views use it; the stages before them, and their stamps, are
unchanged. On run 22's final database a session loaded this way read the path at -0.06 ps (both
corners), which is inside the ECO stage's 10 ps hold margin. With both corners loaded the helper
still chooses one reference register for both, where sign-off chooses one for each corner; the
1.5 ps by which the two readings differed on this path is covered by that margin, and the flow's
own figures stay estimates against sign-off's.

Run 23 is run 22 from its routed database (5_2_route.odb of flow 38ebe77, whose stamps make found
unchanged) through the ECO stage, fill, the final views and GDS of flow 9a5ac7f, on eight threads.

3 ECO stage and routing
=======================

==============================================  ================  ================
ECO stage (flow's reading, ps)                  Run 22            Run 23
==============================================  ================  ================
before repair: setup SS / FF                    -23.56 / +150.52  -23.56 / +173.90
before repair: hold SS / FF                     +6.02 / -28.39    +6.49 / -28.39
setup repair ends at (margin 40)                +28.9             +28.9
hold buffers                                    176               177
cells added / resized / swapped                 335 / 26 / 90     337 / 26 / 90
nets routed again (changed, beside)             739, 5,346        743, 5,365
detailed routing attempts (DRT-1231)            3                 3
detailed routing time (s)                       3,731             3,903
final, setup SS / FF                            +0.86 / +149.02   +5.21 / +173.69
final, hold SS / FF                             +23.32 / +4.16    +23.33 / +4.21
==============================================  ================  ================

The readings before repair differ from run 22's only where the SDC's reference register moved:
setup at FF reads 23.4 ps better and hold at SS 0.5 ps; the final setup at SS differs by 4.4 ps,
from that and from the ECO stage's routing. The ECO-stage routing stopped twice on
DRT-1231, a pin without an access point (``u_diff.g_channel_state[6].height4[0]``'s D, then the SI
pins of ``u_vec_path.u_fit_ctrl.word[6]`` and ``u_result.cadence_q[5][0]``), and flow/eco_dr.sh
routed again with those pins named; the third attempt ended with 0 violations, peak 19.9 GB.

A session with the FF libraries alone that reads the SPEF before the SDC (not a flow stage) read
the final database's worst hold at +4.22 ps (``u_region_acc.r1_comb_count[0]``, a register path) and
``res_tready`` into ``u_result.res_tuser`` at +11.16 ps. The base's two hold rows were removed from
signoff/pending before its sign-off.

Stage times: extraction 37 s, ECO stage 421 s, ECO routing 3,903 s, final 321 s, picture 3 s,
GDS 15 s; 78 minutes from the routed database. The stages before it are run 22's (record, section 4).

.. image:: img/r23_final.png
   :width: 600

4 Sign-off
==========

``signoff run signoff/cmd.toml --record -j 7`` on cores 8 to 14, 52 minutes, wrote runs/signoff.csv:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1734 s
   PASS  clocks       16 of 16 items passed, 2693 s
   PASS  drc          3 of 3 items passed, 2569 s
   PASS  lvs          7 of 7 items passed, 765 s
   PASS  ir           2 of 2 items passed, 2248 s
   PASS  mutants      2 of 2 items passed, 2682 s
   SIGNOFF PASS cmd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================================  ===============  ===============
Figure (sign-off)                                  Run 22 (timing)  Run 23
=================================================  ===============  ===============
setup, func, SS / TT / FF (ps)                     +0.9 / +146.7    +5.2 / +144.7
                                                   / +173.5         / +176.4
setup, shift, SS / TT / FF (ps)                    +462.2 / +602.5  +462.0 / +602.3
                                                   / +680.6         / +680.5
hold, both modes, SS / TT / FF (ps)                +22.7 / +11.9    +23.1 / +15.2
                                                   / -1.5           / +4.2
``clk`` port registers from the mean, SS / TT /    41.0 / 27.8 /    40.7 / 27.6 /
FF (ps, bound 43.85)                               28.1             28.1
``hclk`` port registers, SS (ps, bound 100)        74.8             74.8
clock-pin slew at TT (ps, limit 60)                58.7             58.9
mean ``clk`` arrival, SS / TT / FF (ps)            411.0 / 320.0 /  411.0 / 320.0 /
                                                   269.1            269.1
IR drop, VDD / VSS (% of 0.7 V)                    ..               1.23 / 1.19
power on the workload at TT (mW, estimate)         ..               121.3
DRC, router violations                             ..               0, 0
mutants caught, all / control                      ..               28 of 30 / 19
                                                                    of 20
=================================================  ===============  ===============

Hold at FF is +4.2 ps in both modes, on the register path that the flow's final report and the FF
session above named (``u_region_acc.r1_comb_count[0]``); ``res_tready`` into ``u_result.res_tuser``
no longer leads. The port registers pass at every corner with 3.1 ps to spare at SS, the worst still
``write_address[6]`` (451.7 ps against the mean of 411.0 ps). The power and IR figures rest on the
SRAM macros' typical-only views and are estimates. Placed standard cells: 108,307; wire 777.0 mm,
1,176,853 vias.

Endpoints that the raise to 841.7 ps must fix: a session with the SS libraries alone that reads the
SPEF before the SDC (not a flow stage) read the worst setup at +5.21 ps in ``func``, as sign-off did,
and 19 endpoints with less than 35 ps of slack at 877 ps. The ECO revision's rounds found 534 under
their 20 ps margin at 841.7 ps (runs/r23_eco_rounds.rst).

5 What follows
==============

- The tree stage's trace of port paths (flow/cts.tcl) runs before the tree stage restitches the scan
  chains by leaf (flow/scan_order.tcl), so the registers that become the chains' first after the
  restitching are not among its port registers. Run 22's worst port register,
  ``u_vec_path.u_vec_in.write_address[6]``, takes its SI from ``scan_in[0]`` on run 22's final
  database (read in an OpenROAD session, from the fan-in of its pins), that is, it is chain 0's first
  register. The trace should run after the restitching, and the port balance judge every register
  of a leaf that holds a port register; in run 23 the margin at SS is 3.1 ps at 877 ps and would be 1.4 ps at 841.7 ps.

  Correction, from the readings in run 24's record (section 6): ``write_address[6]`` is chain 0's
  first register on the placed database as well, the restitching keeps each chain's first register,
  and the trace finds it. The register that the trace misses is chain 0's new last register
  (``u_window.g_channel[7].phys[0]``). ``write_address[6]``'s lateness comes from its BUFx2 leaf,
  which the stages after the tree stage moved from +7.0 ps to +40.7 ps with no cell of its path
  changed.
