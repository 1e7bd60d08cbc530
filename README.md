# Droitwich-CMD

Droitwich-CMD is the global-motion and cadence detector of a sixteen-channel
broadcast transcoder. One block serves eight genlocked 1080i or 1080p60 luma
channels. It counts field differences over a 4 x 4 region grid, scores a
ten-field window against the 3:2 and 2:2 cadences with lock hysteresis, and
fits a six-parameter affine motion model to each field's 1,020 block vectors
in up to four outlier-rejecting passes. It is a flat ASAP7 block with 17 SRAM
macros, to be signed off at 1.14 GHz and raised to 1.188 GHz by timing ECO.

![Routed block, run 17](runs/img/r17_final.png)

The picture shows the routed block of run 17: vector store macros along the
north edge, window macros along the south edge, registers coloured by unit
(solver red, fold orange, lanes olive, cadence blue, result light blue,
difference unit green) and combinational cells light grey.

**The block is not signed off.** The first full pass (run 15) is routed
with no router violation, streamed to GDS and run through `signoff` in
`func` and `shift`. The verdict is SIGNOFF FAIL: 25 checks pass, and
slack, clocks and electrical fail. The RTL froze at commit 2a4656c with the
changes that run 15 called for, and the outline is fixed from its netlist.
Run 17 takes the frozen RTL through the flow of commit 7ac63b5: at global
route it reads -162.4 ps of setup and -11.7 ps of hold (flow estimates),
against -272.3 ps and -40.4 ps for run 15 at the same stage. It is routed
with no router violation and streamed to GDS, without the ECO stage. Its
sign-off had not ended at this commit; of the checks ended, slack (-149.2 ps
of setup at SS, -13.3 ps of hold at FF), electrical (3 pins over the slew
limit, `scan_in[7]` without a port buffer) and rtl (two registers through
seven that synthesis merged) fail.

## Targets and results

The table compares the specification's targets with the latest figures.
Layout and sign-off figures come from run 17: the RTL at its freeze
(2a4656c), placed by the flow of fc69143, the tree of 43caa96 and the
repair, routing and GDS of 7ac63b5, without the ECO stage. Its sign-off run
had not ended at this commit: the IR drop, power figure, clocks and routing
checks and the verdict are still those of run 15 (RTL of bfb7d48, signed off at 8163a96).
The block is flat, so its sign-off timing is its flat timing. Runs are
listed in runs/runs.rst, and the record of runs 16 and 17 is
runs/r16_frozen_rtl.rst.

| Target | Specification | Result | Source |
|---|---|---|---|
| Clock, base revision | 877 ps at SS, 5% OCV | setup WNS -149.2 ps, TNS -27.5 ns, 989 endpoints at SS; met at TT and FF and in `shift` (run 15: -247.4 ps, 1,519 endpoints) | run 17, signoff slack |
| Clock, ECO revision | 841.7 ps | not started | |
| Hold | >= 0 at every corner | -13.3 ps at FF (25 endpoints, -0.054 ns), both modes; met at SS and TT (run 15: -22.7 ps, 80 endpoints) | run 17, signoff slack |
| Throughput | 1,000 samples per 1,000 cycles | 1,000 | bench, workload run |
| Fit time, eight channels | <= 20 us | 17.6 us at 877 ps | bench, workload run |
| Starting utilization | 53% | 52.94% on the netlist at RTL freeze | commit 2a4656c, `make outline`; run 15: 52.98% |
| Outline | 1.6:1 | fixed at RTL freeze: core 315.9 x 197.6 um (1.598), die 324.5 x 206.3 um | commit ddd91b9 |
| Routing layers | M1 to M7 | routed on M2 to M7, 0 overflow, 0 router violations, 794 mm, 1,234,973 vias | run 17 |
| Static IR drop | <= 3% per rail | 1.23% VDD, 1.03% VSS, static, at 125 mW | run 15, signoff ir |
| Power | macros 3.5, 2.5 and 2.0 mW each at full rate | 125.0 mW on the workload at TT: standard cells 17.6 mW, macros 57.4 mW by their typical Liberty plus the specification's 50 mW | run 15, signoff power |
| SLVT share | <= 35% | 2.29% of 114,439 cells | run 17, `make check-vt` |
| Idle power | <= 15% of full load | 26.3% (idle 5.84 mW, workload 22.21 mW, TT, final netlist and SPEF): miss | run 17, `make check-idle` |
| Size | 48,000 (estimate), 96,000 (ceiling) | 99,760 synthesized at RTL freeze, 114,439 final standard cells (8,747 hold buffers) | run 17 |
| Scan | 8 chains, 7 on `clk`, 1 on `hclk` | 21,637 registers on 8 chains, shift simulation passes on the final netlist | run 17, `make check-scan` |
| Reset, four-state | no unknown control output | 8 of 8 control outputs known after both resets, final netlist | run 17, `make check-xreset` |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 caught | run 15, signoff mutants |
| Coverage | 90% lines and branches | 100.0% of lines, 99.8% of branches, 8 lines waived with reasons | commit 8163a96, `make coverage` |
| DRC, LVS | kit deck clean, beyond stock classes | pass; pass (metal and vias traced to the pins, the kit has no LVS deck) | run 17, signoff drc and lvs |
| Sign-off | SIGNOFF PASS | not ended at this commit; of the checks ended, slack, electrical and rtl fail and 16 pass (run 15: SIGNOFF FAIL, 25 passed; failed: slack, clocks, electrical) | run 17, `signoff run --record` |

