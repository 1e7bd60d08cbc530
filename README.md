# Droitwich-CMD

Droitwich-CMD is the global-motion and cadence detector of a sixteen-channel
broadcast transcoder. One block serves eight genlocked 1080i or 1080p60 luma
channels. It counts field differences over a 4 x 4 region grid, scores a
ten-field window against the 3:2 and 2:2 cadences with lock hysteresis, and
fits a six-parameter affine motion model to each field's 1,020 block vectors
in up to four outlier-rejecting passes. It is a flat ASAP7 block with 17 SRAM
macros, to be signed off at 1.14 GHz and raised to 1.188 GHz by timing ECO.

![Routed block, run 20](runs/img/r20_final.png)

The picture shows the routed block of run 20 after its ECO stage: vector store macros along the
north edge, window macros along the south edge, registers coloured by unit (solver red, fold
orange, lanes olive, cadence blue, result light blue, difference unit green) and combinational
cells light grey.

**The block is not signed off, and release 1.0 is not made.** Run 20 takes the frozen RTL
(2a4656c) with the synthesis that keeps every register (4612f0b) through the flow of 56d0db0 (each stage at the commit that its record names) from an
empty build folder, now with setup repair on global-route parasitics and a routed ECO stage that
runs to its end. Its `signoff run --record` reads SIGNOFF OPEN with 27 checks passed and only slack open, on its pending row: setup at SS misses by 21.6 ps. Against run 19, setup at SS went from -39.8 ps on 35 endpoints to -21.6 ps on 15 (TNS -0.352 to -0.108 ns), hold at FF from -8.1 ps to met, the 14 slew pins and the rtl check's seven register bits are closed, and the routed ECO stage runs to its end. The idle ratio is 20.6% against 15%. The ECO revision at 841.7 ps has its rounds,
views and sign-off configuration written and tried on run 19's database, and has not run on a
signed-off base.

## Targets and results

The table compares the specification's targets with the latest figures, from run 20 unless named.
The block is flat, so its sign-off timing is its flat timing. Runs are listed in runs/runs.rst; the
record of run 20 is runs/r20_eco_stage.rst, and runs/signoff.csv holds the sign-off figures of the
last `signoff run --record`. The ECO revision has no figures yet.

