# Chabahar-COR

Chabahar-COR is the 4x4 lag cross-correlation core of a radio-telescope
correlator ASIC, hardened on the ASAP7 kit at 1.0625 GHz (941 ps at SS,
0.63 V, 100 C). Eight requantized sample streams from the sub-band filter
bank flow through 16 instances of one hardened 32-lag tile (`cor_tile`),
and a top level (`chabahar_cor`) with four 256x64 SRAMs accumulates the
tiles' dumps over integrations of 1 to 16,384 dumps and serves them over
AXI4-Lite.

![The routed top level of release 1.1: the 4x4 tile array, the west spine, the south strip with its four SRAMs, and the notch](doc/figures/chabahar_cor_routed.png)

The picture is the routed top of release 1.1 from `make picture-routed
LEVEL=chabahar_cor`, on a build whose DEFs equal those of the clean run
at 138c2d5 byte for byte. The routed
tile is in doc/figures/cor_tile_routed.png; release 1.0's pictures are
kept as doc/figures/chabahar_cor_routed_1.0.png and
doc/figures/cor_tile_routed_1.0.png.

## Release 1.1

Release 1.1 takes the tile from 60% to 75% utilization and the channels
from 10 um to 7.776 um, at the same clock, function, RTL and constraints.
The top's bounding box falls from 76,330.6 um2 to 62,473.8 um2 (18.2%).
It is signed off at commit 138c2d5, from one clean `make signoff
SIGNOFF_FLAGS=--record` (a fresh checkout, an empty build folder): both
levels rebuilt from RTL to GDS and hand-off views, SIGNOFF PASS at each
level, and every own check passing (18 steps, 0 failed). The release run of each
level at the same commit:

    SIGNOFF PASS cor_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS chabahar_cor: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The runs record "Release 1.1: denser tile and smaller die" keeps the
tries that set the density and the channels, the step summary, the
reports' last lines, a table of 1.0 against 1.1 and what stays open. The
implementation plan derives the sizes ("Outline goals", "Channels"), and
the design review lists the findings on the changed plan (R3-1 to R3-9,
H-6 to H-8). Chip integration takes the views that `make handoff` builds,
described in doc/integration.rst.

The commits after 138c2d5 change only documents, the pictures, and
runs/signoff.csv, whose rows the `--record` run at 138c2d5 wrote and the
release runs compared against. Release 1.0's outline still builds with
`make ... OUTLINE=1.0`; at that setting the DEFs of both levels are those
of release 1.0.

## Release history

| release | commit | tile die | top bounding box | tile utilization (floorplan, routed) | channels | record |
|---|---|---|---|---|---|---|
| 1.0 | 2f17a5d | 2,673.4 um2 (51.570 x 51.840 um) | 76,330.6 um2 (254.232 x 300.240 um) | 60.0%, 63.2% | 10 um | Closure at one commit and release 1.0 |
| 1.1 | 138c2d5 | 2,159.1 um2 (46.224 x 46.710 um) | 62,473.8 um2 (223.560 x 279.450 um) | 75.0%, 78.7% | 7.776 um | Release 1.1: denser tile and smaller die |

## Targets and results

Every figure below comes from `make signoff SIGNOFF_FLAGS=--record` at
commit 138c2d5 (runs record "Release 1.1: denser tile and smaller die").
Figures marked *estimate* rest on the SRAM's typical-only view. Release
1.0's figures are in its record and in the before-and-after table there.

| target | limit | measured (1.1) | run |
|---|---|---|---|
| clock period, slow corner (SS 0.63 V 100 C) | 941 ps | tile +28.3 ps setup (SS), +9.2 ps hold (FF); top +160.6 ps setup (SS), +11.6 ps hold (FF); the top's paths through the SRAMs are an estimate | tile and top sign-off |
| margins kept from 1.0 | tile +9.2 / +8.4 ps, top hold +7.5 ps | kept: tile +28.3 / +9.2 ps, top hold +11.6 ps | tile and top sign-off |
| tile utilization at the floorplan | at least 70% (release 1.1) | 75.0% (78.7% routed) | tile sign-off, make check-slvt |
| outline, cor_tile | locked goal 2,675 um2 | 2,159.1 um2 (46.224 x 46.710 um, near square) | tile sign-off, goals |
| outline, chabahar_cor | at most 69,000 um2 (release 1.1); locked goal 76,335 um2 | 62,473.8 um2 (223.560 x 279.450 um box, notched) | top sign-off, goals |
| channels between the tiles | at most 10 um | 7.776 um, all equal | make check-floorplan |
| notch | about a quarter of the width, a seventh of the height | 55.350 x 37.800 um, 0.248 and 0.135 | make check-floorplan |
| throughput, complex products a cycle | at least 512 | 512 | top sign-off, goals |
| SLVT share of all cells | at most 28% | 6.54% (16 tiles and the top) | make check-slvt |
| paired pins across the channels | aligned | 264 of 264 aligned | make check-pairs |
| insertion delay, core_clk / axi_clk | 595 / 714 ps | 434.1 / 435.8 ps at SS, 273.7 / 271.5 ps at FF, tiles included | make check-clock |
| clock skew across the hierarchy | 100 ps | 39.7 ps at SS, 28.5 ps at FF on core_clk | make check-clock |
| flat timing across the hierarchy | no negative slack | worst setup +173.5 ps (SS, tile to top), worst hold +21.1 ps (FF, top to tile) | make check-flat |
| hand-off timing models | at most 5 ps optimistic (own check) | at most 0.1 ps optimistic (setup into the tiles at TT), else pessimistic by up to 3.2 ps on setup and 14.7 ps on hold | make check-handoff |
| power over the workload | reported, 1.0 against 1.1 | tile 5.51 mW (1.0: 5.51); top 119.7 mW (1.0: 119.4), *estimate* | tile and top sign-off |
| wirelength | reported | tile 23,282 um (1.0: 24,542); top 166,730 um (1.0: 163,508) | tile and top sign-off |
| static IR drop, tile share | 0.5% | 0.220% VDD, 0.246% VSS | tile sign-off |
| static IR drop, top share | 2.5% | 1.32% VDD, 2.01% VSS, fed at the 1.1 bumps, *estimate* | top sign-off |
| scan chains | every chain shifts | 8 chains, 8,736 x 4, 1,409, 1,410, 1,410 and 138 flops, every bit matched | make check-scan |
| control outputs after reset | never unknown | 9 of 9 known | make check-xprop |
| coverage, lines and branches | 90% | top 99.5% and 98.8%; tile 100% and 100% | sign-off |
| mutants caught | 26 of 30, 14 of 20 | top 30 of 30 and 20 of 20; tile 30 of 30 and 20 of 20 with the shadow clock count (15 of 20 by the main bench alone) | sign-off |
| sign-off, cor_tile | SIGNOFF PASS | SIGNOFF PASS, 27 checks | tile sign-off |
| sign-off, chabahar_cor | SIGNOFF PASS | SIGNOFF PASS, 29 checks | top sign-off |

