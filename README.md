# Droitwich-CMD

Droitwich-CMD is the global-motion and cadence detector of a sixteen-channel
broadcast transcoder. One block serves eight genlocked 1080i or 1080p60 luma
channels. It counts field differences over a 4 x 4 region grid, scores a
ten-field window against the 3:2 and 2:2 cadences with lock hysteresis, and
fits a six-parameter affine motion model to each field's 1,020 block vectors
in up to four outlier-rejecting passes. It is a flat ASAP7 block with 17 SRAM
macros, to be signed off at 1.14 GHz and raised to 1.188 GHz by timing ECO.

![Routed block, run 25](runs/img/r25_final.png)

The picture shows the routed base revision of run 25, whose layout run 26 rebuilt unchanged: vector
store macros along the north edge, window macros along the south edge, the register file at the
west edge, registers coloured by unit (solver red, fold orange, lanes olive, cadence blue, result
light blue, difference unit green) and combinational cells light grey. The ECO revision's layout
differs only in its swapped and added cells (runs/img/r25_eco_final.png).

## State at this commit

- **Signed off as a release:** release 1.2, commit 1b4ad9d (RTL of d4654d6). `make signoff` on
  its clean checkout from an empty build folder (run 37, runs/r37_make_signoff.rst) reads SIGNOFF
  PASS with `--release` for both revisions, the base at 877 ps (1.14 GHz, 29 checks, setup +13.7 ps
  at SS, hold +5.1 ps at FF) and the ECO revision at 841.7 ps (1.188 GHz, 30 checks, setup +20.1 ps
  at SS, hold +6.7 ps at FF, 0.0199% of the base's cells added or moved), with every own check,
  in 4 h 37 min. Its RTL mends four defects of release 1.1 (b5d9804, retimed by e773394 and d4654d6):
  a region's first segment in a field replaces its entry, a field completes only when all its
  regions are final, finals of one channel may come in consecutive cycles, and a fit of a channel
  waits for the previous fit's last solve. It keeps the fifth: one channel's complete fields of
  fewer than about 100 beats, sent back to back, lose scorings, and a start afresh drops its
  channel's queued scorings.
- **RTL at this commit (82ca534):** the window scores every complete field at any rate that the
  interface allows, within 400 `clk` cycles of its completing beat (interface 3.5; plan section 7.1
  derives 284). The eight window macros are shared by region entry, completions are queued over
  all channels, and eight read lanes sum a scoring in 21 cycles; a start afresh clears a channel's
  lock states after the scorings of its earlier fields. The bench's cases score_rate_min,
  score_rate_min8 and window_restart8 fail on the RTL of release 1.2 and pass on this RTL, with
  the rest of the bench, at LANES = 2 and 4.
- **This RTL is not laid out.** Run 38 took it to global routing on three threads beside run 37:
  105,695 synthesized cells, starting utilization 54.32%, `clk` tree median 446.0 ps at SS,
  setup -9.0 ps and hold +3.7 ps at global routing with no overflow (release 1.2: -2.5 ps and 54.57%
  at the same stage; runs/r38_window_rework.rst). Run 39 is `make signoff` on a clean clone of
  82ca534 from an empty build folder, started in the session of this commit and to be continued in
  its folder at the same commit. Its stages to global routing repeat run 38's figures at eight
  threads. Its routed base read setup +1.6 ps at SS before the ECO stage (release 1.2: -14.1 ps),
  but its final database reads -196.5 ps at SS on `scan_out[1]` and -159.3 ps on
  `u_window.queue_count_q[4]`, after the ECO stage had moved four scan chain ends (chains 0 and 1
  now end on window registers). This is not yet diagnosed; the base's sign-off was running when
  this commit was made.
- signoff/pending is empty.

The table below gives release 1.2's figures (run 37, which repeats runs 31 and 35 on the same RTL
and flow) where a row names run 37, and release 1.1's (RTL of 3061ea5) elsewhere.

## Releases

