# Droitwich-CMD

Droitwich-CMD is the global-motion and cadence detector of a sixteen-channel
broadcast transcoder. One block serves eight genlocked 1080i or 1080p60 luma
channels. It counts field differences over a 4 x 4 region grid, scores a
ten-field window against the 3:2 and 2:2 cadences with lock hysteresis, and
fits a six-parameter affine motion model to each field's 1,020 block vectors
in up to four outlier-rejecting passes. It is a flat ASAP7 block with 17 SRAM
macros, to be signed off at 1.14 GHz and raised to 1.188 GHz by timing ECO.

![Routed block, run 19](runs/img/r19_final.png)

The picture shows the routed block of run 19 on the die of the track grid: vector store macros
along the north edge, window macros along the south edge, registers coloured by unit (solver red,
fold orange, lanes olive, cadence blue, result light blue, difference unit green) and
combinational cells light grey.

**The block is not signed off.** Run 19 takes the frozen RTL (2a4656c) through the flow of c4b0d88,
with the final stage of 7246e2b, on the 1.6:1 die on the track grid (75bf672) and the clock tree of
equal levels with no delay cells (2636a2b). Its `signoff run --record` reads SIGNOFF FAIL with 25
checks passed, electrical failed and rtl and slack open on their pending rows; the one failing item
was a pending row for `scan_in[7]` that no longer fails, and is removed. Against run 17, the last
sign-off before it, setup at SS went from -149.2 ps on 989 endpoints to -39.8 ps on 35, hold at FF
from -13.3 ps to -8.1 ps, the clocks check passes, and detailed routing took 47 min at 19.4 GB
instead of 3 h 11 min at 42.6 GB. The routed ECO stage failed in its detailed routing and was passed
through, and the idle ratio is 19.7% against 15%.

## Targets and results

The table compares the specification's targets with the latest figures, from run 19 unless named.
The block is flat, so its sign-off timing is its flat timing. Runs are listed in runs/runs.rst; the
record of run 19 is runs/r19_track_grid.rst, and runs/signoff.csv holds the sign-off figures.