## Status

Closed:

- Specification (doc/interface.rst), plan with its derivations (doc/plan.rst)
  and the review table (doc/design_review.rst).
- Bit-exact Python reference model and its test cases (model/, tests/cases/).
- Full RTL of every unit with LANES = 2, all 17 macros behind wrappers.
- Self-checking testbench of twelve runs, from the specification; every
  finding of the design review and of the second review has its run, and
  all runs pass, on the RTL and on the synthesized and final netlists.
- Line and branch coverage in CI, above 90%; mutants in CI.
- Constraints for `func` and `shift`, and the flow from synthesis to GDS with
  a designed clock tree, driven by make. Run 15 passes 25 of signoff's
  checks, among them bench, gatesim, equiv, rtl, crossings, routing, drc,
  lvs, grid, ir, power, sdc, constrained and exceptions.
- The own checks on the final netlist: scan shift, four-state reset, SLVT
  share and floorplan pass.
- RTL freeze at commit 2a4656c, after the last changes that run 15 called
  for: the result port (9c2b131), the registered cadence join (86d05d8) and
  the gate enables of the difference unit from its port register (2a4656c).
  The outline is fixed from the netlist of that commit: 99,760 cells, core
  315.900 x 197.640 um (62,434 um2), die 324.540 x 206.280 um (66,946 um2),
  52.94% starting utilization (doc/plan.rst, section 8.1). From here an RTL change needs a reason from a
  report, a review or a failing test.

Open:

- Setup at 877 ps: -149.2 ps at SS on 989 endpoints, -27.5 ns (run 17;
  run 15: -247.4 ps, 1,519 endpoints). The worst groups are the cadence
  unit's `sum_m_q` and `comb_parity_q` from `age_q`, the register file's
  write data and the enables of synthesis gates.
- Hold: -13.3 ps at FF on 25 endpoints in both modes (run 17). The routed
  ECO stage (`make eco`) is written but was passed through in run 17. On
  run 15's routed layout it read -22.75 ps on 345 endpoints, inserted 199
  hold buffers and marked 1,920 nets for rerouting; its detailed routing was
  stopped unfinished, so the stage has not yet run to its end.
- Electrical: 3 pins over the 320 ps slew limit at SS (run 15: 485, from
  the tie nets now split) and `scan_in[7]`, which meets logic with no port
  buffer; neither is diagnosed yet.
- The rtl check fails on two registers whose next states pass through seven
  RTL registers that synthesis of the frozen RTL merged or removed
  (`u_cadence.s4_phase[1][1]`, `u_vec_path.u_fit_solve.residual_sum[3:0]`
  and two more). Their names are to be kept or listed as retimed.