| Release | Flow | Figures | State |
|---|---|---|---|
| 1.0 | ce6f620 | d6263f6 (runs 23 and 24) | Both revisions SIGNOFF PASS with `--release`; `make signoff` 4 h 59 min 48 s (run 24) |
| 1.1 | 830043d | 95b4bc5 and 4fefe73 (run 25, `--record`), aeddd16 (run 26, `--release`) | Both revisions SIGNOFF PASS with `--release`; every `clk` port register within 30 ps of its mean at every corner in both revisions; `make signoff` 4 h 26 min 47 s, peak memory 39.6 of 47 GB (run 26) |
| 1.2 | 1b4ad9d | runs/signoff.csv of runs 31 and 35 (`--record`, 1b84930 for `cmd_eco`); run 37 (`--release`, runs/r37_make_signoff.rst) | Both revisions SIGNOFF PASS with `--release` from an empty build folder in one run; RTL of d4654d6, which mends four of release 1.1's five defects; `make signoff` 4 h 37 min in one session (run 37) |

Each released commit builds by `make signoff` from its own checkout. Release 1.0's README, with its
own table, is this file at commit d6263f6.

## Targets and results

The table compares the specification's targets with the figures of release 1.2: run 37, its
release run, which rebuilt both revisions of the RTL of d4654d6 from an empty build folder and
repeats the figures of runs 31 and 35 (the development builds of that RTL, whose `--record` runs wrote
runs/signoff.csv) to the last digit. Where a row names run 31 or run 35, run 37 read the same
figure. Release 1.1's figures (runs 25 and 26, RTL of 3061ea5) stand beside them, and release 1.0's
in brackets where they differ. The RTL of this commit is not laid out; its figures from run 38
(global routing) are in the State section above. The block is flat, so its sign-off timing is its
flat timing. Runs are listed in runs/runs.rst. Tree-stage figures are run 22's, whose tree runs 23
to 26 keep, where a row names no other run.