## Status

Closed, at commit 138c2d5:

- Release 1.1 is the default build. Both levels are routed to GDS at
  941 ps and signed off from one clean `make signoff`: SIGNOFF PASS for
  `cor_tile` (27 checks) and `chabahar_cor` (29 checks), in both
  modes at the slow, typical and fast corners, with DRC, LVS, levels,
  power, drop and the outline goals, and the release run of each level
  passes.
- Every own check passes in the same run: floorplan at both levels (now
  with the 1.1 plan's utilization, clock sites one channel square and no
  M5 supply strap across a tile's pin field), the supply feed points
  against the build's bumps, paired pins, SLVT share and tile
  utilization, insertion delay and skew, flat timing across the
  hierarchy, the hand-off read-back, the top's abstract, scan shift, the
  four-state reset, and the self-tests of these checks.
- Supply straps and bump pads keep 1 um or more from the notch's edges
  on every layer.
- The shift clock is stated as 100 MHz (10,000 ps) in the constraints'
  comments and the notes.
- CI (`make ci`, 14 steps, about 20 minutes) passes from a clean clone
  at bf8e6f7, whose flow, checks and configuration are those of 138c2d5.

Open:

- Sign-off's drc checks 129 of the top's 644 windows; the others were
  not checked by it.
- At a release only the main bench counts, and there the tile's five
  shadow-gate mutants survive (control mutants 15 of 20, bar 14); the
  shadow clock count that catches them runs in a second build of the
  bench, on the RTL only.
- The SRAM has a typical view only: the top's timing through the macros,
  its power and its drop are estimates.
- The top's VSS drop rose from 1.37% to 2.01% of its 2.5% share, over
  the same bumps at a 50 um pitch on a smaller die.
- Power and wirelength did not fall: the tile's wires are 5% shorter but
  its power is the same, and the top's wires are 2% longer, with the hold
  buffers that its ECO adds.
- The SRAM clock aims at a 50 ps lead and gets 25 ps on the routed top,
  because the tree's nets near the target are a buffer's delay apart.
- The router's own final check leaves out 272 markers where the 136
  notch-edge pins meet the notch, as in 1.0; only Short and end-of-line
  spacing markers at those pins are left out, and sign-off's routing
  check passes. The new outline still needs the filter.
- The top's LEF states its SIZE as the bounding box (LEF has no notched
  outline); its obstructions leave the notch free.

The sign-off command `signoff` is the project's sign-off; it is installed
on the machine and is not part of the repository. The team's own
synthesis, place-and-route, simulation and equivalence tools, their
versions and which of them runs each step are in tools/README.rst.

## Documents

| document | contents |
|---|---|
| doc/interface.rst | the specification: ports, registers, sample indices, windows, integrations, strobes, resets, the tile interface |
| doc/plan.rst | the implementation plan: structure, sizes, floorplan, clocking, budgets, scan plan |
| doc/design_review.rst | the review findings DR-1 to DR-9, later findings, the second review's cases R2-1 to R2-5, the findings on the closure and hand-off H-1 to H-6, the review of the 1.1 outline R3-1 to R3-9 with H-7 and H-8, and the runs that cover them |
| doc/integration.rst | the integration notes for the chip: placement, pins, clocking, resets, power, scan and the hand-off views |
| runs/ | the run table (runs/index.rst) and a record of each run that decided something |
| tools/README.rst | the team tools, their versions and which tool runs each step |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the SystemVerilog RTL, one module per file |
| model/, tb/ | the reference model and the self-checking top-level bench (12 runs); tb/models holds simulation models of the SRAM macro and the kit's clock gate, which count SRAM accesses and, in the SHADOW_COUNT build, the lags' shadow clock pulses |
| tests/ | the four-state reset bench and test inputs the project writes itself |
| constraints/ | SDC by level and mode (`func`, `shift`) |
| flow/ | the physical flow, one Tcl script per stage, with per-level settings |
| scripts/ | the project's own checks (floorplan, pairs, SLVT, clock, flat timing, scan, four-state) and their self-tests |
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
    make signoff OUTLINE=1.0             # the same for release 1.0's outline
    make bump-sources                    # the top's supply feed points for its sign-off, from its bumps

The test command is `make ci` (run by `.ci/run`). Results go to `build/`,
which is not committed; each stage reruns only when the content of its
inputs changes.
