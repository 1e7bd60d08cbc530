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

**The block is not signed off.** The first full pass has a clock tree and a
global route without overflow; detailed routing did not finish (run 13), so
there is no GDS and no complete `signoff` run yet.

## Targets and results

The table compares the specification's targets with the latest figures.
Clock tree and global route figures come from run 12 (the RTL of commit
cfe3126, the flow of commit 28f50a5); placement figures of the current RTL
come from run 14, the clean-clone CI run of commit 1eca9a2; simulation and
coverage figures come from commit bfb7d48. Runs are listed in
runs/runs.rst.

| Target | Specification | Result | Source |
|---|---|---|---|
| Clock, base revision | 877 ps at SS, 5% OCV | WNS -310.2 ps, TNS -169.5 ns at global route, propagated clocks (run 12); placed WNS -24.6 ps with ideal clocks (run 14) | runs 12 and 14 |
| Clock, ECO revision | 841.7 ps | not started | |
| Hold | >= 0 at FF | -120.7 ps, TNS -30.0 ns after 16,488 hold buffers | run 12 |
| Throughput | 1,000 samples per 1,000 cycles | 1,000 | bench, workload run |
| Fit time, eight channels | <= 20 us | 17.6 us at 877 ps | bench, workload run |
| Starting utilization | 53% | 52.98% | run 14 |
| Outline | 1.6:1 | core 315.2 x 197.1 um (1.599), die 323.8 x 205.7 um | run 14 |
| Routing layers | M1 to M7 | global route 0 overflow on M2 to M7, 969 mm; detailed route not finished | runs 12 and 13 |
| Static IR drop | <= 3% per rail | 1.42% VDD, 2.00% VSS, macros only (estimate) | floorplan, run 02 |
| SLVT share | <= 35% | 2.36% of cells after the tree | run 12 |
| Idle power | <= 15% of full load | 13.9% at placement with ideal clocks (18.8% counting the clock ports); final netlist not measured | run 10, `make check-idle` |
| Size | 48,000 (estimate), 96,000 (ceiling) | 99,161 synthesized, 99,263 placed (run 14); 119,698 after the tree and hold repair (run 12) | runs 12 and 14 |
| Scan | 8 chains, 7 on `clk`, 1 on `hclk` | 21,215 registers on 8 chains, shift simulation passes on the placed netlist | run 10, `make check-scan` |
| Reset, four-state | no unknown control output | passes on the placed netlist | run 10, `make check-xreset` |
| Mutants | 26 of 30, 14 of 20 | 27 of 30 and 18 of 20 caught, survivors listed below | signoff mutants |
| Coverage | 90% lines and branches | 99.8% of lines, 99.6% of branches, 8 lines waived with reasons | `make coverage` |
| Sign-off | SIGNOFF PASS | not run on a routed block; see below | |

`signoff` has run these checks on the clock tree database of run 12 (`-D
stage=4_cts`): size, structure, equiv and crossings pass, gatesim passes (24
of 24 items), and rtl failed on register names that synthesis gave to packed
arrays, which the synthesis script of commit 58a51ed fixes.

## Status

Closed:

- Specification (doc/interface.rst), plan with its derivations (doc/plan.rst)
  and the review table (doc/design_review.rst).
- Bit-exact Python reference model and its test cases (model/, tests/cases/).
- Full RTL of every unit with LANES = 2, all 17 macros behind wrappers.
- Self-checking testbench of twelve runs, from the specification; every
  finding of the design review and of the second review has its run, and
  all runs pass.
- Line and branch coverage in CI, above 90%.
- Constraints for `func` and `shift`, and the flow through placement, clock
  tree and global routing, with stages for detailed routing, fill,
  extraction, GDS and `make signoff`.

Open:

- Detailed routing, fill, GDS and a complete `signoff` run in `func` and
  `shift` (issue of the first full pass). The router needs two to three hours
  on eight threads and more than 44 GB at twelve (run 13).
- The clock tree: the macro clock buffers tap a register net and delay its
  leaves, the macros are clocked about 130 ps after the registers, and hold
  repair needs 16,488 buffers and still leaves -120.7 ps on scan inputs (run
  12's record lists the fixes).
- Setup at global route, -310.2 ps on the window macros' inputs, behind the
  hold buffers and the address logic (the RTL of commit bfb7d48 registers the
  macro inputs).
- Hold repair on global-route parasitics did not finish a pass in 50
  minutes, so the route stages repair only slew and capacitance; the routed
  ECO stage is not written yet.
- The own checks on the routed netlist (scan shift, four-state reset, SLVT,
  idle ratio, floorplan) and the clock-pin slew, which the SDC does not
  constrain, so only sign-off's clocks check judges it.
- The size is about twice the estimate; 99,161 synthesized cells are within
  the size check's 1.5 times the 96,000 ceiling.
- Mutant survivors with no legal test: the fitter's clock-gate enable stuck
  open (no output changes), a window macro's write-data bit 30 stuck at 0
  (unreachable below 2^24 beats per field), and the accumulator's flush bits
  without reset (they drain within three cycles of a legal reset).
- Coverage: the region accumulator's same-entry forwarding
  (`cmd_region_acc.sv`, lines 149 to 152) is never exercised; no case sends
  lines shorter than one region column back to back.
- Mutant survivors 28 and 91, in the window's split global-sum adder (bit
  10 of a channel's low comb sum inverted, channel 2's high half never
  loaded), need a case whose global sums carry past bit 16 and whose comb
  sums vary between fields. Survivor 19 (the fitter gate's enable stuck
  open) is as before.
- `res_tready` reaches the result arbiter before any register, while the
  specification registers every input beside its pin; to be checked against
  the port budget or changed.
- RTL freeze is not declared. The first pass has not reached detailed
  routing or sign-off, whose reports may still call for RTL changes, so the
  outline of run 14 is not yet fixed.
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
| `make route`, `make final`, `make gds` | Detailed routing on cores 0 to 7, fill and extraction, GDS |
| `make signoff` | Everything to GDS, then `signoff` and the own checks |
| `make own-checks` | Scan shift, four-state reset, SLVT share, idle ratio and floorplan on the final database |
| `make coverage` | Line and branch coverage of the RTL by the bench |
| `make check-scan`, `check-xreset`, `check-vt`, `check-idle` | The own checks on the placed database |
| `python3 -m pytest model` | Reference model tests |
| `python3 model/gen_cases.py` | Writes `tests/cases/` again |

A stage reruns when the content of its inputs changes. `signoff run
signoff/cmd.toml -D stage=4_cts --only crossings` runs logic checks early on
another database of the flow.
