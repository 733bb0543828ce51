# Chabahar-COR

Chabahar-COR is the 4x4 lag cross-correlation core of a radio-telescope
correlator ASIC, hardened on the ASAP7 kit at 1.0625 GHz (941 ps at SS,
0.63 V, 100 C). Eight requantized sample streams from the sub-band filter
bank flow through 16 instances of one hardened 32-lag tile (`cor_tile`),
and a top level (`chabahar_cor`) with four 256x64 SRAMs accumulates the
tiles' dumps over integrations of 1 to 16,384 dumps and serves them over
AXI4-Lite.

![The routed top level: the 4x4 tile array, the west spine, the south strip with its four SRAMs, and the notch](doc/figures/chabahar_cor_routed.png)

The picture is the routed top from `make picture-routed LEVEL=chabahar_cor`;
made again from the build of 2f17a5d, it is the same file byte for byte.
The routed tile is in doc/figures/cor_tile_routed.png.

## Release 1.0

Release 1.0 is signed off at commit 2f17a5d, from one clean `make signoff`
(a fresh checkout, an empty build folder): the tile and the top rebuilt
from RTL to GDS and hand-off views, SIGNOFF PASS at each level with the
outline goals in, and every own check passing (17 steps, 0 failed). The
release run of each level at the same commit passed too:

    SIGNOFF PASS cor_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS chabahar_cor: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The commits after 2f17a5d change only the CI target (599e359), documents,
and runs/signoff.csv, whose one changed row (the tile's power, 5.50568 mW)
the `--record` run at 2f17a5d wrote and the release runs compared against. The runs record "Closure
at one commit and release 1.0" keeps the step summary, the reports' last
lines, the release verdicts and what stayed open. Chip integration takes
the views that `make handoff` builds; they are described, with the
placement, pins, clocking, resets, power and scan, in doc/integration.rst.

## Targets and results

Every figure below comes from `make signoff SIGNOFF_FLAGS=--record` at
commit 2f17a5d (runs record "Closure at one commit and release 1.0").
Figures marked *estimate* rest on the SRAM's typical-only view.

| target | limit | measured | run |
|---|---|---|---|
| clock period, slow corner (SS 0.63 V 100 C) | 941 ps | tile +9.2 ps setup (SS), +8.4 ps hold (FF); top +135.0 ps setup (SS), +7.5 ps hold (FF); the top's paths through the SRAMs are an estimate | tile and top sign-off |
| outline, cor_tile | at most 2,675 um2 | 2,673.4 um2 (51.570 x 51.840 um) | tile sign-off, goals |
| outline, chabahar_cor | at most 76,335 um2 | 76,330.6 um2 (254.232 x 300.240 um box, notched) | top sign-off, goals |
| throughput, complex products a cycle | at least 512 | 512 | top sign-off, goals |
| lags per tile | 24 to 32 | 32 | first synthesis |
| tile size | 20,000 cells (estimate) | 8,760 synthesized, 9,330 placed; LAGS kept at 32 | tile sign-off |
| top's own cells | 24,000 (twice the estimate) | 14,305 synthesized | top sign-off |
| tile utilization | 60% at the start | 60.0% at the floorplan, 63.2% routed | tile sign-off |
| SLVT share of all cells | at most 28% | 4.94% (16 tiles and the top) | make check-slvt |
| paired pins across the channels | aligned | 264 of 264 aligned | make check-pairs |
| insertion delay, core_clk / axi_clk | 595 / 714 ps | 447.5 / 451.6 ps at SS, 285.4 / 285.5 ps at FF, tiles included | make check-clock |
| clock skew across the hierarchy | 100 ps | 85.9 ps at SS, 54.1 ps at FF on core_clk | make check-clock |
| flat timing across the hierarchy | no negative slack | worst setup +151.6 ps (SS, tile to top), worst hold +16.8 ps (FF, top to tile) | make check-flat |
| hand-off timing models | at most 5 ps optimistic (own check) | pessimistic at every corner: by up to 4.4 ps on setup and 12.8 ps on hold | make check-handoff |
| power over the workload | no limit stated; reported | tile 5.51 mW; top 119.4 mW, *estimate* | tile and top sign-off |
| static IR drop, tile share | 0.5% | 0.187% | tile sign-off |
| static IR drop, top share | 2.5% | 1.67%, fed at the 50 um bumps, *estimate* | top sign-off |
| scan chains | every chain shifts | 8 chains, 8,736 x 4, 1,409, 1,410, 1,410 and 138 flops, every bit matched | make check-scan |
| control outputs after reset | never unknown | 9 of 9 known | make check-xprop |
| coverage, lines and branches | 90% | top 99.5% and 98.8%; tile 100% and 100% | sign-off |
| mutants caught | 26 of 30, 14 of 20 | top 30 of 30 and 20 of 20; tile 30 of 30 and 20 of 20 with the shadow clock count (15 of 20 by the main bench alone) | sign-off |
| sign-off, cor_tile | SIGNOFF PASS | SIGNOFF PASS, 27 checks | tile sign-off |
| sign-off, chabahar_cor | SIGNOFF PASS | SIGNOFF PASS, 29 checks | top sign-off |

## Status

Closed, at commit 2f17a5d:

- Both levels are implemented at full size, LAGS = 32, routed to GDS at
  941 ps, and signed off from one clean `make signoff`: SIGNOFF PASS for
  `cor_tile` (27 checks) and `chabahar_cor` (29 checks), in both modes at
  the slow, typical and fast corners, with DRC, LVS, levels, power, drop
  and the outline goals.
- Every own check passes in the same run: floorplan at both levels,
  paired pins, SLVT share, insertion delay and skew, flat timing across
  the hierarchy, the hand-off read-back, the top's abstract (no shape in
  the notch), scan shift, the four-state reset, and the self-tests of
  these checks.
