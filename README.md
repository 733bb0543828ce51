# Chabahar-COR

Chabahar-COR is the 4x4 lag cross-correlation core of a radio-telescope
correlator ASIC, hardened on the ASAP7 kit at 1.0625 GHz (941 ps at SS,
0.63 V, 100 C). Eight requantized sample streams from the sub-band filter
bank flow through 16 instances of one hardened 32-lag tile (`cor_tile`),
and a top level (`chabahar_cor`) with four 256x64 SRAMs accumulates the
tiles' dumps over integrations of 1 to 16,384 dumps and serves them over
AXI4-Lite.

![The routed top level of release 1.5: the 4x4 tile array, the west spine, the south strip with its four SRAMs, and the notch](doc/figures/chabahar_cor_routed.png)

The picture is the routed top of release 1.5 from `make picture-routed
LEVEL=chabahar_cor`, drawn from the build of the clean run at 61351e7; the
routed tile, unchanged since 1.4, is doc/figures/cor_tile_routed.png
(clean run at ec07e74). Earlier releases' pictures are kept:
chabahar_cor_routed_1.4.png, *_routed_1.3.png, doc/figures/chabahar_cor_eco1_routed.png
and chabahar_cor_eco1_cells.png (1.2), *_routed_1.1.png and
*_routed_1.0.png.

## Release 1.5: COUNT at one edge and the AXI reset

