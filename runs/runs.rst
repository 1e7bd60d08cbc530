====
Runs
====

1 Table of runs
===============

Each row is one run of the flow that decided something. Setup is at the slow corner with 5% OCV and
the clocks' uncertainty, hold at the fast corner, both with ideal clocks until a tree is built and with
propagated clocks after it. Setup figures are for the functional mode (``scan_en`` held low). Area is
the standard cell area without the macros. Overflow is from global routing, DRC is the detailed router's
count at the last iteration reached.

=====  ========================  =================  ===========  ===========  =========  ========  ======  ==========
Run    Build                     Stage reached      WNS (ps)     TNS (ns)     Hold (ps)  Overflow  DRC     Area (um2)
=====  ========================  =================  ===========  ===========  =========  ========  ======  ==========
01     full RTL                  synthesis          ..           ..           ..         ..        ..      13,405
02     full RTL                  IR of floorplan    ..           ..           ..         ..        ..      ..
03     scratch build             placement          ..           ..           ..         ..        ..      18,210
04     scratch and full RTL      scan stitching     ..           ..           ..         ..        ..      ..
05     full RTL, LANES = 2       placement repair   -401.8       -437.5       -5.1       0         ..      14,888
06     scratch copy of run 05    floorplan check    ..           ..           ..         ..        ..      ..
07     RTL of 9a8defb            placement repair   -64.8        -1.09        -5.0       ..        ..      16,037
08     RTL of c9bbcb1            placement repair   -7.9         -0.16        -4.2       0         ..      16,046
09     RTL of cfe3126            placement repair   -10.3        -0.33        -2.8       ..        ..      16,135
10     flow of 157e228           placement repair   -10.3        -0.33        -2.8       0         ..      16,135
11     enable registers early    clock tree         -554.9       -96.0        ..         ..        ..      ..
12     gates at the root         global route       -310.2       -169.5       -120.7     0         ..      18,232
13     run 12, 12 threads        detailed route     ..           ..           ..         0         11,284  18,232
14     commit 1eca9a2, CI        placement repair   -24.6        -0.18        -3.2       ..        ..      16,223
15     first full pass           GDS, sign-off      -247.4       -131.7       -22.7      0         0       18,129
16     RTL freeze, flow fc69143  global route       -844.2       -108.0       -35.0      0         ..      18,393
17     run 16, flow 7ac63b5      GDS, sign-off      -149.2       -27.5        -13.3      0         0       18,024
18     new tree, die 06b91e7     global route       -136.6       -31.1        -32.9      0         ..      17,234
19     die on track grid         GDS, sign-off      -39.8        -0.35        -8.1       0         0       17,268
20     ECO stage to its end      GDS, sign-off      -21.6        -0.11        +2.9       0         0       17,281
21     idle gating, 41b9104      GDS, sign-off      +7.3         0.00         +3.8       0         0       17,268
21e    run 21, ECO, 841.7 ps     GDS, sign-off      +0.1         0.00         +3.3       0         0       17,274
22     port balance, 38ebe77     GDS, timing        +0.9         0.00         -1.5       0         0       ..
23     run 22 routed, 9a5ac7f    GDS, sign-off      +5.2         0.00         +4.2       0         0       17,266
23e    run 23, ECO, 841.7 ps     GDS, sign-off      +3.8         0.00         +4.1       0         0       17,271
24     make signoff, ce6f620     GDS, release       +5.2         0.00         +4.2       0         0       17,266
24e    run 24, ECO, 841.7 ps     GDS, release       +3.8         0.00         +4.1       0         0       17,271
25     port leaves, ECO stage    GDS, sign-off      +6.0         0.00         +4.1       0         0       17,267
25e    run 25, ECO, 841.7 ps     GDS, sign-off      +4.5         0.00         +4.5       0         0       17,271
26     make signoff, 830043d     GDS, release       +6.0         0.00         +4.1       0         0       17,267
26e    run 26, ECO, 841.7 ps     GDS, release       +4.5         0.00         +4.5       0         0       17,271
27     b5d9804, mended RTL       global route       -62.9        -1.16        -9.5       0         ..      ..
28     make signoff, 6964938     ECO stage          -21.5        -0.06        -5.1       0         0       ..
29     timing RTL, e773394       global route       -26.2        -0.65        -33.3      0         ..      ..
30     make signoff, d4654d6     GDS, sign-off      +13.3        0.00         +5.2       0         0       18,416
31     chain ends, af50f72       GDS, sign-off      +13.7        0.00         +5.1       0         0       18,417
32     make signoff, 1d6117e     GDS                +13.7        0.00         +5.1       0         0       ..
33     make signoff, be3c64b     GDS                +13.7        0.00         +5.1       0         0       ..
34     make gds, 11e0828         GDS, ECO round 1   +13.7        0.00         +5.1       0         0       ..
35     run 34's base, 97ce06b    GDS, release       +13.7        0.00         +5.1       0         0       18,417
35e    run 35, ECO, 841.7 ps     GDS, release       +20.1        0.00         +6.7       0         0       18,419
36     make signoff (1)          ECO stage, lost    ..           ..           ..         0         0       ..
37     make signoff, 1b4ad9d     GDS, release       +13.7        0.00         +5.1       0         0       18,417
37e    run 37, ECO, 841.7 ps     GDS, release       +20.1        0.00         +6.7       0         0       18,419
38     window RTL, 3 threads     global route       -9.0         -0.01        +3.7       0         ..      ..
39     make signoff, 82ca534     GDS, base          -196.5       ..           +2.6       0         ..      ..
=====  ========================  =================  ===========  ===========  =========  ========  ======  ==========

2 Records
=========

The records hold the report lines, the cause and the fix of each run:

- Run 01: first synthesis of cmd_top
- Run 02: static IR drop on the grid
- Run 03: pin channel blockages and the rows
- Run 04: scan outputs and the scan enable
- Run 05: placement of the full RTL at 877 ps
- Run 06: the floorplan check failing
- Run 07: placement after the fitter re-pipelining
- Run 08: placement within the trial timing target
- Runs 11 and 12: clock tree with gates at the root
- Run 13: first detailed routing attempt
- Run 15: first full pass, clock tree to GDS
- Runs 16 and 17: the frozen RTL through the flow
- Run 18: the 1.6:1 die and the new tree
- Run 19: the die on the track grid, tree with a margin
- Run 20: synthesis with every register, the routed ECO
- Run 21: idle gating, the base revision at 877 ps
- Run 21e: the ECO revision, two rounds at 841.7 ps
- Run 22: clk port registers balanced at the tree stage
- Run 23: the ECO stage reads the routed parasitics before the SDC; the base signed off
- Run 23e: the ECO revision, three rounds at 841.7 ps, signed off
- Runs 24 and 24e: ``make signoff`` from a clean checkout, both revisions, release 1.0
- Runs 25 and 25e: clk port leaves balanced on the routed wires, both revisions signed off with the
  record (release 1.1, development build)
- Runs 26 and 26e: ``make signoff`` from a clean checkout, both revisions, release 1.1
- Run 27: the mended pixel path and fitter (b5d9804) to global routing; the cadence sums miss 877 ps
- Run 28: ``make signoff`` on the mended RTL of b5d9804, through the ECO stage; the comb parity sums
  and the difference unit's gate enables miss 877 and 841.7 ps, and the window's rate floor
- Run 29: the carried cadence sums and early line ends (e773394) to global routing; the window's pick
  misses 877 ps, and ABC maps the pixel path's units to the whole period
- Run 30: ``make signoff`` on the retimed RTL (d4654d6) to GDS and the base's sign-off; every check
  but the clocks check (and the record) passes, and the first register of scan chain 5 sits 48.6 ps
  from the clock's mean
- Run 31: run 30's layout from the ECO stage with the chain ends chosen again (af50f72); the base
  signs off with the record, and the ECO revision's first round runs out of memory
- Run 32: ``make signoff`` from an empty folder on 1d6117e repeats run 31's base to GDS on a machine
  1.5 to 2.5 times slower, so no sign-off ends in the session; the scoring-rate model
- Run 33: ``make signoff`` from an empty folder on be3c64b, since run 32's folder was not kept,
  repeats run 31's base to GDS again, and no sign-off ends in the session; window schemes in the
  scoring-rate model
- Run 34: ``make gds`` from an empty folder on 11e0828 repeats run 31's base; the raised clock's
  worst path (``u_cadence.s1_m`` to ``s2_d``) is SLVT throughout in the base, and round 2 of the ECO
  rounds gains a move that swaps the registers at the ends of such paths to SLVT
- Run 35: ``make signoff ECO_SIGNOFF_FLAGS=--record`` on run 34's build folder at 97ce06b; the base
  signs off with ``--release``, the ECO rounds with round 2's registers move meet setup at SS at
  841.7 ps (+20.1 ps), and the ECO revision's record is written; with it both revisions sign off with
  ``--release`` on that build
- Run 36: ``make signoff`` from an empty folder on a clean clone of the layout inputs that 1b4ad9d
  commits (1), the release run of this RTL; its stages to detailed routing repeated run 34's byte
  for byte (the tree, clock-tree and global route reports and the routed database), and its build
  folder was lost with its machine during the base's ECO stage, so it has no record
- Run 37: ``make signoff`` from an empty folder on a clean clone of 1b4ad9d, run 36 again, to its
  end in one session: both revisions sign off with ``--release`` with every own check, and the
  figures repeat runs 31 and 35; release 1.2
- Run 38: the RTL of the reworked window (every complete field scored at any rate) to global routing
  on three threads, in three versions: the global sums and the cadence matcher's stage 1 each needed
  a register; the third version is 82ca534's RTL
- Run 39: ``make signoff`` from an empty folder on a clean clone of 82ca534, the layout of the
  reworked window; setup +1.6 ps at SS on the routed base before the ECO stage, -196.5 ps at
  ``scan_out[1]`` and -159.3 ps at ``u_window.queue_count_q[4]`` on the final database after the
  stage moved four scan chain ends; it goes on in its folder at the same commit

(1) Run 36's clone held the same layout inputs, bench and flow as 1b4ad9d before they were
committed as eaa9696, ff8a516 and 1b4ad9d.

Run 09 repeats run 08 on the final RTL of this stage (fit settings carried with each vector beat) and
the scan stitching that gives each chain its own output net. Its scan shift check failed, because the
design's tie net kept the name of scan_out[0] (commit 157e228 renames it). Run 10 reruns the scan stage
and placement repair with that fix; its timing is the same as run 09's, global routing has no overflow
(821 mm of wire), and the scan shift, four-state reset, SLVT and floorplan checks pass on it. Neither
run has a record of its own; the picture of run 10 is runs/img/r10_place.png.

Run 14 is the clean-clone CI run of commit 1eca9a2, the window RTL of bfb7d48 with the synthesis of
58a51ed: 99,161 synthesized cells (31,011 um2 with the macros), 21,311 flip-flops, core 315.2 x 197.1 um at
52.98%, and placed timing with ideal clocks as in the table. CI passed all six steps.

Run 28's figures are those of the routed database before its ECO stage, on the extracted wires
(build/cmd/reports/5_3_eco_before.txt); its ECO stage's repair ended at -18.9 ps in its own
reckoning. The run was not taken to sign-off in its session (its record, section 1).

Figures that rest on the SRAM macros' views are estimates, since those views are typical only.
