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

- **Signed off as a release:** release 1.1 (commit 2a45a11, RTL of 3061ea5). `make signoff` on its
  clean checkout reads SIGNOFF PASS with `--release` for both revisions, the base at 877 ps (1.14
  GHz, 29 checks) and the ECO revision at 841.7 ps (1.188 GHz, 30 checks), with every own check
  (run 26, runs/r26_make_signoff.rst). Its RTL has the five defects below.
- **RTL:** this commit mends four defects of the pixel path and the fitter (b5d9804, retimed for
  layout by e773394 and d4654d6): a region's first segment in a field replaces its entry, a field
  completes only when all its regions are final, finals of one channel may come in consecutive
  cycles, and a fit of a channel waits for the previous fit's last solve. The bench's runs
  region_final, first_segment, final_spacing, score_rate and fit_order fail on the RTL of 69d190e
  and pass on this RTL. The fifth, short-line fields that come faster than the window scores them,
  is not mended (see Open).
- **Both revisions of this RTL on run 35's build** (runs/r35_eco_rounds.rst): the base built from
  an empty folder at 11e0828 (run 34), whose RTL and base flow this commit keeps, and the ECO
  rounds, both sign-offs and the own checks at 97ce06b and 1b84930, on one build folder.
  - Base, 877 ps: SIGNOFF PASS with `--release`, 29 checks; setup +13.7 ps at SS, hold +5.1 ps at
    FF; own checks 5 of 5 pass.
  - ECO revision, 841.7 ps: SIGNOFF PASS with `--release`, 30 checks; setup +20.1 ps at SS, hold
    +6.7 ps at FF, 0.0199% of the base's cells added or moved; own checks 5 of 5 pass (the
    idle-ratio check at its second attempt, see Open). Round 2's registers move, which swapped 43
    registers to SLVT on round 1's routed wires, closed the setup miss that `make signoff` read
    on 11e0828 (-6.9 ps at `u_cadence.s2_d[1][34]`). runs/signoff.csv's `cmd_eco` rows are this
    revision's `--record` figures (run 35).
  - signoff/pending is empty.
- **Not yet a release:** `make signoff` on a clean checkout of one commit has not been run to its
  end on this RTL. From an empty build folder it takes more than one session on this machine (the
  base 4.5 hours to GDS, the rounds 3.1 hours, each sign-off about an hour). Run 37 is that run on a
  clean clone of 1b4ad9d, started from an empty build folder and to be continued on that folder at
  the same commit (runs/runs.rst). Run 36, the same run on the same layout inputs, repeated run 34's
  stages to detailed routing byte for byte (tree, clock-tree and global-route reports, routed
  database; the `clk` tree's median at SS again 450.6 ps), and its build folder was lost with its
  machine during the base's ECO stage.
- **Since run 35** (eaa9696 to 1b4ad9d, on top of the layout inputs that runs 31, 34 and 35
  built): `make signoff` proves each ECO round's database equivalent by sign-off's equiv check, the
  idle-ratio check's simulator build has a time-out of its own, the ECO routes' pin list is run 34
  and 35's, and the bench's `ahb` run catches mutant 15. The base's layout inputs other than the pin
  list are unchanged.

The table below gives run 35's figures for this RTL where a row names it, and release 1.1's (RTL
of 3061ea5) elsewhere.

## Releases

| Release | Flow | Figures | State |
|---|---|---|---|
| 1.0 | ce6f620 | d6263f6 (runs 23 and 24) | Both revisions SIGNOFF PASS with `--release`; `make signoff` 4 h 59 min 48 s (run 24) |
| 1.1 | 830043d | 95b4bc5 and 4fefe73 (run 25, `--record`), aeddd16 (run 26, `--release`) | Both revisions SIGNOFF PASS with `--release`; every `clk` port register within 30 ps of its mean at every corner in both revisions; `make signoff` 4 h 26 min 47 s, peak memory 39.6 of 47 GB (run 26) |

Each released commit builds by `make signoff` from its own checkout. Release 1.0's README, with its
own table, is this file at commit d6263f6.

## Targets and results

The table compares the specification's targets with the figures of release 1.1: run 25, its
development build, and run 26, its release run, which rebuilt run 25's layout of both revisions and
whose sign-off figures pass the record check against run 25's (base revision, and its ECO revision
as runs 25e and 26e). Release 1.0's figures (runs 23 and 24, which agree) are in brackets where they
differ. The block is flat, so its sign-off timing is its flat timing. Runs are listed in
runs/runs.rst; the records are runs/r25_port_leaves.rst and runs/r26_make_signoff.rst, and
runs/signoff.csv holds the figures of the last `signoff run --record` of each configuration: run 31
for `cmd` and run 35 for `cmd_eco`, both of this commit's RTL. Where a row names run 31 or run 35,
its figure is that of this commit's RTL (runs/r31_chain_ends.rst, runs/r35_eco_rounds.rst); run 35's
base sign-off repeats run 31's figures. Tree-stage figures are run 22's, whose tree runs 23 to 26 keep, where a row names no other run. Tree-stage figures are run 22's, whose tree runs 23 to 26 keep.

