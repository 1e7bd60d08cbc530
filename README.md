# Droitwich-CMD

Droitwich-CMD is the global-motion and cadence detector of a sixteen-channel
broadcast transcoder. One block serves eight genlocked 1080i or 1080p60 luma
channels. It counts field differences over a 4 x 4 region grid, scores a
ten-field window against the 3:2 and 2:2 cadences with lock hysteresis, and
fits a six-parameter affine motion model to each field's 1,020 block vectors
in up to four outlier-rejecting passes. It is a flat ASAP7 block with 17 SRAM
macros, to be signed off at 1.14 GHz and raised to 1.188 GHz by timing ECO.

![Placed block, run 19](runs/img/r19_place.png)

The picture shows the placed block of run 19 on the die of the track grid: vector store macros
along the north edge, window macros along the south edge, registers coloured by unit (solver red,
fold orange, lanes olive, cadence blue, result light blue, difference unit green) and
combinational cells light grey. Run 17's routed block is runs/img/r17_final.png.

**The block is not signed off.** The last sign-off run is run 17 (the frozen RTL of 2a4656c,
flow of 7ac63b5): slack (-149.2 ps of setup at SS, -13.3 ps of hold at FF), electrical (3 pins
over the slew limit, `scan_in[7]` without a port buffer) and rtl fail, 16 checks pass, and its
clocks, ir and routing checks had not ended. Since then the die is the 1.6:1 rectangle on the
track grid (75bf672), the clock tree is rebuilt from the floorplan with equal levels and no delay
cells (2636a2b), the tree stage repairs setup with a 50 ps margin (c4b0d88), every scan input has
a port buffer (5b64d0f) and synthesis keeps the register bits that the rtl check pairs (4612f0b).
Run 19 takes the frozen RTL through the flow of c4b0d88 to global route at -37.7 ps of setup and
-1.0 ps of hold (flow estimates), against -162.4 ps and -11.7 ps for run 17 at the same point,
with 4,548 hold buffers against 8,747. Its detailed routing had not ended at this commit.

## Targets and results

The table compares the specification's targets with the latest figures. Sign-off figures come from
run 17 and run 15, layout figures from run 19 where it has reached the stage. The block is flat, so
its sign-off timing is its flat timing. Runs are listed in runs/runs.rst; the records of runs 18 and
19 are runs/r18_tree.rst and runs/r19_track_grid.rst.

| Target | Specification | Result | Source |
|---|---|---|---|
| Clock, base revision | 877 ps at SS, 5% OCV | sign-off: setup WNS -149.2 ps, TNS -27.5 ns, 989 endpoints at SS; met at TT and FF and in `shift`. Flow at global route: -37.7 ps, -1.34 ns | run 17, signoff slack; run 19, global route |
| Clock, ECO revision | 841.7 ps | not started; sign-off configuration and ECO rounds in preparation | |
| Hold | >= 0 at every corner | sign-off: -13.3 ps at FF (25 endpoints), both modes. Flow at global route: -0.95 ps, one endpoint | run 17, signoff slack; run 19, global route |
| Clock tree latency | median at SS at most 450 ps (aim 350) | 447.7 ps median at SS, 248.7 ps at FF; no delay cells (run 17: 740.9 ps, 448 delay buffers); tree-stage estimate | run 19, tree stage |
| Clock tree balance | `clk` registers within 40 ps of the median | 19,257 of 21,200 at SS, 21,163 at FF; tree-stage estimate | run 19, tree stage |
| Port registers | within 42 ps of their mean at 841.7 ps, every corner | clk port registers -22.5 to +28.5 ps of the clock's mean at SS, -17.4 to +16.2 ps at FF; tree-stage estimate, not yet read by sign-off | run 19, tree stage |
| Clock-pin slew | <= 60 ps at TT | 47.5 ps worst at SS; tree-stage estimate | run 19, tree stage |
| Throughput | 1,000 samples per 1,000 cycles | 1,000 | bench, workload run |
| Fit time, eight channels | <= 20 us | 17.6 us at 877 ps | bench, workload run |
| Starting utilization | 53% | 52.94% on the netlist at RTL freeze | commit 2a4656c, `make outline` |
| Outline | 1.6:1, die at most 66,947 um2 | die 322.812 x 201.960 um (65,195 um2, aspect 1.5984, 0.10% from 1.6), core 315.900 x 197.640 um | run 19, floorplan |
| Routing layers | M1 to M7 | run 17: routed on M2 to M7, 0 overflow, 0 router violations, 794 mm. Run 19: global route 0 overflow, 985 mm | runs 17 and 19 |
| Static IR drop | <= 3% per rail | 1.23% VDD, 1.03% VSS, static, at 125 mW | run 15, signoff ir |
| Power | macros 3.5, 2.5 and 2.0 mW each at full rate | 125.0 mW on the workload at TT: standard cells 17.6 mW, macros 57.4 mW by their typical Liberty plus the specification's 50 mW | run 15, signoff power |
| SLVT share | <= 35% | 3.31% of 108,540 cells at global route (run 17 final: 2.29%) | run 19, global route |
| Idle power | <= 15% of full load | 26.3% (idle 5.84 mW, workload 22.21 mW): miss. Of the idle power 4.23 mW is run 17's ungated clock tree, 2.02 mW of it delay buffers | run 17, `make check-idle` |
| Size | 96,000 planned (ceiling 1.5 times) | 99,760 synthesized at RTL freeze; 108,540 standard cells at global route (4,548 hold buffers) | run 19 |
| Scan | 8 chains, 7 on `clk`, 1 on `hclk` | 21,637 registers on 8 chains, shift simulation passes on the final netlist | run 17, `make check-scan` |
| Reset, four-state | no unknown control output | 8 of 8 control outputs known after both resets, final netlist | run 17, `make check-xreset` |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 caught | run 15, signoff mutants |
| Coverage | 90% lines and branches | 100.0% of lines, 99.8% of branches, 8 lines waived with reasons | commit 8163a96, `make coverage` |
| DRC, LVS | kit deck clean, beyond stock classes | pass; pass (metal and vias traced to the pins, the kit has no LVS deck) | run 17, signoff drc and lvs |
| Sign-off | SIGNOFF PASS | not reached. Run 17: slack, electrical and rtl fail, 16 pass, clocks, ir and routing not ended (run 15: SIGNOFF FAIL, 25 passed) | run 17, `signoff run --record` |