- Clocks: run 15 had 215 of 307 port registers more than 43.85 ps from the
  mean at SS and 63 clock pins over the 60 ps slew limit at TT. In run 17's
  tree 250 of 259 clk port registers lie within 5% of the period (placement
  estimates), and 198 register clock pins farther than 45 um from their
  driver have buffers of their own. Neither is yet measured by sign-off.
- Clock tree latency: the builder balances the gated subtrees with chains of
  delay buffers (448 in run 16) to a median latency of about 740 ps at SS,
  and leaves the ungated registers about 55 to 90 ps later than the gated
  ones (medians, placement estimates, runs 16 and 17). Trimming the chains was tried and is off (flow/settings/cts.tcl).
- Idle power: 26.3% of the workload's standard-cell power in run 17 (25.9%
  in run 15), against 15%. Of the 5.55 mW idle, the ungated branch's 206 delay buffers
  draw 1.8 mW and its 166 tree buffers 2.2 mW (`report_power -instances`
  on run 15's final netlist and SPEF with the idle check's activity, a
  probe that is not part of the flow). Not yet reduced.
- The audit of the port rule found two inputs that still reach logic before
  a register, both by design: `hwdata` into `hrdata` (required by the
  zero-wait read of the interface's register access rules) and `hresetn`,
  which the plan takes unregistered so that the first access after reset is
  taken. `pix_tvalid` and `pix_tid` reach only the port register since
  2a4656c.
- Mutant survivors with no legal test: the fitter's clock-gate enable stuck
  open (no output changes), a window macro's write-data bit 30 stuck at 0
  (unreachable below 2^24 beats per field), and the accumulator's flush bits
  without reset (they drain within three cycles of a legal reset).
- One branch is not covered and has no waiver: the window's held word taken
  from a same-address write (`cmd_window.sv`, line 548).
- signoff/pending holds run 17's misses; run 17's sign-off read the rows
  written after run 15, one of which (setup at TT) no longer fails.
- The ECO to 1.188 GHz and the hand-off views.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `cmd_top` |
| `tb/` | Self-checking testbench, SRAM behavioural models, coverage waivers |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/cases/` | Stimulus and expected results written by the model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration and the specification's locked limits |
| `doc/` | Plan, interface specification and design review |
| `runs/` | Run table and records of the runs that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and Yosys (with `read_slang`), OpenROAD, Verilator 5.046 or later, Icarus
Verilog, KLayout's Python module (`$PYTHON_EXE`), Python 3 with pytest, and
the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

## Use

The test command of the project is `bash .ci/run`. The table lists the other
commands.

| Command | Result |
|---|---|
| `bash .ci/run` | Model tests, bench and mutants, coverage, flow to placement, early sign-off, floorplan check (1,205 s on 15 cores before the coverage step, which runs beside placement) |
| `make place THREADS=8` | Synthesis, floorplan, power grid, IR check and placement into `build/cmd/` |
| `make cts`, `make grt` | Clock tree with setup and hold repair, global routing |
| `make route`, `make eco`, `make final`, `make gds` | Detailed routing on cores 0 to 7 (about 3 h 20 min and 42 GB in run 15, so it runs alone), the timing ECO on the routed wires (setup by sizing, hold repair, the changed nets routed again), fill, extraction and the layout picture, GDS |
| `make signoff` | Everything to GDS, then `signoff` and the own checks |
| `make own-checks` | Scan shift, four-state reset, SLVT share, idle ratio and floorplan on the final database |
| `make coverage` | Line and branch coverage of the RTL by the bench |
| `make check-scan`, `check-xreset`, `check-vt`, `check-idle` | The own checks on the placed database |
| `python3 -m pytest model` | Reference model tests |
| `python3 model/gen_cases.py` | Writes `tests/cases/` again |

A stage reruns when the content of its inputs changes. `signoff run
signoff/cmd.toml -D stage=4_cts --only crossings` runs logic checks early on
another database of the flow.