- Hand-off views: GDS, LEF, routed netlists with scan, resolved SDC per
  mode, Liberty and SPEF per corner for both levels, with a manifest
  (`make handoff`), read back by `make check-handoff`.
- Mutant survivors: the top's survivor 5 (a discarded readout written
  into the active buffer) is caught by the bench's count of SRAM writes;
  the tile's five (a lag's shadow clock gate enabled in every cycle) by
  the bench's shadow clock count, which runs in a second build of the
  bench (see Open).
- The bench's twelve runs pass on the RTL and on the synthesized and
  routed netlists (sign-off gatesim).
- CI (`make ci`, 14 steps, about 21 minutes) passes from a clean clone
  at commit 599e359.

Open:

- Sign-off's drc checks 162 of the top's 806 windows; the others were
  not checked by it.
- The shadow clock count makes the lag too large for the simulator to
  inline, which halves the bench's speed, so it runs in a second build
  of the bench (the tile's extra bench, workload and back-to-back
  readouts, run by the tile's coverage and mutant checks and by CI) and
  not in the main one. A release counts only the main
  bench, and there the tile's five shadow-gate mutants survive (control
  mutants 15 of 20, bar 14; the tile's release run lists them). The count runs on the RTL only: gate-level
  runs replace the kit's clock gate with their own logic.
- The SRAM has a typical view only: the top's timing through the macros,
  its power and its drop are estimates.
- Margins are thin: the tile signs off with +9.2 ps setup and +8.4 ps
  hold, and the top with +7.5 ps hold at FF.
- The router's own final check leaves out 272 markers where the 136
  notch-edge pins meet the notch, which it reads as an obstruction; only
  Short and end-of-line spacing markers at those pins are left out, and
  sign-off's routing check passes.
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
| doc/design_review.rst | the review findings DR-1 to DR-9, later findings, the second review's cases R2-1 to R2-5, the findings on the closure and hand-off H-1 to H-5, and the runs that cover them |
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

The test command is `make ci` (run by `.ci/run`). Results go to `build/`,
which is not committed; each stage reruns only when the content of its
inputs changes.