## Status

Closed:

- Specification (doc/interface.rst), plan with its derivations (doc/plan.rst), integration notes
  (doc/integration.rst) and the review tables (doc/design_review.rst), with the clock tree's review.
- Bit-exact Python reference model and its test cases (model/, tests/cases/).
- Full RTL of every unit with LANES = 2, all 17 macros behind wrappers, frozen at commit 2a4656c.
- Self-checking testbench from the specification; every finding of the reviews has its run.
- Line and branch coverage and mutants in CI.
- Constraints for `func` and `shift`, and the flow from synthesis to GDS driven by make.
- The outline: core fixed at RTL freeze (315.900 x 197.640 um, 52.94%), die 1.6:1 on the track grid
  (75bf672). The floorplan check holds the die's aspect and centring as well as the core's.
- A clock tree designed from the floorplan (doc/plan.rst, section 6): the 13 unit and channel gates
  at the root, an H-tree for every branch, region drivers, gate level and leaves, with no delay
  cells; the tree stage takes about a minute and reports latency, balance, port registers, macro
  leads, slew and the enable paths of both gate levels (reports/4_1_tree.txt).

Open:

- Setup at 877 ps: run 19 reads -37.7 ps at global route (window scores, the register file's write
  data, fitter lanes, solver divisor); sign-off has not yet read a run of the new tree.
- Hold at FF: to be closed by the routed ECO stage (`make eco`), which has not yet run to its end.
  On run 17 its detailed routing was stopped by the kernel for memory (35 GB at 8 threads beside
  other jobs), so it must run alone.
- Clock tree: the ungated branch and the fitter arrive up to 50 ps later than the difference
  channels, and the latest registers (569 ps) lie behind large synthesis gates whose H-tree node
  carries nine loads; sizing the cells to the level's median was tried and gave little (run 18
  record). The macros' leads (6 to 34 ps) follow from the region drivers' loads and are not yet set
  from each macro's own slack.
- Idle power: 26.3% in run 17. The breakdown by group (runs/r16_frozen_rtl.rst, section 9) puts
  4.23 mW of the 5.84 mW idle power in the ungated clock tree, which the new tree replaces; the idle
  ratio of the new tree is still to be measured.
- Electrical: run 17's 3 slew pins are not yet diagnosed; `scan_in[7]` has a port buffer from
  5b64d0f, which run 19 does not yet include.
- The rtl check: synthesis keeps the seven register bits from 4612f0b (the rtl check passes on its
  synthesized netlist); no placed run includes it yet.
- Clocks (port-register skew, clock-pin slew), IR and power of the new tree are not yet read by
  sign-off.
- Mutant survivors with no legal test and the uncovered branch at `cmd_window.sv` line 548 (work in
  progress).
- The port-rule audit found two inputs that reach logic before a register, both by design: `hwdata`
  into `hrdata` and `hresetn`.
- The ECO to 1.188 GHz, its sign-off configuration and the hand-off views.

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