| Target | Specification | Base revision, 877 ps (release 1.2 where runs 30, 31 or 35 are named; release 1.1 otherwise) | ECO revision, 841.7 ps (release 1.2 where run 35 is named; release 1.1 otherwise) | Source |
|---|---|---|---|---|
| Setup | met at SS with 5% OCV | release 1.2 (run 31): WNS +13.7 ps at SS (TT +139.0, FF +167.4 ps), TNS 0, `shift` +461.1 ps; release 1.1: WNS +6.0 ps at SS (TT +143.4, FF +174.9 ps), TNS 0, `func` (1.0: +5.2 ps at SS); `shift` +462.5 ps at SS | run 35: WNS +20.1 ps at SS (TT +121.2, FF +151.0 ps), TNS 0, `shift` +461.1 ps at SS; release 1.1: WNS +4.5 ps at SS (TT +126.0, FF +154.4 ps), TNS 0, timed at 841.7 ps (1.0: +3.8 ps) | signoff slack |
| Hold | >= 0 at every corner | run 31: +5.1 ps at FF (SS +18.3, TT +14.6 ps), both modes; release 1.1: +4.1 ps at FF (SS +23.2, TT +15.2 ps), both modes (1.0: +4.2 ps) | run 35: +6.7 ps at FF (SS +18.3, TT +14.6 ps), both modes; release 1.1: +4.5 ps at FF (SS +22.9, TT +15.0 ps), both modes (1.0: +4.1 ps) | signoff slack |
| Clock tree latency | median at SS at most 450 ps (aim 350) | release 1.2: 450.6 ps at SS, 0.6 ps over, and 249.9 ps at FF at the tree stage (runs 30 and 37, see Open); this commit's RTL: 446.0 ps at SS (runs 38 and 39, not yet signed off); release 1.1: 445.0 ps at SS, 246.0 ps at FF at the tree stage (run 22); routed mean arrival at SS, TT and FF 424.2, 332.6 and 281.3 ps (run 35), 411.4, 320.4 and 269.4 ps (release 1.1); no delay cells | the same tree; routed mean arrival 423.7, 332.1 and 280.9 ps (run 35) | tree stage report, signoff clocks |
| Clock tree balance | `clk` registers within 40 ps of the median | 19,646 of 21,209 at SS at the tree stage (run 22) | the same tree | tree stage report |
| Port registers | within 5% of the period of their mean (aim for 1.1: 30 ps) | run 31: `clk` 24.2, 24.9 and 25.5 ps at SS, TT and FF against 43.85 ps (run 30: 48.6 ps at SS, one chain's first register), `hclk` 58.3 ps; release 1.1: `clk` 24.6, 23.9 and 26.6 ps at SS, TT and FF against 43.85 ps (1.0: 40.7, 27.6, 28.1); `hclk` 74.8 ps at SS against 100 ps | run 35: `clk` 24.4, 24.9 and 25.5 ps at SS, TT and FF against 42.085 ps, `hclk` 58.3 ps; release 1.1: `clk` 24.7, 23.9 and 26.7 ps (1.0: 40.7, 27.7, 28.1); `hclk` 74.8 ps at SS | signoff clocks |
| Clock-pin slew | 60 ps at TT | run 31: 41.1 ps; release 1.1: 59.1 ps (1.0: 58.9) | run 35: 40.8 ps; release 1.1: 59.7 ps (1.0: 59.0) | signoff clocks |
| Throughput | 1,000 samples per 1,000 cycles | 1,000; release 1.2: 1,000 (run 30, section 3) | 1,000; release 1.2: 1,000 | bench, workload run |
| Fit time, eight channels | <= 20 us | 17.62 us; release 1.2: 17.62 us (run 30, section 3) | 16.92 us; release 1.2: 16.917 us (bench of `signoff/cmd_eco.toml`) | bench, workload run |
| Starting utilization | 53% | 52.94% on the netlist at RTL freeze (2a4656c), core fixed then; 54.57% for release 1.2 and 54.32% for this commit's RTL (run 38) on the same core (not met, see Open) | the same | `make outline` |
| Outline | 1.6:1, die at most 66,947 um2 | die 322.812 x 201.960 um (65,195 um2, aspect 1.5984), core 315.900 x 197.640 um | the same | floorplan check |
| Routing layers | M1 to M7 | run 31: M2 to M7, no overflow, no router violation, 817.1 mm; release 1.1: 777.0 mm | no router violation in any round; run 35: 817.1 mm; release 1.1: 777.0 mm | signoff routing |
| Static IR drop | <= 3% per rail | run 31: 1.23% VDD (8.61 mV), 1.00% VSS (7.01 mV); release 1.1: 1.23% VDD (8.60 mV), 1.19% VSS (8.3 mV), over the M9 pin shapes as ideal sources | run 35: 1.27% VDD (8.87 mV), 1.03% VSS (7.22 mV); release 1.1: 1.27% VDD (8.87 mV), 1.23% VSS (8.64 mV) | signoff ir |
| Power | macros 3.5, 2.5 and 2.0 mW each at full rate | run 31: 121.4 mW; release 1.1: 121.3 mW on the workload at TT (estimate: the macros' views are typical only) | run 35: 124.3 mW; release 1.1: 124.2 mW (estimates) | signoff power |
| SLVT share | <= 35% | run 31: 4.08% of 115,548 standard cells; release 1.1: 4.10% of 108,307 standard cells | run 35: 4.72% of 115,565; release 1.1: 4.75% of 108,351 (1.0: 4.73%) | `make check-vt` |
| Idle power | <= 15% of full load | runs 35 and 37: 11.2% (idle 1.99 mW, workload 17.80 mW, TT, final netlist and SPEF); release 1.1: 11.1% (idle 1.95 mW, workload 17.62 mW) | run 37: 11.1% at 841.7 ps (idle 2.06 mW, workload 18.57 mW, first attempt; run 35 the same at its second); release 1.1: 11.1% at 841.7 ps (idle 2.03 mW, workload 18.38 mW) | `make check-idle` |
| ECO disturbance | added and moved at most 3% of the base's cells | .. | run 35: 0.0199% (17 added, 6 moved; 10 resized and 741 swapped, 43 of them registers, move nothing); release 1.1: 0.0443% (1.0: 0.048%) | ECO round reports, signoff goals |
| Size | 96,000 planned (ceiling 1.5 times) | release 1.2: 105,816 synthesized cells (sign-off's count, runs 31 and 37); this commit's RTL: 105,695 (run 38, the flow's count); release 1.1: 99,696 synthesized (sign-off's count); 108,307 placed standard cells; 4,173 hold buffers from the tree stage (run 22) and 337 cells added by the ECO stage, 2 port leaves resized | run 35: 17 cells added; release 1.1: 44 | final database |
| Scan | 8 chains, 7 on `clk`, 1 on `hclk` | run 31: 23,001 registers on 8 chains, two chains' first registers chosen again in the ECO stage, shift passes on the final netlist; release 1.1: 21,646 registers on 8 chains, 256 random bits flushed through each on the final netlist | the same 8 chains, shift passes | `make check-scan` |
| Reset, four-state | no unknown control output | 8 of 8 control outputs known after both resets | pass | `make check-xreset` |
| Equivalence | each round equivalent to the frozen netlist | pass (6 of 6 items) | run 35: the final revision passes (6 of 6 items), frozen logic, tree, pins, ports and outline unchanged, and rounds 1 to 3 each pass (6 of 6 items, `make eco_rounds_equiv` inside `make signoff`, run 37); release 1.1: also rounds 1 to 3 each (runs/r25_port_leaves.rst, section 7) | signoff equiv |
| Mutants | 26 of 30 and 14 of 20 caught | release 1.2: 28 of 30 and 18 of 20, survivors 19, 21, 95 and 102 (run 37); this commit's RTL: 28 of 30 and 19 of 20, survivors 19, 21 and 94 (`--only mutants` on a clean clone of 82ca534); release 1.1: 28 of 30 and 19 of 20; survivors 19, 21 and 95 have no legal test (design review T12, T18, T19) | release 1.2: 28 of 30 and 18 of 20 in its own draw, survivors 19, 21, 95 and 102 (run 37; run 35's draw read 27 of 30 with survivor 15, which the `ahb` run of eaa9696 catches); release 1.1: 27 of 30 and 19 of 20 | signoff mutants |
| Coverage | 90% lines and branches | release 1.2: 99.6% lines, 99.0% branches (run 37); this commit's RTL: 100% lines and branches (`make coverage`, run 38); release 1.1: 99.9% lines, 99.9% branches | the same RTL | signoff coverage |
| DRC, LVS | kit deck clean, beyond stock classes | pass; LVS traces metal and vias to the cells' pins (the kit has no LVS deck) | pass | signoff drc and lvs |
| Sign-off | SIGNOFF PASS | release 1.2: SIGNOFF PASS, 29 passed with `--release` (run 37, `make signoff` on a clean checkout from an empty build folder), 28 with `--record` (run 31); release 1.1: SIGNOFF PASS: 29 passed with `--release` (run 26), 28 with `--record` (run 25); release 1.0: 29 passed with `--release` (runs 23 and 24) | release 1.2: SIGNOFF PASS, 30 passed with `--release` (run 37), 29 with `--record` (run 35); release 1.1: SIGNOFF PASS: 30 passed with `--release` (run 26e), 29 with `--record` (run 25e); frozen logic, tree, pins, ports and outline unchanged; release 1.0: 30 passed with `--release` | `signoff run` |

## Status

Closed:

- Specification (doc/interface.rst), plan with its derivations (doc/plan.rst), idle gating note
  (doc/idle_gating.rst), integration notes (doc/integration.rst, figures of runs 21, 23 and 25) and
  the review tables (doc/design_review.rst, findings T1 to T24 and P1 to P3 with their runs).
- Bit-exact Python reference model and its test cases (model/, tests/cases/).
- Full RTL of every unit with LANES = 2, all 17 macros behind wrappers. The RTL was frozen at
  2a4656c and changed twice since, for idle gating (22bdea8 and 3061ea5, design review T22) and for
  the pixel path's and fitter's defects (b5d9804) with their retiming for layout (e773394, d4654d6); the core
  and die are those of the freeze.
- The rules that b5d9804 mends, in the specification (interface 3.4, 3.5 and 4.3) and in the model, and their tests in the bench's `cadence`
  and `fit` runs (region_final, first_segment, final_spacing, score_rate, fit_order), which fail on
  the RTL of 69d190e at LANES = 2 and 4 and pass on b5d9804.
- The interface specification's statements on read forwarding, STATUS[8], the repeated status
  transfer, interleaved vectors, starting afresh, the fit parameters, the vector hold-off and
  `res_tvalid` across `rst_n` (interface 2.2, 4.1, 4.3, 4.4, 5.1 to 5.4, 6.2, 7.1 and 7.3), with the
  integration notes and the plan's H-tree (6.2).
- Self-checking testbench from the specification; every finding of the reviews has its run.
- Constraints for `func` and `shift`, whose crossing bounds follow the `clk` period.
- The flow from synthesis to GDS driven by make from an empty build folder: 2 h 14 min of stage time
  on eight threads in run 26, with the port sessions, and 2 h 27 min in run 24 (2 h 19 min in run 21, 3 h 17 min of stage time in runs 22 and 23 with the ECO
  stage's three routing attempts, which run 24 replaced by one).
- Release 1.2: `make signoff` from a clean checkout of 1b4ad9d (run 37) rebuilt both revisions of
  the RTL of d4654d6 from an empty build folder in one session (4 h 37 min) and signed them off with
  the release bars, with every own check, view and per-round equivalence proof; the record check
  passed on both against runs/signoff.csv, the ECO stage and each round routed in one attempt with
  the generated pin list, and the idle check's simulator build ran within its own time-out
  (runs/r37_make_signoff.rst).
- Every complete field is scored at any rate (this commit's RTL, 82ca534; interface 3.5 with its
  bound of 400 `clk` cycles, plan section 7.1, design review section 6): score_rate_min (the 76-beat
  fields of one channel back to back), score_rate_min8 (eight channels with fields of 64 to 100
  beats) and window_restart8 (a start afresh behind a queued scoring) fail on release 1.2's RTL and
  pass on this RTL at LANES = 2 and 4, with the rest of the bench; the reference model already
  scored every complete field. Not laid out yet (see Open).
- Release 1.1: `make signoff` from a clean checkout of 2a45a11, flow 830043d (run 26), rebuilt both
  revisions and signed them off with the release bars in 4 h 26 min 47 s, peak memory 39.6 of 47 GB, with
  every own check and view; the record check passed on both against run 25's figures, and the ECO
  stage and each round routed in one attempt (runs/r26_make_signoff.rst, design review P1, P2).
- Release 1.0: `make signoff` from a clean checkout of ce6f620 (run 24) rebuilt both revisions and
  signed them off with the release bars in 4 h 59 min 48 s, with every own check and view (section
  Targets and results).
- The base revision at 877 ps: SIGNOFF PASS on runs 23 to 26, with and without the release bars,
  and its five own checks (scan shift, four-state reset, SLVT share, idle ratio 11.1%, floorplan).
- The ECO revision at 841.7 ps: three rounds on run 23's routed database, each a make target
  (runs/r23_eco_rounds.rst), setup at 841.7 ps from -30.1 ps to +3.8 ps, 0.048% of the base's cells
  added or moved, each round equivalent by sign-off's equiv check; SIGNOFF PASS with the record (29
  checks) and with the release bars (30, runs 23 and 24), and its five own checks (idle
  ratio 11.0%). On release 1.1's base the rounds take setup at 841.7 ps from -29.3 ps to +4.5 ps
  with 0.0443% of the base's cells added or moved (runs 25e and 26e).
- Port registers (design review T24) on runs 25 and 26 of release 1.1: the base's ECO stage
  sizes the `clk` port leaves on the routed wires, and sign-off reads every `clk` port register
  within 30 ps of its mean at every corner in both revisions (worst 26.7 ps, ECO revision at FF;
  24.7 ps at SS, 17.4 ps inside 42.085 ps). `hclk` stays at 74.8 ps. Both revisions SIGNOFF PASS
  with `--record` in run 25 and with `--release` in run 26, and their five own checks pass in both
  (runs/r25_port_leaves.rst, sections 8 and 9; runs/r26_make_signoff.rst, section 3).
- Scan chain ends on the routed wires (af50f72, run 31): the base's ECO stage replaces a chain
  end that lies more than 25 ps from the clock's mean at any corner by the nearest register of its
  chain within 15 ps at all three, and the own scan check reads the routed chain table. In run 31
  it moved the first registers of chains 5 and 4, and sign-off's clocks check went from 48.6 ps
  (run 30, over 43.85 ps) to 24.2 ps at SS.
- The ECO revision of release 1.2's RTL at 841.7 ps (run 35, runs/r35_eco_rounds.rst): round 2's
  registers move swapped 43 registers at the ends of paths under the margin to SLVT on round 1's
  routed wires, and the three rounds took setup at SS from -21.6 ps on the routed base to +20.1 ps
  in the flow's reading and sign-off's, hold at FF +6.7 ps, with 0.0199% of the base's cells added
  or moved and the SLVT share at 4.72%. Its `--record` run renewed runs/signoff.csv's `cmd_eco`
  rows.
- The ECO routes' pin list (design review P1) is generated: scripts/eco_dr_pins.sh wrote
  flow/settings/eco_dr_pins.txt from the attempts of runs 34 (the base's ECO stage) and 35 (the
  rounds), committed in 1b4ad9d, so that those routes take in their first attempt the pins on which they
  stopped (`u_cadence.old_sp_q[0][9]$_DFFE_PP_/SE` and `u_cadence.s1_l5[4][32]$_DFFE_PP_/D`). Run
  25's list, in which the ECO stage and each round routed in one attempt in runs 25 and 26, is
  diagnosed in run 25's record (section 6).
- Mutant 15 (`u_cdc.config_ack_q` not held while the configuration request is high) is caught by
  the `ahb` run since eaa9696: the configuration is also transferred with `clk` at 1.000 ns, so that
  `hclk` samples the acknowledge at one fixed phase. On that change the transfer of the first lone
  write never completes at 841.7 ps, where the 7-cycle latency check reads 5 to 7 cycles; on the RTL
  the latency is at most 6 cycles.
- Floorplan IR: the clean-clone CI run of 300f8c4 repeated it on the floorplan of runs 20 to 23
  (VDD 1.42%, VSS 2.46% against 3%).
- `make views` and `make eco_views`, built by `make signoff` in runs 24 and 26 for both revisions: LEF abstract, a
  Liberty model per corner in a session of its own, GDS, netlist, SPEF, plain SDC per mode written
  on the final database, timing report, and with `views-reports` sign-off's timing, IR and power
  reports.

Open:

- **This commit's RTL is not laid out.** Run 39, `make signoff` on a clean clone of 82ca534 from an
  empty build folder, had built the base's GDS (setup -196.5 ps at SS after the ECO stage, not yet diagnosed) when this commit was made and goes on in its folder at
  the same commit. Until it signs off both revisions with `--release`, release 1.2 is the last
  signed-off layout, and its RTL keeps the window's limit: one channel's complete fields of fewer
  than about 100 beats, sent back to back, lose scorings (the shortest legal field at 16 x 16 has 64
  beats), and a start afresh drops its channel's queued scorings. Run 38 read setup -9.0 ps at
  global routing on this RTL (release 1.2: -2.5 ps at the same stage). runs/signoff.csv holds the
  figures of release 1.2's RTL, so the record check of this RTL's release run needs a `--record` run
  of its own first (`make signoff SIGNOFF_FLAGS=--record`), as for releases 1.1 and 1.2.
- The sign-off tool refuses `--release` together with `--record`, so the two are separate runs.
- scripts/rate_probe.sh (with rate_probe.sv and rate_cases.py) and scripts/rate_schedule.py measure
  the window of release 1.2 and run at 4344289; the probe binds to registers that this commit's
  window no longer has.
- The `clk` tree's median latency at SS is 450.6 ps at the tree stage of release 1.2 (runs 30 and
  32 to 37), 0.6 ps over the plan's 450 ps (release 1.1: 445.0 ps). Sign-off reads the routed mean
  arrival at SS at 424.2 ps. This commit's RTL has 22,327 `clk` registers against 22,564, and the
  tree stage of run 39 (`make signoff` on 82ca534) reads its median at 446.0 ps, within the plan's
  450 ps; that layout is not yet signed off.
- Starting utilization is 54.57% for release 1.2 (run 30) and 54.32% for this commit's RTL (run 38)
  on the core fixed at RTL freeze, against the specification's 53%. The floorplan check allows up to
  2 points above the plan while the outline is fixed (runs/r27_mended_rtl.rst, section 4).
- The single-channel case window_restart keeps LOCK_CTRL's reset enter count of 5, so its channel
  never locks and a window that restarted its physical slots at a start afresh would still pass it;
  window_restart8 fails on such a window in all ten tries (checked on a copy of the RTL, not a
  committed change).
- Mutant 102 of release 1.2's RTL (`slide_phys` at `ctx_base_phys` 14) survives there. By the
  reading in run 28's record (section 2) it changes no address, so no test can show it; sign-off's
  proof did not decide it. This commit's window has no such logic.
- The bench's twelve runs took 39 s together on one core beside a placement run, at sign-off's
  guide of 40 s for all runs, of which the `cadence` run takes 11.5 s.

- `clk_free_l8`, the leaf of `port_beat[35]` and `port_beat[43]`, is the earliest port leaf (-26.6
  ps at FF at sign-off, run 25). The stage sizes leaves only; a balancing buffer ahead of an early
  leaf is not in it. The 30 ps aim is met without it.
- The clock-pin slew at TT is 59.7 ps on run 25's ECO revision against 60 ps (59.0 ps in release
  1.0), at `u_window.g_channel[5].sum_low[4]`: 0.3 ps is left. Its leaf net keeps its cells and
  wires, and its capacitance rose from 13.05 to 13.41 fF from wires that the rounds routed again
  beside it (run 25 record, section 12).