Release 1.5 repairs two defects of release 1.4's top, with a new layout
of the top (the tile is 1.4's):

- A COUNT read at the copy of a kept integration's counts could return
  new low bits beside old high bits, because the level counters' three
  segments were copied on three successive core edges. The counters now
  step at one edge and COUNT takes every bit at core edge b + 3 (bench
  `count_copy`).
- An AXI reset inside the last window of an integration delivered it
  with its later samples requantized at THRESH 0. An integration that the
  AXI slave's reset hold reaches is now abandoned at its next boundary,
  scheduled end or not (bench `axi_reset_fate`; `resets` expects it).
- The interface specification states both, the order of a read and a
  write on the AXI port, and the edges that a reader needs (the
  boundary's, RELEASE's, THRESH's, BUSY's, ABANDONED's and COUNT's).

The change was made by a new layout run, not a metal-only change from
the spares: it removes 132 flops and rewires every counter's enables. No
ECO script was written for it.

Release 1.5 is signed off at commit 61351e7, from one clean `make signoff
SIGNOFF_FLAGS=--record` (a fresh checkout, an empty build folder), 21
steps, 0 failed:

    PASS tile_signoff (625 s): SIGNOFF PASS cor_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS top_signoff (1550 s): SIGNOFF PASS chabahar_cor: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    21 passed, 0 failed

The tile's release run on that build gives `SIGNOFF PASS cor_tile: 28
passed`. The top's first release run failed `levels` and `record` (it ran
beside the tile's release run, and before the recorded figures were
committed); see Status for the rerun. The commits after 61351e7 hold the
figures (runs/signoff.csv as the `--record` run wrote it, the picture)
and documents; none changes the layout.

## Release 1.4: spare cells and hand-off

Release 1.4 readies release 1.3 for tape-out on the same RTL (now in the
lock) and 1.1's floorplans:

- Spare cells at both levels for a later metal-only change: 714 spares in
  34 sets at the top, 30 of them in the south strip and the band over the
  notch (450 gates, 120 buffers, 60 flops, four of them on `axi_clk`),
  sized from ECO 1 and a trial mapping of the strip's logic onto the
  spare gates, and 99 in nine sets on a grid over each tile. Each spare
  has its own tie cells, its outputs are open, its flops are on the clock
  tree and off the scan chains. `make spares` lists them, `make
  spare-query` finds the free ones of a type nearest a point (plan,
  "Spare cells").
- The slow model's minimum period traced and fixed at its cause, in the
  model step: 1.3's slow top model gave `clk` 985.2 ps, now 876.5 ps;
  `make check-handoff` fails any model over the period.
- Clock pin slew at most 54 ps at every register at every corner (1.3:
  59.7 ps in the tile at TT, now 32.4 ps there and 49.2 ps at SS): the
  tile's 64 high-sum gates keep a BUFx2 root buffer.
- A bench of the whole top that takes every level counter past 2^18
  samples (`tests/level_counts_tb.sv`), which catches the three
  mutants that the main bench misses: the top's mutants 30 of 30 in make
  signoff.
- The fresh review of the spares, the clock slew and the model step
  (R6-1 to R6-13) in doc/design_review.rst, and the runs record "Release
  1.4: spare cells and hand-off" with each try.

Release 1.4 is signed off at commit ec07e74, from one clean `make
signoff SIGNOFF_FLAGS=--record` (a fresh checkout, an empty build
folder): both levels rebuilt to GDS, hand-off views and spare lists,
SIGNOFF PASS for both configurations, and every own check passing (21
steps, 0 failed):

    PASS tile_signoff (779 s): SIGNOFF PASS cor_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS top_signoff (1939 s): SIGNOFF PASS chabahar_cor: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    21 passed, 0 failed

The release runs at the same commit, on that run's build, once each
level's recorded run had ended:

    SIGNOFF PASS cor_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS chabahar_cor: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Power over the workload (TT) is 93.46 mW at the top (goal at most 101.8;
1.3: 92.14) and 4.624 mW a tile (1.3: 4.555); hold at FF is +10.9 ps at
the top and +11.6 ps in the tile (goal at least +7.5). Chip integration
takes both levels' views from build/LEVEL/handoff (doc/integration.rst,
"Release 1.4: spare cells and hand-off"). The commits after ec07e74
change no layout: they hold documents (tools/README.rst among them), the
pictures and runs/signoff.csv, whose rows the `--record` run wrote.

## Release history

| release | commit | what | how it rebuilds | record |
|---|---|---|---|---|
| 1.0 | 2f17a5d | first sign-off; tile 51.570 x 51.840 um, top 254.232 x 300.240 um | check out 2f17a5d, `make signoff` | Closure at one commit and release 1.0 |
| 1.1 | 138c2d5 | denser tile (46.224 x 46.710 um) and smaller top (223.560 x 279.450 um, notched) | check out 138c2d5, `make signoff` | Release 1.1: denser tile and smaller die |
| 1.2 | c894714 | ECO 1 on 1.1's routed top: `DROPPED`, `CTRL.OVERRUN_IRQ_EN` | check out c894714, `make signoff` (the tile, 1.1's top, then the ECO level `chabahar_cor_eco1`) | Release 1.2: ECO 1, dropped integrations and the overrun interrupt |
| 1.3 | 82aad06 | power recovery: ECO 1 in the RTL, clock gates, 1.1's floorplans | check out 82aad06, `make signoff` | Release 1.3: power recovery |
| 1.4 | ec07e74 | spare cells, the models' minimum period, clock pin slew, the level count bench; 1.3's RTL and floorplans | `make signoff` at ec07e74 | Release 1.4: spare cells and hand-off |
| 1.5 | 61351e7 | COUNT at one edge, the AXI reset abandons what it reaches; new top layout, 1.4's tile | `make signoff` at 61351e7 or head | Release 1.5: COUNT at one edge and the AXI reset |

At head, `OUTLINE=1.0` still selects 1.0's outline for the flow, but it
builds 1.5's design there, which was not tried; release 1.0 itself rebuilds
only at its commit. The ECO flow's scripts and checks stay at head with
their self-tests (`ECO_LEVEL` names an ECO level; none is open) for the
next ECO, a metal-only change from 1.5's spares on its routed top.

## Targets and results

Every figure below comes from `make signoff SIGNOFF_FLAGS=--record` at
commit 61351e7 (runs record "Release 1.5: COUNT at one edge and the AXI
reset") unless the row names another run. The tile is 1.4's, and its
figures equal 1.4's. Figures marked *estimate* rest on the SRAM's
typical-only view. 1.4's figures are from its clean run at ec07e74.

| target | limit | measured (1.5) | 1.4 | run |
|---|---|---|---|---|
| power over the workload, top (TT) | at most 101.8 mW (goal) | **93.16 mW**, *estimate* (tiles 73.98, SRAMs 13.76, own cells 5.42) | 93.46 mW | top sign-off, goals |
| power over the workload, tile (TT) | reported | 4.624 mW (0.910 clock, 0.011 spares) | the same | tile sign-off; make power-groups |
| clock period, slow corner (SS 0.63 V 100 C) | 941 ps | top +125.1 ps setup; tile +31.5 ps setup | top +142.8, tile +31.5 | sign-off, slack |
| hold at FF | at least +7.5 ps at both levels (goal) | top +9.6 ps, tile +11.6 ps | top +10.9, tile +11.6 | sign-off, slack and goals |
| setup / hold at SS, TT, FF, top | reported | +125.1 / +229.4 / +276.4; +24.9 / +14.9 / +9.6 | +142.8 / +232.5 / +283.6; +21.9 / +19.3 / +10.9 | top sign-off |
| setup / hold at SS, TT, FF, tile | reported | +31.5 / +165.8 / +205.3; +26.0 / +17.7 / +11.6 | the same | tile sign-off |
| timing models' minimum period | at most 941 ps (`clk`), 1,882 ps (`axi_clk`) at every corner | tile 913.2 / 631.1 / 481.9; top `clk` 909.2 / 704.3 / 617.5; top `axi_clk` 1,713.1 / 1,223.8 / 959.3 ps (SS / TT / FF) | top `clk` 876.5 / 684.9 / 613.7 | make check-handoff |
| clock pin slew at registers | at most 54 ps (10% under sign-off's 60 ps at TT) | tile 49.2 / 32.4 / 24.0 ps, top 31.3 / 25.9 / 24.5 ps (SS / TT / FF) | top 33.2 / 23.9 / 20.0 | sign-off's timing tables |
| spare cells | about 2% of the top's cells, 1% of the tile's | top 714 in 34 sets, tile 99 in 9 sets; tie cells 918 and 126 | the same | make spares |
| outline, cor_tile | 1.1's: 46.224 x 46.710 um | 46.224 x 46.710 um (84.3% of the core after routing, bound 85%) | the same | tile sign-off, make check-slvt |
| outline, chabahar_cor | 1.1's: 223.560 x 279.450 um, notched | the same | the same | top sign-off, goals |
| throughput, complex products a cycle | at least 512 | 512 | 512 | sign-off, goals |
| SLVT share of all cells | at most 28% | 1.68% | 1.77% | make check-slvt |
| paired pins across the channels | aligned | 264 of 264 aligned | the same | make check-pairs |
| insertion delay, core_clk / axi_clk | 595 / 714 ps | 449.7 / 463.9 ps at SS, 278.3 / 291.8 ps at FF | 447.0 / 451.6 at SS | make check-clock |
| clock skew across the hierarchy | 100 ps | 87.1 ps at SS, 48.2 ps at FF on core_clk, set by an SRAM clock pin that leads by design; the top's registers span 42.9 ps at SS | 53.9 / 44.5 | make check-clock |
| flat timing across the hierarchy | no negative slack | worst setup +134.9 ps (SS, top to tile), worst hold +29.9 ps (FF, top to tile) | +135.3, +24.5 | make check-flat |
| hand-off timing models | at most 5 ps optimistic (own check) | pessimistic at every corner: setup by 0.1 to 2.9 ps, hold by 3.5 to 16.0 ps | by 0.3 to 2.9, 3.4 to 14.6 | make check-handoff |
| static IR drop, tile share | 0.5% | 0.256% VDD, 0.253% VSS | the same | tile sign-off |
| static IR drop, top share | 2.5% | 0.899% VDD, 1.237% VSS, fed at the 1.1 bumps, *estimate* | 0.900% / 1.228% | top sign-off |
| cells and area, tile | reported | 9,728 cells synthesized, 1,642.6 um2 of cells | the same | tile sign-off |
| cells and area, top's own | reported | 13,942 cells synthesized, 3,292.4 um2 of cells | 14,080, 3,333.0 um2 | top sign-off |
| wirelength | reported | top 166,094 um, tile 25,087 um | 171,155, 25,087 | sign-off |
| scan chains | every chain shifts | 8 chains: 8,736 x 4, 1,371, 1,371, 1,372 and 139 flops, every bit matched; spare flops off the chains | 8,736 x 4, 1,415 x 3, 139 | make check-scan |
| clock gates' pulses | each pulse due, none without cause | every pulse of the 64 sum gates a tile, the SRAM gate and the 200 counter and snapshot gates counted against those due; COUNT words whole at every edge (19 runs) | the same with 216 gates | make check-gates |
| control outputs after reset | never unknown | 9 of 9 known | 9 of 9 | make check-xprop |
| coverage, lines and branches | 90% | top 99.5% and 98.9%; tile 100% and 100% | the same | sign-off |
| mutants caught | 26 of 30, 14 of 20 | top 30 of 30 and 20 of 20 in make signoff (28 of 30 by the main bench alone); tile 30 of 30 and 20 of 20 | top 30/30 (27/30 main bench) | sign-off |
| sign-off, cor_tile | SIGNOFF PASS | SIGNOFF PASS, 27 checks; release run 28 | the same | tile sign-off |
| sign-off, chabahar_cor | SIGNOFF PASS | SIGNOFF PASS, 29 checks; release run: see Status | SIGNOFF PASS, 29; release 30 | top sign-off |

## Status

Closed, at commit 61351e7:

- Release 1.5 is signed off from one clean `make signoff
  SIGNOFF_FLAGS=--record`: SIGNOFF PASS for `cor_tile` and
  `chabahar_cor`, the top's power goal (93.16 mW, at most 101.8) and
  both levels' hold goal (+11.6 and +9.6 ps, at least +7.5) met, and
  every own check passing. The tile's release run passes (28 checks).
- COUNT changes at one core edge (b + 3), and an integration that an AXI
  reset reaches is never delivered; each has a bench test that fails on
  1.4's RTL (runs record "Release 1.5: COUNT at one edge and the AXI
  reset").
- The specification states the AXI port's read and write order and the
  edges of the boundary, RELEASE, THRESH, BUSY, ABANDONED and COUNT.

Open:

- The top's release run: its first try, beside the tile's release run
  and before runs/signoff.csv held the recorded figures, failed `levels`
  and `record`. It was started again alone on the same build; its
  verdict is not yet recorded here.
- core_clk skew at SS rose from 53.9 to 87.1 ps (limit 100), set by one
  SRAM clock pin's lead; the top's registers span 42.9 ps.
- The SRAM has a typical view only: the top's power, its drop and its
  timing through the macros are estimates. Each SRAM counts with the
  specification's 3 mW whatever its activity.
- The SRAM saving rests on the workload's short integrations; at nine
  windows or more the block would draw about 2 mW more (computed for
  1.3, not run). Glitch power is left out (activity without cell
  delays).
- The spares were sized from a trial mapping of the strip's own logic
  (review R6-1); a metal-only change of ECO 1's size from the spares was
  not tried, and a change on the read mux to `s_axi_rdata` must keep its
  logic beside it (R6-3). A spare flop taken into use is not scanned.
- The SRAMs' clock pins read 59.3 ps at SS (41.5 at TT); they are macro
  pins, and the 54 ps target is met at every register.
- The models' minimum periods count each clock's own paths; the paths
  from `core_clk` to `axi_clk` are in neither (review R6-7) and are timed
  by sign-off with the rest.
- At a release only the main bench counts, so the top's release figure
  for mutants is 28 of 30 (bar 26); the two survivors in the level
  counters' top segment are caught by the level count bench in make
  signoff.
- Left for a later release: the unbalanced chains (8,736 a tile column
  against 1,371 at the top), since balancing them moves tile pins.
- Sign-off's drc checks 129 of the top's 644 windows; the others were
  not checked by it. The router's own final check leaves out 272 markers
  where the notch-edge pins meet the notch; sign-off's routing check
  passes.
- The top's LEF states its SIZE as the bounding box (LEF has no notched
  outline); its obstructions leave the notch free.
- A clear of OVERRUN one core edge after a drop ends with OVERRUN low and
  the drop counted in DROPPED only (review R4-1); the specification
  states it. DROPPED's hold at 0xFFFF is checked by its own bench.
- The shadow registers are not gated.

The sign-off command `signoff` is the project's sign-off; it is installed
on the machine and is not part of the repository. The team's own
synthesis, place-and-route, simulation and equivalence tools, their
versions and which of them runs each step are in tools/README.rst.

## Documents

| document | contents |
|---|---|
| doc/interface.rst | the specification: ports, registers (with DROPPED and OVERRUN_IRQ_EN), sample indices, windows, integrations, strobes, resets, the tile interface, the clock gates' test enable |
| doc/plan.rst | the implementation plan: structure, sizes, floorplan, clocking, budgets, scan plan, spare cells, ECO 1's method and targets, the clock gates and the power recovery of release 1.3 |
| doc/design_review.rst | the review findings DR-1 to DR-9, later findings, the second review's cases R2-1 to R2-5, the findings on the closure and hand-off H-1 to H-6, the review of the 1.1 outline R3-1 to R3-9 with H-7 and H-8, the review of ECO 1 R4-1 to R4-12, the review of the power plan R5-1 to R5-10, the review of the spare cells, clock slew and models R6-1 to R6-13, and the runs that cover them |
| doc/integration.rst | the integration notes for the chip: release 1.5's changes, release 1.4's spares, models and clock slew, release 1.3's power and gated clocks, placement, pins, clocking, resets, power, scan and the hand-off views |
| runs/ | the run table (runs/index.rst) and a record of each run that decided something |
| tools/README.rst | the team tools, their versions and which tool runs each step |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the SystemVerilog RTL, one module per file |
| model/, tb/ | the reference model and the self-checking top-level bench (12 runs); tb/models holds simulation models of the SRAM macro and the kit's clock gate, which count SRAM accesses and, in the SHADOW_COUNT build, the lags' shadow clock pulses |
| tests/ | the project's own benches: the four-state reset runs, the dropped-count bench, the clock gate benches of the lags' sums, an SRAM and the level counters (each gate's pulses against those due), the level count bench of the whole top (an extra bench of the top's sign-off), and their models |
| constraints/ | SDC by level and mode (`func`, `shift`) |
| flow/ | the physical flow, one Tcl script per stage, with per-level settings |
| scripts/ | the project's own checks (floorplan, pairs, SLVT, clock, flat timing, scan, four-state, the ECO's start and exceptions) and their self-tests, the ECO's patch finder, the power by group, and the spare list and query |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| tools/ | everything that names the team's synthesis, place-and-route, simulation and equivalence tools |

## Building and testing

The tools needed are the machine's sign-off command `signoff`, the team
tools listed in tools/README.rst (synthesis, the router, the simulator and
equivalence), OpenROAD for pictures, KLayout for the GDS merge, Verilator,
and the ASAP7 kit under `$FLOW_HOME` and `$PDK_ROOT`.

    make ci                              # the test command: every CI step, PASS or FAIL each
    make place LEVEL=cor_tile            # one level through placement (also synth, floorplan)
    make final LEVEL=cor_tile            # clock tree, routing and extracted timing
    make gds handoff LEVEL=cor_tile      # GDS and the hand-off views
    make check-pairs check-slvt check-clock check-flat check-handoff check-abstract check-scan check-xprop
    signoff run signoff/cor_tile.toml    # whole sign-off of one level
    make signoff                         # both levels to GDS and hand-off, both sign-offs, every own check
    make check-gates check-gates-xprop   # every new clock gate's pulses against those due; their enables after reset
    make power-groups POWER_AGAINST=dir  # each level's sign-off power by group, against an earlier run's folder
    make spares LEVEL=chabahar_cor       # the routed level's spare cells in build/LEVEL/spares.tsv
    make spare-query LEVEL=chabahar_cor TYPE=NAND2x1 AT="120 20"   # the free spares of a type nearest a point
    make bump-sources                    # the top's supply feed points for its sign-off, from its bumps
    make signoff ECO_LEVEL=name          # with an ECO level open: its views, its own checks and its sign-off too

The test command is `make ci` (run by `.ci/run`). Results go to `build/`,
which is not committed; each stage reruns only when the content of its
inputs changes.
