# Droitwich-CMD

Droitwich-CMD is the global-motion and cadence detector of a sixteen-channel
broadcast transcoder. One block serves eight genlocked 1080i or 1080p60 luma
channels. It counts field differences over a 4 x 4 region grid, scores a
ten-field window against the 3:2 and 2:2 cadences with lock hysteresis, and
fits a six-parameter affine motion model to each field's 1,020 block vectors
in up to four outlier-rejecting passes. It is a flat ASAP7 block with 17 SRAM
macros, to be signed off at 1.14 GHz and raised to 1.188 GHz by timing ECO.

![Routed block, run 21](runs/img/r21_final.png)

The picture shows the routed base revision of run 21: vector store macros along the north edge,
window macros along the south edge, the register file at the west edge, registers coloured by unit
(solver red, fold orange, lanes olive, cadence blue, result light blue, difference unit green) and
combinational cells light grey. The ECO revision's layout differs only in its swapped and added
cells (runs/img/r21_eco_final.png).

**Neither revision is signed off, and release 1.0 is not made.** Run 21 takes the idle-gating RTL
(3061ea5), which clocks every register that holds its state while every channel idles below its
unit's gate, through the flow of 41b9104 from an empty build folder. Its `signoff run --record`
passes every timing item at 877 ps (setup +7.3 ps at SS, hold +3.8 ps at FF) and 27 checks in all,
and fails one item: the `clk` port registers spread 53.6 ps from their mean at SS, against 43.85 ps.
Every own check passes on it, the idle ratio at 11.2%. The ECO revision at 841.7 ps was taken from
run 21's routed database in two rounds with 0.07% of its cells added or moved. Its sign-off reads
SIGNOFF OPEN with 28 checks passed: timing is met at 841.7 ps (setup +0.1 ps at SS, hold +3.3 ps at
FF), and only the same port-register spread is open, on its pending rows.

Run 22 (flow of 38ebe77, runs/r22_port_balance.rst) rebuilds the base from run 21's placement with
a tree stage that balances the `clk` port leaves on global-route parasitics. Only sign-off's timing
group has run on it: the port registers pass at every corner (41.0, 27.8 and 28.1 ps at SS, TT and
FF against 43.85 ps), setup passes (+0.9 ps at SS), and hold misses by 1.5 ps at FF on one input
path, `res_tready` into `u_result.res_tuser`, whose leaf the balance made later (on pending rows;
design review T24). Its own checks pass 5 of 5 (idle ratio 11.1%). The figures of the table below
are run 21's unless they name run 22, since run 22 has no whole sign-off yet.

## Targets and results

The table compares the specification's targets with the figures of run 21 (base revision) and its
ECO revision. The block is flat, so its sign-off timing is its flat timing. Runs are listed in
runs/runs.rst; the records of runs 20 and 21 are runs/r20_eco_stage.rst and
runs/r21_idle_gating.rst, and runs/signoff.csv holds the figures of the last `signoff run --record`
of each configuration.