- The flow's own timing reads both corners in one session, where the SDC helper chooses one
  reference register for both; sign-off chooses one per corner. On run 22's final database one input
  path read 1.5 ps apart; the ECO stage's 10 ps hold margin covers it.
- Mutants 19, 21 and 95 survive with no legal test: 19 shows at no port and the bench may observe
  ports only, 21's bit is 0 in every legal write, and 95 shows only under a reset shorter than the
  specified eight cycles (design review T12, T18, T19). In this commit's draw they are 19, 21 and
  94 (the same reset register), and 21's bit is one that the read lanes never take.
- The port-rule audit found two inputs that reach logic before a register, both by design: `hwdata`
  into `hrdata` and `hresetn`.
- The ECO stage's and the rounds' routing may stop on a pin without access (DRT-1231); flow/eco_dr.sh
  routes again with those pins' nets, which took three attempts in runs 22 and 23's ECO stage. The
  first attempts are given the pins of the generated list (runs 34 and 35's); a changed design may
  stop on other pins, and then costs about 20 minutes an attempt again. No prediction of such pins before
  routing has been tried.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `cmd_top` |
| `tb/` | Self-checking testbench, SRAM behavioural models, coverage waivers |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/cases/` | Stimulus and expected results written by the model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `scripts/` | The project's own checks, the clock-arrival readings behind run 22's record (`port_arrivals.tcl`, `port_compare.py`), the DRT-1231 pin readings of run 25's record (`pin_access.tcl`, `pin_area.py`), the generator of the ECO routes' pin list (`eco_dr_pins.sh`), and the port readings by interface of run 25's record (`port_readings.sh`, `port_hold.tcl`); the scoring-rate probe of run 28's record (`rate_probe.sh` with `rate_probe.sv` and `rate_cases.py`, a measurement outside the bench and CI); the raised-clock reading of run 34's record (`raise_probe.tcl`, a reading outside the flow that saves no database); run 24's port-leaf study script was replaced by the ECO stage's sessions (flow/eco_ports.sh) |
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
| `make signoff` | Both revisions, from an empty build folder on 15 cores: the base to GDS on cores 0 to 7, then its `signoff --release`, own checks and views on cores 8 to 14 beside the ECO revision's rounds and GDS on cores 0 to 7, then sign-off's equiv check of each ECO round's database, the ECO revision's own checks and views, and its `signoff --release` (4 h 37 min in run 37, 4 h 26 min 47 s in run 26, 4 h 59 min 48 s in run 24; more than one session on the slower machines of runs 32 to 35; `SIGNOFF_FLAGS=` runs both sign-offs without the release bars, `ECO_SIGNOFF_FLAGS` sets the ECO revision's alone) |
| `make views`, `make eco_views` | LEF abstract, Liberty at SS, TT and FF (one session each), GDS, netlist, SPEF, SDC and timing report in `build/cmd/views/` and `build/cmd_eco/views/` |
| `make eco_round_1`, `eco_round_2`, `eco_round_3`, `eco_gds`, `eco_signoff` | The ECO revision's rounds on a copy of the routed base in `build/cmd_eco/` (1: Vt swaps and sizing; 2: registers to SLVT, buffers and hold; 3: Vt swaps and sizing on round 2's wires), its GDS and its sign-off with `signoff/cmd_eco.toml` |
| `make eco_rounds_equiv` | Sign-off's equiv check on each round's database (`signoff run signoff/cmd_eco.toml --only equiv -D stage=eco_N`, about 2 minutes a round) |
| `make own-checks` | Scan shift, four-state reset, SLVT share, idle ratio and floorplan on the final database |
| `make coverage` | Line and branch coverage of the RTL by the bench |
| `make check-scan`, `check-xreset`, `check-vt`, `check-idle` | The own checks on the placed database |
| `python3 -m pytest model` | Reference model tests |
| `python3 model/gen_cases.py` | Writes `tests/cases/` again |

A stage reruns when the content of its inputs changes. `signoff run
signoff/cmd.toml -D stage=4_cts --only crossings` runs logic checks early on
another database of the flow.
