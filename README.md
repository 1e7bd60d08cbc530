# Droitwich-CMD

Droitwich-CMD is the global-motion and cadence detector of a sixteen-channel
broadcast transcoder. One block serves eight genlocked 1080i or 1080p60 luma
channels. It counts field differences over a 4 x 4 region grid, scores a
ten-field window against the 3:2 and 2:2 cadences with lock hysteresis, and
fits a six-parameter affine motion model to each field's 1,020 block vectors
in up to four outlier-rejecting passes. It is a flat ASAP7 block with 17 SRAM
macros, to be signed off at 1.14 GHz and raised to 1.188 GHz by timing ECO.

![Placed block, run 10](runs/img/r10_place.png)

The picture shows the placed block of run 10: vector store macros along the
north edge, window macros along the south edge, registers coloured by unit
(solver red, fold orange, lanes olive, cadence blue, result light blue,
difference unit green) and combinational cells light grey.

**The block is not signed off.** It has been placed, not yet routed, and
`signoff` has run only its function checks and its early checks.

## Targets and results

The table compares the specification's targets with the latest figures.
Placement figures come from run 10 (the RTL of commit cfe3126 and the flow of
commit 157e228, runs/runs.rst); simulation figures come from
`signoff run signoff/cmd.toml --only lock,design,bench,mutants` at commit cfe3126.

| Target | Specification | Result | Source |
|---|---|---|---|
| Clock, base revision | 877 ps at SS, 5% OCV | placed WNS -10.3 ps, TNS -0.33 ns, ideal clocks | run 10, not routed |
| Clock, ECO revision | 841.7 ps | not started | |
| Hold | >= 0 at FF | -2.8 ps with ideal clocks, not yet repaired | run 10 |
| Throughput | 1,000 samples per 1,000 cycles | 1,000 | bench, workload run |
| Fit time, eight channels | <= 20 us | 17.6 us at 877 ps | bench, workload run |
| Starting utilization | 53% | 53.02% | run 10 |
| Outline | 1.6:1 | core 314.7 x 196.6 um (1.601) | run 10 |
| Routing layers | M1 to M7 | global route 0 overflow on M2 to M7, 821 mm | run 10 |
| Static IR drop | <= 3% per rail | 1.42% VDD, 2.00% VSS, macros only (estimate) | floorplan, run 02 |
| SLVT share | <= 35% | 0.93% of placed cells | run 10, `make check-vt` |
| Idle power | <= 15% of full load | not measured | |
| Size | 48,000 (estimate), 96,000 (ceiling) | 98,237 synthesized, 98,864 placed | run 10 |
| Scan | 8 chains, 7 on `clk`, 1 on `hclk` | 21,215 registers on 8 chains, shift simulation passes | run 10, `make check-scan` |
| Reset, four-state | no unknown control output | passes on the placed netlist | run 10, `make check-xreset` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 and 19 of 20 caught, survivors listed below | signoff mutants |
| Coverage | 90% lines and branches | not run (from RTL freeze on) | |
| Sign-off | SIGNOFF PASS | not run beyond function and early checks | |

## Status

Closed:

- Specification (doc/interface.rst), plan with its derivations (doc/plan.rst)
  and the review table (doc/design_review.rst).
- Bit-exact Python reference model and its test cases (model/, tests/cases/).
- Full RTL of every unit with LANES = 2, all 17 macros behind wrappers.
- Self-checking testbench of twelve runs, from the specification; every
  finding of the design review and of the second review has its run, and
  all runs pass.
- Constraints for `func` and `shift`, and the flow to placement with scan
  stitching, which meets the trial target of WNS no worse than -44 ps.

Open:

- Clock tree, routing, GDS and a full `signoff` run in every mode.
- The own checks on the routed netlist (scan shift, four-state reset, SLVT,
  idle ratio). The first three pass on the placed netlist of run 10; the idle
  ratio needs the final netlist with its parasitics.
- The size is about twice the estimate and slightly above the ceiling after
  placement (plan section 13).
- Mutant survivors with no legal test: the fitter's clock-gate enable stuck
  open (no output changes), bit 30 of a window sum (unreachable below 2^24
  beats per field), and the accumulator's flush bits without reset (they
  drain within three cycles of a legal reset).
- RTL freeze, coverage, the ECO to 1.188 GHz and the hand-off views.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `cmd_top` |
| `tb/` | Self-checking testbench and the SRAM behavioural models |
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
and Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout's
Python module (`$PYTHON_EXE`), Python 3 with pytest, and the ASAP7 platform
under `$FLOW_HOME/platforms/asap7`.

## Use

The test command of the project is `bash .ci/run`. The table lists the other
commands.

| Command | Result |
|---|---|
| `bash .ci/run` | Model tests, bench and mutants, flow to placement, early sign-off, floorplan check (about 18 minutes on 15 cores) |
| `make place THREADS=8` | Synthesis, floorplan, power grid, IR check and placement into `build/cmd/` |
| `make congestion` | Global routing of the placed block |
| `make check-scan`, `check-xreset`, `check-vt` | The project's own netlist checks |
| `python3 -m pytest model` | Reference model tests |
| `python3 model/gen_cases.py` | Writes `tests/cases/` again |