| Target | Specification | Result (base revision) | Source |
|---|---|---|---|
| Clock, base revision | 877 ps at SS, 5% OCV | setup WNS -21.6 ps, TNS -0.108 ns, 15 of 45,362 endpoints at SS (worst: u_window.w1_base_select[3] to the window's channel sum sum_low[12]); met at TT and FF and in `shift` | signoff slack |
| Clock, ECO revision | 841.7 ps | not run on run 20; two rounds (Vt swaps and sizing, then buffers and hold), views and signoff/cmd_eco.toml written; one Vt round on run 19's database moved TNS at 841.7 ps from -2.80 to -0.59 ns and left the worst path at -38.0 ps | trial, run 20 record section 7 |
| Hold | >= 0 at every corner | met at every corner in both modes (flow on the final database: +2.9 ps at FF, +16.5 ps at SS; run 19: -8.1 ps) | signoff slack |
| Clock tree latency | median at SS at most 450 ps (aim 350) | 443.8 ps at SS, 244.9 ps at FF at the tree stage; no delay cells (run 17: 740.9 ps, 448 delay buffers) | tree stage report |
| Clock tree balance | `clk` registers within 40 ps of the median | 19,406 of 21,207 at SS, 21,204 at FF, at the tree stage | tree stage report |
| Port registers and clock-pin slew | within 5% of the period of the mean; 60 ps at TT | clocks check passes (16 of 16 items) at 877 ps | signoff clocks |
| Throughput | 1,000 samples per 1,000 cycles | 1,000 | bench, workload run |
| Fit time, eight channels | <= 20 us | 17.6 us at 877 ps | bench, workload run |
| Starting utilization | 53% | 52.94% on the netlist at RTL freeze | commit 2a4656c, `make outline` |
| Outline | 1.6:1, die at most 66,947 um2 | die 322.812 x 201.960 um (65,195 um2, aspect 1.5984, 0.10% from 1.6), core 315.900 x 197.640 um | floorplan report, floorplan check |
| Routing layers | M1 to M7 | routed on M2 to M7, 0 overflow; 0 router violations after the route (771 mm, 1,176,978 vias) and after the ECO stage | detailed route, ECO stage |
| Static IR drop | <= 3% per rail | 1.23% VDD (8.6 mV), 1.20% VSS, static, over the M9 pin shapes as ideal sources | signoff ir |
| Power | macros 3.5, 2.5 and 2.0 mW each at full rate | 122.8 mW on the workload at TT, macros by their typical Liberty and the specification's full-rate figures; estimates, the macros' views being typical only | signoff power |
| SLVT share | <= 35% | 4.05% of 108,808 standard cells | `make check-vt` |
| Idle power | <= 15% of full load | 20.6% (idle 3.92 mW, workload 19.01 mW, TT, final netlist and SPEF): miss. The ungated branch's tree (2.24 mW for 192 buffers) and its 845 registers make most of it | `make check-idle` |
| Size | 96,000 planned (ceiling 1.5 times) | 99,756 synthesized (sign-off counts 99,739); 108,808 final standard cells; 5,211 hold buffers (4,124 from the tree stage, 1,087 from the ECO stage; run 19: 4,548) | final database |
| Scan | 8 chains, 7 on `clk`, 1 on `hclk` | 21,644 registers on 8 chains, 256 random bits flushed through each on the final netlist | `make check-scan` |
| Reset, four-state | no unknown control output | 8 of 8 control outputs known after both resets, final netlist | `make check-xreset` |
| Mutants | 26 of 30 and 14 of 20 caught | pass; survivors 19 (the fitter's clock-gate enable stuck open), 21 and 95 have no legal test | signoff mutants |
| Coverage | 90% lines and branches | passes (3 of 3 items) | signoff coverage |
| DRC, LVS | kit deck clean, beyond stock classes | pass (3 of 3 items); LVS pass (7 of 7 items, metal and vias traced to the cells' pins: the kit has no LVS deck) | signoff drc and lvs |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 passed; open: slack (setup at SS, on its pending row). Hold worst +2.9 ps | `signoff run --record` |

## Status

Closed:

- Specification (doc/interface.rst), plan with its derivations (doc/plan.rst), integration notes
  (doc/integration.rst) and the review tables (doc/design_review.rst), with the clock tree's review
  and the flow findings T14 to T17 of run 20.
- Bit-exact Python reference model and its test cases (model/, tests/cases/).
- Full RTL of every unit with LANES = 2, all 17 macros behind wrappers, frozen at commit 2a4656c.
- Self-checking testbench from the specification; every finding of the reviews has its run.
- Constraints for `func` and `shift`, whose crossing bounds follow the `clk` period.
- The flow from synthesis to GDS driven by make, from an empty build folder; run 20's stage times
  are in its record (section 8).
- The outline: core fixed at RTL freeze, die 1.6:1 on the track grid.
- A clock tree designed from the floorplan (doc/plan.rst, section 6) with no delay cells; each
  macro's clock level follows its own slack (run 20 record, section 2).
- The routed ECO stage (`make eco`) runs to its end: extraction in a session of its own, repair on
  the routed wires, unchanged cells locked, changed nets and their neighbours routed again, and a
  second routing attempt for pins without access (runs/r20_eco_stage.rst, sections 4 and 6). On run 20 it closed hold (-64.5 ps at FF before it) and the slew pins.
- `make views` for the base and `make eco_views` for the ECO revision (LEF abstract, a Liberty model
  per corner in a session of its own, GDS, netlist, SPEF, SDC, timing report; `make signoff` adds
  sign-off's timing, IR and power reports). The base's views were built from run 20's final database; the ECO revision's are not built.
- `make signoff` rebuilds the base, signs it off with its own checks and views, then runs the ECO
  revision's rounds, GDS, sign-off, own checks and views. It has not yet been run whole.

Open:

- Setup at 877 ps: -21.6 ps on 15 endpoints, TNS -0.108 ns (run 20). The ECO stage's sizing left 11 endpoints inside its 20 ps margin,
  and rerouting 13,284 nets took part of what it had gained; the worst paths are the window's
  scores and channel sums, launched behind synthesis gates on the ungated branch's loaded H-tree
  node and captured behind the window's region-level synthesis gates, and the cadence's phase and
  parity sums.
- Idle power: 20.6% against 15% (run 20: idle 3.92 mW, workload 19.01 mW). A proposed RTL change (proposals/idle_gating/) moves the registers that hold
  their state at idle behind the unit gates: on the synthesized netlist the ungated branch goes from
  845 register bits and 104 synthesis gates to 229 and 8, and the bench and mutants pass on it; it
  has not been placed, timed or measured, and it would unfreeze the RTL.
- The ECO revision at 841.7 ps: its two rounds, views and sign-off configuration are written and
  were tried on run 19's database (one Vt round: TNS -2.80 to -0.59 ns, worst path -38.0 ps
  unchanged); no round has run on run 20, so it has no sign-off, no views and no release.
- Release 1.0: not made. `make signoff` (both revisions in one run) has not been run whole, and
  `signoff run --release` waits for SIGNOFF PASS.
- Clock tree: synthesis gates at the region level clock their registers early and the ungated
  branch's last H-tree node is loaded by region-level synthesis gates, which together gave run 20's
  worst global-route paths 115 ps of skew; the tree-stage repair on placement estimates stopped
  early in run 20 (design review T17).
- The ECO stage's routing needed a second attempt for a pin without access (DRT-1231); flow/eco_dr.sh
  repeats it, and a third such pin would need a third attempt (at most four).
- Mutant 19 (the fitter's clock-gate enable stuck open) changes no port value in any bench run, and
  the bench may not look inside the block, so it survives with no legal test; mutants 21 and 95
  likewise (doc/design_review.rst, finding T12 and the mutant notes).
- The port-rule audit found two inputs that reach logic before a register, both by design: `hwdata`
  into `hrdata` and `hresetn`.
- The integration notes (doc/integration.rst) give run 19's outline, pins and tree latency; run 20's
  are in its record and sign-off reports.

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
| `doc/` | Plan, interface specification, integration notes and design review |
| `proposals/` | Proposed changes not in the frozen design, as patches with their generator |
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
| `make route`, `make eco`, `make final`, `make gds` | Detailed routing on cores 0 to 7 (58 min and 19.1 GB in run 20), the timing ECO on the routed wires (extraction in its own session, slew, setup by sizing and hold repair, the changed nets and their neighbours routed again, a second attempt on DRT-1231), fill, extraction and the layout picture, GDS |
| `make signoff` | Both revisions: the base to GDS, `signoff`, own checks and views with sign-off's reports, then the ECO revision's rounds, GDS, `signoff`, own checks and views (not yet run whole) |
| `make views`, `make eco_views` | LEF abstract, Liberty at SS, TT and FF (one session each), GDS, netlist, SPEF, SDC and timing report in `build/cmd/views/` and `build/cmd_eco/views/` |
| `make eco_round_1`, `eco_round_2`, `eco_gds`, `eco_signoff` | The ECO revision's rounds on a copy of the routed base in `build/cmd_eco/`, its GDS and its sign-off with `signoff/cmd_eco.toml` |
| `make own-checks` | Scan shift, four-state reset, SLVT share, idle ratio and floorplan on the final database |
| `make coverage` | Line and branch coverage of the RTL by the bench |
| `make check-scan`, `check-xreset`, `check-vt`, `check-idle` | The own checks on the placed database |
| `python3 -m pytest model` | Reference model tests |
| `python3 model/gen_cases.py` | Writes `tests/cases/` again |

A stage reruns when the content of its inputs changes. `signoff run
signoff/cmd.toml -D stage=4_cts --only crossings` runs logic checks early on
another database of the flow.