| Target | Specification | Result | Source |
|---|---|---|---|
| Clock, base revision | 877 ps at SS, 5% OCV | setup WNS -39.8 ps, TNS -0.352 ns, 35 of 45,348 endpoints at SS (worst: the register file's write data from the forwarding select); met at TT and FF and in `shift` | signoff slack |
| Clock, ECO revision | 841.7 ps | not started; signoff/cmd_eco.toml and the rounds of flow/eco.mk are written, and no round has run on a routed base | |
| Hold | >= 0 at every corner | -8.1 ps at FF, 5 endpoints, -0.016 ns, both modes; met at SS and TT | signoff slack |
| Clock tree latency | median at SS at most 450 ps (aim 350) | 447.7 ps at SS, 248.7 ps at FF at the tree stage; no delay cells (run 17: 740.9 ps, 448 delay buffers) | tree stage report |
| Clock tree balance | `clk` registers within 40 ps of the median | 19,257 of 21,200 at SS, 21,163 at FF, at the tree stage | tree stage report |
| Port registers and clock-pin slew | within 5% of the period of the mean; 60 ps at TT | clocks check passes (16 of 16 items) at 877 ps | signoff clocks |
| Throughput | 1,000 samples per 1,000 cycles | 1,000 | bench, workload run |
| Fit time, eight channels | <= 20 us | 17.6 us at 877 ps | bench, workload run |
| Starting utilization | 53% | 52.94% on the netlist at RTL freeze | commit 2a4656c, `make outline` |
| Outline | 1.6:1, die at most 66,947 um2 | die 322.812 x 201.960 um (65,195 um2, aspect 1.5984, 0.10% from 1.6), core 315.900 x 197.640 um | floorplan report, floorplan check |
| Routing layers | M1 to M7 | routed on M2 to M7, 0 overflow, 0 router violations after 7 iterations, 779 mm, 1,183,656 vias | detailed route |
| Static IR drop | <= 3% per rail | 1.23% VDD (8.6 mV), 1.10% VSS, static, over the M9 pin shapes as ideal sources, at 122.9 mW | signoff ir |
| Power | macros 3.5, 2.5 and 2.0 mW each at full rate | 122.9 mW on the workload at TT: standard cells 15.5 mW (clock 5.6, sequential 5.7, combinational 4.1), macros 107.4 mW by their typical Liberty and the specification's full-rate figures; estimates, the macros' views being typical only | signoff power |
| SLVT share | <= 35% | 3.31% of 108,540 standard cells | `make check-vt` |
| Idle power | <= 15% of full load | 19.7% (idle 3.79 mW, workload 19.21 mW, TT, final netlist and SPEF): miss. Estimated before routing: 20.0% at 877 ps, 19.9% at 841.7 ps (run 17: 26.3%) | `make check-idle` |
| Size | 96,000 planned (ceiling 1.5 times) | 99,760 synthesized; 108,540 final standard cells, 4,548 hold buffers (run 17: 114,439 and 8,747) | final database |
| Scan | 8 chains, 7 on `clk`, 1 on `hclk` | 21,637 registers on 8 chains, 256 random bits flushed through each on the final netlist | `make check-scan` |
| Reset, four-state | no unknown control output | 8 of 8 control outputs known after both resets, final netlist | `make check-xreset` |
| Mutants | 26 of 30 and 14 of 20 caught | pass; survivors 19 (the fitter's clock-gate enable stuck open), 21 and 95 have no legal test | signoff mutants |
| Coverage | 90% lines and branches | passes; 957 of 958 branches with the window restart case (0cd395c), 8 lines waived with reasons | signoff coverage |
| DRC, LVS | kit deck clean, beyond stock classes | pass (95,215 markers in 17 rules that stock blocks break too; the deck ran on 139 of 693 windows); LVS pass | signoff drc and lvs |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 passed; failed: electrical; open: rtl, slack. Clock latency 416.7 ps, clock-pin slew 37.7 ps, port skew 73.7 ps (sign-off figures) | `signoff run --record` |

## Status

Closed:

- Specification (doc/interface.rst), plan with its derivations (doc/plan.rst), integration notes
  (doc/integration.rst) and the review tables (doc/design_review.rst), with the clock tree's review.
- Bit-exact Python reference model and its test cases (model/, tests/cases/).
- Full RTL of every unit with LANES = 2, all 17 macros behind wrappers, frozen at commit 2a4656c.
- Self-checking testbench from the specification; every finding of the reviews has its run, and
  the window's same-address forwarding is now reached (case `window_restart`).
- Constraints for `func` and `shift`, whose crossing bounds follow the `clk` period (5e3c8b6).
- The flow from synthesis to GDS driven by make, from an empty build to the routed database in
  1 h 36 min on this machine (run 19).
- The outline: core fixed at RTL freeze, die 1.6:1 on the track grid. The floorplan check holds the
  die's aspect and centring as well as the core's.
- A clock tree designed from the floorplan (doc/plan.rst, section 6) with no delay cells, whose
  clocks check passes at 877 ps.
- `make views` (LEF abstract, a Liberty model per corner in a session of its own, GDS, netlist,
  SPEF, SDC); the abstract and the TT model were written from run 17's final database, and no view
  of run 19 is built yet.

Open:

- Setup at 877 ps: -39.8 ps on 35 endpoints (run 19). The worst is the register file's write data
  behind the forwarding select, which also pays the macro's lead; the window's scores and the
  fitter lanes follow.
- Hold at FF: -8.1 ps on 5 endpoints. The routed ECO stage (`make eco`) failed in its detailed
  routing on run 19 (3.5 million violations, a segmentation fault) and was passed through; its
  cause is not found (run 19 record, section 5). Slew repair is added to it (7fe0610), not yet run.
- Electrical: 14 pins over the 320 ps slew limit at SS on the routed wires (worst 359.2 ps), which the stages before routing meet on their estimates; the ECO stage's slew repair (7fe0610) has not run.
- The rtl check: run 19 carries run 17's synthesis, so it still fails on the seven removed register
  bits; synthesis keeps them from 4612f0b, on whose netlist the check pairs every register.
- Idle power: 19.7% against 15%. The ungated branch's tree (2.12 mW), its 845 registers (1.19 mW)
  and hclk make most of the 3.79 mW idle; registers that hold their state while every channel idles
  are to be gated and the ungated branch's tree cut down.
- Clock tree: the ungated branch and the fitter arrive up to 50 ps after the difference channels,
  and the macros' leads (6 to 34 ps) follow the region drivers' loads, not each macro's slack.
- Mutant 19 (the fitter's clock-gate enable stuck open) changes no port value in any bench run, and
  the bench may not look inside the block, so it survives with no legal test; mutants 21 and 95
  likewise (doc/design_review.rst, findings T12 and the mutant notes).
- The port-rule audit found two inputs that reach logic before a register, both by design: `hwdata`
  into `hrdata` and `hresetn`.
- The ECO to 1.188 GHz: configuration and rounds written, not run; the views of both revisions and
  the release.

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
| `make route`, `make eco`, `make final`, `make gds` | Detailed routing on cores 0 to 7 (47 min and 19.4 GB in run 19), the timing ECO on the routed wires (setup by sizing, hold repair, the changed nets routed again), fill, extraction and the layout picture, GDS |
| `make signoff` | Everything to GDS, then `signoff`, the own checks and the sign-off reports into the views |
| `make views` | LEF abstract, Liberty at SS, TT and FF (one session each), GDS, netlist, SPEF and SDC in `build/cmd/views/` |
| `make eco_round_1`, `eco_round_2`, `eco_gds`, `eco_signoff` | The ECO revision's rounds on a copy of the routed base in `build/cmd_eco/`, its GDS and its sign-off with `signoff/cmd_eco.toml` |
| `make own-checks` | Scan shift, four-state reset, SLVT share, idle ratio and floorplan on the final database |
| `make coverage` | Line and branch coverage of the RTL by the bench |
| `make check-scan`, `check-xreset`, `check-vt`, `check-idle` | The own checks on the placed database |
| `python3 -m pytest model` | Reference model tests |
| `python3 model/gen_cases.py` | Writes `tests/cases/` again |

A stage reruns when the content of its inputs changes. `signoff run
signoff/cmd.toml -D stage=4_cts --only crossings` runs logic checks early on
another database of the flow.