| Target | Specification | Base revision, 877 ps (run 21) | ECO revision, 841.7 ps (run 21 rounds) | Source |
|---|---|---|---|---|
| Setup | met at SS with 5% OCV | WNS +7.3 ps at SS (TT +132.8, FF +160.3 ps), TNS 0, `func` and `shift`; run 22: +0.9 ps at SS | WNS +0.1 ps at SS (TT +114.3, FF +143.2 ps), TNS 0, timed at 841.7 ps | signoff slack; ECO rounds' reports |
| Hold | >= 0 at every corner | +3.8 ps at FF, both modes; run 22: -1.5 ps at FF on one endpoint (miss, pending) | +3.3 ps at FF, both modes | signoff slack |
| Clock tree latency | median at SS at most 450 ps (aim 350) | 444.8 ps at SS, 245.8 ps at FF at the tree stage; routed mean arrival 414.3, 323.8 and 273.0 ps at SS, TT and FF; no delay cells | the same tree | tree stage report, signoff clocks |
| Clock tree balance | `clk` registers within 40 ps of the median | 19,645 of 21,209 at SS, 21,164 at FF, at the tree stage | the same tree | tree stage report |
| Port registers | within 5% of the period of their mean | run 21: `clk` 53.6 ps at SS against 43.85 ps, 5 of 259 over (miss); run 22 (timing group of sign-off): 41.0, 27.8 and 28.1 ps at SS, TT and FF, pass; `hclk` passes in both | `clk`: 53.6 ps at SS and 42.8 ps at TT against 42.085 ps (miss, pending; the frozen tree); FF and `hclk` pass | signoff clocks |
| Clock-pin slew | 60 ps at TT | 51.1 ps; run 22: 58.7 ps | the same tree | signoff clocks |
| Throughput | 1,000 samples per 1,000 cycles | 1,000 | 1,000 | bench, workload run |
| Fit time, eight channels | <= 20 us | 17.62 us | 16.92 us | bench, workload run |
| Starting utilization | 53% | 52.94% on the netlist at RTL freeze (2a4656c), core fixed then | the same | `make outline` |
| Outline | 1.6:1, die at most 66,947 um2 | die 322.812 x 201.960 um (65,195 um2, aspect 1.5984), core 315.900 x 197.640 um | the same | floorplan check |
| Routing layers | M1 to M7 | M2 to M7, no overflow, no router violation; 777 mm, 1,177,239 vias | no router violation in either round | signoff routing |
| Static IR drop | <= 3% per rail | 1.23% VDD (8.60 mV), 1.19% VSS (8.33 mV), over the M9 pin shapes as ideal sources | 1.27% VDD (8.87 mV), 1.24% VSS (8.67 mV) | signoff ir |
| Power | macros 3.5, 2.5 and 2.0 mW each at full rate | 121.3 mW on the workload at TT (estimate: the macros' views are typical only) | 124.2 mW (estimate) | signoff power |
| SLVT share | <= 35% | 4.18% of 108,343 standard cells | 4.72% | `make check-vt`, ECO round report |
| Idle power | <= 15% of full load | 11.2% (idle 1.96 mW, workload 17.60 mW, TT, final netlist and SPEF); run 22: 11.1% (1.95 mW, 17.62 mW) | 11.1% at 841.7 ps (idle 2.04 mW, workload 18.35 mW) | `make check-idle` |
| ECO disturbance | added and moved at most 3% of the base's cells | .. | 0.07% (73 added, 3 moved, 5 resized, 592 swapped) | ECO round reports |
| Size | 96,000 planned (ceiling 1.5 times) | 99,713 synthesized (sign-off counts 99,696); 108,343 placed standard cells; 4,182 hold buffers from the tree stage and 381 cells from the ECO stage | 73 cells added | final database |
| Scan | 8 chains, 7 on `clk`, 1 on `hclk` | 21,646 registers on 8 chains, 256 random bits flushed through each on the final netlist | the same 8 chains, shift passes | `make check-scan` |
| Reset, four-state | no unknown control output | 8 of 8 control outputs known after both resets | pass | `make check-xreset` |
| Equivalence | each round equivalent to the frozen netlist | pass (6 of 6 items) | rounds 1 and 2 pass (6 of 6 items each) | signoff equiv |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 19 of 20; survivors 19, 21 and 95 have no legal test (design review T12, T18, T19) | 27 of 30 and 19 of 20 in its own draw | signoff mutants |
| Coverage | 90% lines and branches | 99.9% lines, 99.9% branches | the same RTL | signoff coverage |
| DRC, LVS | kit deck clean, beyond stock classes | pass; LVS traces metal and vias to the cells' pins (the kit has no LVS deck) | pass | signoff drc and lvs |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 passed; failed: clocks (the port-register spread above); run 22, timing group only: clocks pass, slack fails (the FF hold above) | SIGNOFF OPEN: 28 passed; open: clocks (the port-register spread above, on its pending rows); frozen logic, tree, pins and outline unchanged | `signoff run --record` |

## Status

Closed:

- Specification (doc/interface.rst), plan with its derivations (doc/plan.rst), idle gating note
  (doc/idle_gating.rst), integration notes of run 21 (doc/integration.rst) and the review tables
  (doc/design_review.rst, findings T1 to T24 with their runs).
- Bit-exact Python reference model and its test cases (model/, tests/cases/).
- Full RTL of every unit with LANES = 2, all 17 macros behind wrappers. The RTL was frozen at
  2a4656c and changed once since, for idle gating (22bdea8 and 3061ea5, design review T22); the core
  and die are those of the freeze.
- Self-checking testbench from the specification; every finding of the reviews has its run.
- Constraints for `func` and `shift`, whose crossing bounds follow the `clk` period.
- The flow from synthesis to GDS driven by make from an empty build folder, 2 h 19 min on eight
  threads in run 21 (run 20: 3 h 32 min), with the routed ECO stage run to its end; 3 h 17 min of
  stage time in run 22, with the port balance and three routing attempts of the ECO stage.
- Timing of the base revision at 877 ps: every slack item of sign-off passes on run 21 (run 22 misses
  one hold item, under Open).
- Idle power: 11.2% on run 21's final netlist and 11.1% on run 22's (tree stage 11.4%, run 20 21.2%
  at the same stage).
- The `clk` port registers at the tree stage: balanced on global-route parasitics (run 22), they pass
  sign-off's clocks check at every corner.
- Floorplan IR: the clean-clone CI run of 300f8c4 repeated it on the floorplan of runs 20 to 22
  (VDD 1.42%, VSS 2.46% against 3%).
- The ECO revision's two rounds on run 21's routed database, each a make target with its record
  (runs/r21_eco_rounds.rst): setup at 841.7 ps from -28.0 ps to +0.1 ps in the flow, 0.07% of the
  base's cells added or moved, each round equivalent by sign-off's equiv check.
- `make views` for the base (built from run 21) and `make eco_views` for the ECO revision: LEF
  abstract, a Liberty model per corner in a session of its own, GDS, netlist, SPEF, plain SDC per
  mode written on the final database, timing report, and with `views-reports` sign-off's timing,
  IR and power reports.

Open:

- Base revision: run 22 has had only sign-off's timing group. Its hold misses by 1.5 ps at FF on
  `res_tready` into `u_result.res_tuser` (pending rows), which the flow's final timing read at
  +4.2 ps, and its worst port register, `write_address[6]`, which the tree stage's trace of port
  paths does not find, lies 41.0 ps from the mean at SS with 2.9 ps to spare (design review T24).
  The port balance is to judge every register of a port leaf and the ECO stage to read hold at FF
  in a session of its own; then `signoff run --record` on the base.
- ECO revision: the one on record is run 21's, whose frozen tree misses the port-register bound of
  42.085 ps at SS (53.6 ps) and TT (42.8 ps), on its pending rows. It has not yet been taken again
  from run 22's base.
- Release 1.0: not made. Neither configuration reads SIGNOFF PASS, so `signoff run --release` was
  not run; `make signoff` has not been run whole (its parts ran as separate targets in run 21, and
  its time, about 6 h 20 min then, is estimated in runs/r21_eco_rounds.rst, section 4; run 22's
  stages to GDS took 58 minutes longer).
- Mutants 19, 21 and 95 survive with no legal test: 19 shows at no port and the bench may observe
  ports only, 21's bit is 0 in every legal write, and 95 shows only under a reset shorter than the
  specified eight cycles (design review T12, T18, T19).
- The port-rule audit found two inputs that reach logic before a register, both by design: `hwdata`
  into `hrdata` and `hresetn`.
- The ECO stage's and the rounds' routing may stop on a pin without access (DRT-1231); flow/eco_dr.sh
  routes again with those pins' nets, which took three attempts in run 22's ECO stage.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `cmd_top` |
| `tb/` | Self-checking testbench, SRAM behavioural models, coverage waivers |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/cases/` | Stimulus and expected results written by the model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `scripts/` | The project's own checks, and the clock-arrival readings behind run 22's record (`port_arrivals.tcl`, `port_compare.py`) |
| `signoff/` | Sign-off configuration and the specification's locked limits |
| `doc/` | Plan, interface specification, integration notes and design review |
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
| `make route`, `make eco`, `make final`, `make gds` | Detailed routing on cores 0 to 7 (45 min and 19.4 GB in run 21), the timing ECO on the routed wires (extraction in its own session, slew, setup by sizing to a 40 ps margin and hold repair, the changed nets and their neighbours routed again, a second attempt on DRT-1231), fill, extraction and the layout picture, GDS |
| `make signoff` | Both revisions: the base to GDS, then its `signoff`, own checks and views on cores 8 to 14 beside the ECO revision's rounds and GDS on cores 0 to 7, then the ECO revision's `signoff`, own checks and views (not yet run whole) |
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