| Target | Specification | Base revision, 877 ps (runs 25 and 26; runs 31 and 35 where named) | ECO revision, 841.7 ps (runs 25e and 26e; run 35 where named) | Source |
|---|---|---|---|---|
| Setup | met at SS with 5% OCV | this commit's RTL (run 31): WNS +13.7 ps at SS (TT +139.0, FF +167.4 ps), TNS 0, `shift` +461.1 ps; release 1.1: WNS +6.0 ps at SS (TT +143.4, FF +174.9 ps), TNS 0, `func` (1.0: +5.2 ps at SS); `shift` +462.5 ps at SS | run 35: WNS +20.1 ps at SS (TT +121.2, FF +151.0 ps), TNS 0, `shift` +461.1 ps at SS; release 1.1: WNS +4.5 ps at SS (TT +126.0, FF +154.4 ps), TNS 0, timed at 841.7 ps (1.0: +3.8 ps) | signoff slack |
| Hold | >= 0 at every corner | run 31: +5.1 ps at FF (SS +18.3, TT +14.6 ps), both modes; release 1.1: +4.1 ps at FF (SS +23.2, TT +15.2 ps), both modes (1.0: +4.2 ps) | run 35: +6.7 ps at FF (SS +18.3, TT +14.6 ps), both modes; release 1.1: +4.5 ps at FF (SS +22.9, TT +15.0 ps), both modes (1.0: +4.1 ps) | signoff slack |
| Clock tree latency | median at SS at most 450 ps (aim 350) | run 30 (this commit's RTL): 450.6 ps at SS, 0.6 ps over, and 249.9 ps at FF at the tree stage (see Open); release 1.1: 445.0 ps at SS, 246.0 ps at FF at the tree stage (run 22); routed mean arrival at SS, TT and FF 424.2, 332.6 and 281.3 ps (run 35), 411.4, 320.4 and 269.4 ps (release 1.1); no delay cells | the same tree; routed mean arrival 423.7, 332.1 and 280.9 ps (run 35) | tree stage report, signoff clocks |
| Clock tree balance | `clk` registers within 40 ps of the median | 19,646 of 21,209 at SS at the tree stage (run 22) | the same tree | tree stage report |
| Port registers | within 5% of the period of their mean (aim for 1.1: 30 ps) | run 31: `clk` 24.2, 24.9 and 25.5 ps at SS, TT and FF against 43.85 ps (run 30: 48.6 ps at SS, one chain's first register), `hclk` 58.3 ps; release 1.1: `clk` 24.6, 23.9 and 26.6 ps at SS, TT and FF against 43.85 ps (1.0: 40.7, 27.6, 28.1); `hclk` 74.8 ps at SS against 100 ps | run 35: `clk` 24.4, 24.9 and 25.5 ps at SS, TT and FF against 42.085 ps, `hclk` 58.3 ps; release 1.1: `clk` 24.7, 23.9 and 26.7 ps (1.0: 40.7, 27.7, 28.1); `hclk` 74.8 ps at SS | signoff clocks |
| Clock-pin slew | 60 ps at TT | run 31: 41.1 ps; release 1.1: 59.1 ps (1.0: 58.9) | run 35: 40.8 ps; release 1.1: 59.7 ps (1.0: 59.0) | signoff clocks |
| Throughput | 1,000 samples per 1,000 cycles | 1,000; this commit's RTL: 1,000 (run 30, section 3) | 1,000; this commit's RTL: 1,000 | bench, workload run |
| Fit time, eight channels | <= 20 us | 17.62 us; this commit's RTL: 17.62 us (run 30, section 3) | 16.92 us; this commit's RTL: 16.917 us (bench of `signoff/cmd_eco.toml`) | bench, workload run |
| Starting utilization | 53% | 52.94% on the netlist at RTL freeze (2a4656c), core fixed then; 54.57% for this commit's RTL on the same core (run 30; not met, see Open) | the same | `make outline` |
| Outline | 1.6:1, die at most 66,947 um2 | die 322.812 x 201.960 um (65,195 um2, aspect 1.5984), core 315.900 x 197.640 um | the same | floorplan check |
| Routing layers | M1 to M7 | run 31: M2 to M7, no overflow, no router violation, 817.1 mm; release 1.1: 777.0 mm | no router violation in any round; run 35: 817.1 mm; release 1.1: 777.0 mm | signoff routing |
| Static IR drop | <= 3% per rail | run 31: 1.23% VDD (8.61 mV), 1.00% VSS (7.01 mV); release 1.1: 1.23% VDD (8.60 mV), 1.19% VSS (8.3 mV), over the M9 pin shapes as ideal sources | run 35: 1.27% VDD (8.87 mV), 1.03% VSS (7.22 mV); release 1.1: 1.27% VDD (8.87 mV), 1.23% VSS (8.64 mV) | signoff ir |
| Power | macros 3.5, 2.5 and 2.0 mW each at full rate | run 31: 121.4 mW; release 1.1: 121.3 mW on the workload at TT (estimate: the macros' views are typical only) | run 35: 124.3 mW; release 1.1: 124.2 mW (estimates) | signoff power |
| SLVT share | <= 35% | run 31: 4.08% of 115,548 standard cells; release 1.1: 4.10% of 108,307 standard cells | run 35: 4.72% of 115,565; release 1.1: 4.75% of 108,351 (1.0: 4.73%) | `make check-vt` |
| Idle power | <= 15% of full load | run 35: 11.2% (idle 1.99 mW, workload 17.80 mW, TT, final netlist and SPEF); release 1.1: 11.1% (idle 1.95 mW, workload 17.62 mW) | run 35: 11.1% at 841.7 ps (idle 2.06 mW, workload 18.57 mW; second attempt, see runs/r35_eco_rounds.rst); release 1.1: 11.1% at 841.7 ps (idle 2.03 mW, workload 18.38 mW) | `make check-idle` |
| ECO disturbance | added and moved at most 3% of the base's cells | .. | run 35: 0.0199% (17 added, 6 moved; 10 resized and 741 swapped, 43 of them registers, move nothing); release 1.1: 0.0443% (1.0: 0.048%) | ECO round reports, signoff goals |
| Size | 96,000 planned (ceiling 1.5 times) | this commit's RTL: 105,816 synthesized cells (sign-off's count, run 31); release 1.1: 99,696 synthesized (sign-off's count); 108,307 placed standard cells; 4,173 hold buffers from the tree stage (run 22) and 337 cells added by the ECO stage, 2 port leaves resized | run 35: 17 cells added; release 1.1: 44 | final database |
| Scan | 8 chains, 7 on `clk`, 1 on `hclk` | run 31: 23,001 registers on 8 chains, two chains' first registers chosen again in the ECO stage, shift passes on the final netlist; release 1.1: 21,646 registers on 8 chains, 256 random bits flushed through each on the final netlist | the same 8 chains, shift passes | `make check-scan` |
| Reset, four-state | no unknown control output | 8 of 8 control outputs known after both resets | pass | `make check-xreset` |
| Equivalence | each round equivalent to the frozen netlist | pass (6 of 6 items) | run 35: the final revision passes (6 of 6 items), frozen logic, tree, pins, ports and outline unchanged, and rounds 1 to 3 each pass (6 of 6 items, `make eco_rounds_equiv` of ff8a516 on run 35's build); release 1.1: also rounds 1 to 3 each (runs/r25_port_leaves.rst, section 7) | signoff equiv |
| Mutants | 26 of 30 and 14 of 20 caught | this commit's RTL: 28 of 30 and 18 of 20, survivors 19, 21, 95 and 102 (see Open); release 1.1: 28 of 30 and 19 of 20; survivors 19, 21 and 95 have no legal test (design review T12, T18, T19) | 28 of 30 and 18 of 20 in its own draw, survivors 19, 21, 95 and 102 (`--only mutants` on the files of eaa9696 before they were committed; run 35's draw at 1b84930 read 27 of 30 with survivor 15, which the `ahb` run now catches); release 1.1: 27 of 30 and 19 of 20 | signoff mutants |
| Coverage | 90% lines and branches | this commit's RTL: 99.6% lines, 99.1% branches (`make coverage`); release 1.1: 99.9% lines, 99.9% branches | the same RTL | signoff coverage |
| DRC, LVS | kit deck clean, beyond stock classes | pass; LVS traces metal and vias to the cells' pins (the kit has no LVS deck) | pass | signoff drc and lvs |
| Sign-off | SIGNOFF PASS | this commit's RTL: SIGNOFF PASS, 29 passed with `--release` (run 35) and 28 with `--record` (run 31), on builds that continued from earlier stages (not a release); release 1.1: SIGNOFF PASS: 29 passed with `--release` (run 26), 28 with `--record` (run 25); release 1.0: 29 passed with `--release` (runs 23 and 24) | this commit's RTL: SIGNOFF PASS, 30 passed with `--release` (run 35, on the record of its own `--record` run, which failed only on the four stale rows of signoff/pending; not a release); release 1.1: SIGNOFF PASS: 30 passed with `--release` (run 26e), 29 with `--record` (run 25e); frozen logic, tree, pins, ports and outline unchanged; release 1.0: 30 passed with `--release` | `signoff run` |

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
- The rules that b5d9804 mends, in the specification (interface 3.4, 3.5 and 4.3, with the scoring
  bound of 6,000 `clk` cycles for fields of full lines) and in the model, and their tests in the bench's `cadence`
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
- The ECO revision of this RTL at 841.7 ps (run 35, runs/r35_eco_rounds.rst): round 2's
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

- Release of this RTL (see State at this commit). Not done:
  - `make signoff` on a clean checkout of one commit to its end, with `--release` for both
    revisions. On machines that take up to 2.8 times run 26's stage times (runs 28 and 32 to 35)
    it takes longer than one session from an empty build folder: the base about 4.5 hours to GDS,
    the ECO rounds and GDS 3.1 hours (run 35), each sign-off about an hour. Stages are compared by
    content, so a clone of the same RTL and flow goes on from the last stage that ended in a build
    folder kept under /var/cache.
  - The sign-off tool refuses `--release` together with `--record`, so the two are separate runs.
  - The pin list of 1b4ad9d is expected to give run 37 the routes of runs 34 and 35 in one
    attempt each, since each attempt starts from the same database with the same pins; no run has
    yet shown it.
- The idle-ratio check's simulator build (Verilator) took 3,532 s for the base and 4,140 s for the
  ECO revision in run 35, each beside other runs, and the ECO revision's check failed on the
  script's time-out of 3,600 s inside `make signoff`. Since ff8a516 the build has a time-out of its
  own, 10,800 s; no `make signoff` has run with it yet.
- The `clk` tree's median latency at SS is 450.6 ps at the tree stage of runs 30 and 32 to 34, 0.6
  ps over the plan's 450 ps (release 1.1: 445.0 ps). The tree is that of release 1.1; the registers
  that b5d9804 and its retiming add (22,564 `clk` registers against 21,209) hang on its leaves.
  Sign-off reads the routed mean arrival at SS at 424.2 ps on run 35's base.
- Starting utilization is 54.57% on the core fixed at RTL freeze (run 30), against the specification's 53%.
  The floorplan check allows up to 2 points above the plan while the outline is fixed
  (runs/r27_mended_rtl.rst, section 4).
- **Not mended: short-line fields of one channel lose scorings.** Interface 3.5 requires every
  complete field to be scored once with the window as it stood at its completion, and the 16 x 16
  raster with lines that end after one beat is legal input. The window does this only for fields of
  about 100 beats or more. One channel's complete fields of 88 beats or fewer sent back to back (the
  shortest at 16 x 16 has 64) need a sixth waiting field: the window's assertion "Six pending fields
  would need a sixteenth slot" fires, and with it off the cadence fields match no correct sequence
  of scorings. scripts/rate_probe.sh finds that floor between 89 and 100 beats (runs 28 and 29).
  Interface 3.5 states the 6,000-cycle bound for fields of full lines only; no bound is stated for
  the others, since the RTL has none. No mend has been written. The studies are in run 32's record
  (section 6) and run 33's (section 5), with scripts/rate_schedule.py, a field-level model of the
  batch cost:
  - Each channel's macro holds 15 slots of 17 words, and a batch of n fields costs the matcher
    17 x (9 + n) cycles. Leaving out the write collisions, the model needs 17 slots for one
    channel's 64-beat fields under the RTL's order, 21 for eight channels in random runs of 64-beat
    fields, and 30 under an oldest-first order, which bounds the wait (1,922 cycles on its
    patterns). With eight channels it needs more than 15 slots up to fields of between 100 and 128
    beats, so the RTL's floor for interleaved channels is likely above the single channel's. That
    was not measured on the RTL.
  - Counts fit in 20 bits at the largest raster (W and H at most 4,092), so a field's 16 regions
    pack into 10 words of the same macro: 25 slots, with a batch read field by field into the sums
    of all 16 regions at once (`packed`), or 21 slots with each channel's sums kept in its macro
    between batches (`swap`). With the writes charged, orders that serve by age alone overflow both
    on a pattern where eight channels send in turn and then one alone (34 and 26 slots). Orders
    that mix size and age stayed within them on the fixed patterns, but a search over patterns
    brought the worse of two such orders to 24 of 25 slots (`packed`) and 21 of 21 (`swap`).
    These are candidates, not mends: no bound has been derived for any scheme and order, the sums
    of 16 regions at once are 2,416 register bits in a block already over its planned
    utilization, and they change the window's write and read paths, and so the layout.
- Mutant 102 (`slide_phys` at `ctx_base_phys` 14) survives. By the reading in run 28's record
  (section 2) it changes no address, since `read_phys_q` from 15 takes 0, 1 and 2 in a batch's
  slides and never reaches 14, so no test can show it; sign-off's proof did not decide it.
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
  specified eight cycles (design review T12, T18, T19).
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
| `make signoff` | Both revisions, from an empty build folder on 15 cores: the base to GDS on cores 0 to 7, then its `signoff --release`, own checks and views on cores 8 to 14 beside the ECO revision's rounds and GDS on cores 0 to 7, then sign-off's equiv check of each ECO round's database, the ECO revision's own checks and views, and its `signoff --release` (4 h 26 min 47 s in run 26, 4 h 59 min 48 s in run 24; more than one session on the machines of runs 32 to 35, where run 35, going on from run 34's base GDS, took 3 h 8 min for the ECO rounds and GDS and 2 h 39 min beside them for the base's sign-off, checks and views; `SIGNOFF_FLAGS=` runs both sign-offs without the release bars, `ECO_SIGNOFF_FLAGS` sets the ECO revision's alone) |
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
