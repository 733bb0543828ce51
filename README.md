# Chabahar-COR

Chabahar-COR is the 4x4 lag cross-correlation core of a radio-telescope
correlator ASIC, hardened on the ASAP7 kit at 1.0625 GHz (941 ps at SS,
0.63 V, 100 C). Eight requantized sample streams from the sub-band filter
bank flow through 16 instances of one hardened 32-lag tile (`cor_tile`),
and a top level (`chabahar_cor`) with four 256x64 SRAMs accumulates the
tiles' dumps over integrations of 1 to 16,384 dumps and serves them over
AXI4-Lite.

![The routed top level: the 4x4 tile array, the west spine, the south strip with its four SRAMs, and the notch](doc/figures/chabahar_cor_routed.png)

The picture is the routed top from `make picture-routed LEVEL=chabahar_cor`.
The routed tile is in doc/figures/cor_tile_routed.png.

## Targets and results

Figures are from the runs named in runs/index.rst, each at the commit its
record names. The top's figures and the own checks come from the layout of
commit c4110bc (runs record "Second review: resets and strobe, and the top
routed from M2"); the tile's layout has not changed since commit 2adeec6.
The sign-off verdict of each level is in the last rows.

| target | limit | measured | run |
|---|---|---|---|
| clock period, slow corner (SS 0.63 V 100 C) | 941 ps | tile +9.2 ps setup, +8.4 ps hold (FF); top +135.0 ps setup, +7.5 ps hold (FF), at sign-off | tile and top sign-off |
| throughput, complex products a cycle | at least 512 | 512 | bench, workload run |
| lags per tile | 24 to 32 | 32 | first synthesis |
| tile size | 20,000 cells (estimate) | 8,760 synthesized, 9,330 routed; LAGS kept at 32 | first synthesis, tile sign-off |
| top's own cells | 24,000 (twice the estimate) | 14,263 at first synthesis, 14,305 now | first synthesis, top sign-off |
| tile utilization | 60% at the start | 60.0% at the floorplan, 63.2% routed | tile sign-off |
| placed timing, both levels | WNS no worse than about -47 ps | tile +33.2 ps, top +51.1 ps | first placements |
| SLVT share of all cells | at most 28% | 4.9% (16 tiles and the top) | make check-slvt |
| paired pins across the channels | aligned | 264 of 264 aligned | make check-pairs |
| insertion delay, core_clk / axi_clk | 595 / 714 ps | 447.5 / 451.6 ps at SS, 285.4 / 285.5 ps at FF, tiles included (routed layouts) | make check-clock |
| clock skew across the hierarchy | 100 ps | 85.9 ps at SS, 54.1 ps at FF on core_clk; 6.4 and 8.2 ps on axi_clk | make check-clock |
| flat timing across the hierarchy | no negative slack | worst setup +151.6 ps (SS, tile to top), worst hold +16.8 ps (FF, top to tile), routed layouts with extracted wires | make check-flat |
| static IR drop, tile share | 0.5% | 0.187% | tile sign-off |
| static IR drop, top share | 2.5% | 1.67%, fed at the 50 um bumps | top sign-off |
| scan chains | every chain shifts | 8 chains, 8,736 x 4, 1,409, 1,410, 1,410 and 138 flops, every bit matched | make check-scan |
| control outputs after reset | never unknown | 9 of 9 known | make check-xprop |
| coverage, lines and branches | 90% | 99.5% and 98.8% | top sign-off |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30 and 19 of 20 at sign-off; in CI at 070f96d, with the better gaps run, only survivor 5 (see Open) | top sign-off, CI |
| sign-off, cor_tile | SIGNOFF PASS | SIGNOFF PASS, 27 checks | tile sign-off |
| sign-off, chabahar_cor | SIGNOFF PASS | SIGNOFF PASS, 29 checks (commit 0b22d2f) | top sign-off |

## Status

Both levels are implemented at full size, LAGS = 32, and routed to GDS
at 941 ps. The RTL was frozen at commit fb3f3dc (runs record "Bench,
coverage, mutants and the RTL freeze"); three changes came after it, each
from a case of the second review of the plan (doc/design_review.rst,
R2-2, R2-4 and R2-5, commit a1d541c).

Closed:

- `cor_tile` is signed off: SIGNOFF PASS, 27 checks, in both modes at
  the slow and fast corners, with DRC, LVS, power and drop (runs record
  "Clock tree, routing and first sign-off of the tile", commit 2adeec6).
  Its layout is unchanged since; its whole run was made again at commit
  070f96d, with its bench now running the gaps run too: SIGNOFF PASS,
  27 checks.
- `chabahar_cor` is signed off: SIGNOFF PASS, 29 checks, in both modes
  at the slow and fast corners (setup +135.0 ps at SS, hold +7.5 ps at
  FF), with DRC, LVS, levels, power (119.4 mW) and drop (1.67%) (runs
  record "Second review: resets and strobe, and the top routed from M2",
  commit 0b22d2f). The drc marker of the run before (V0.M1.AUX.3) is gone
  since the top routes its signals from M2.
- The five cases of the second review each have a directed bench case:
  two were already handled by the design (a strobe soon after a kept
  integration's end, events between the clocks on either phase) and three
  were fixed (both reset edges synchronized, the core entering reset only
  once the AXI slave is quiet, a strobe inside the reset hold named from
  its edge).
- The bench's twelve runs pass on the RTL (CI, at the last commit) and on
  the synthesized and routed netlists (sign-off gatesim at 0b22d2f).
- Every own check passes on the routed layouts: paired pins, SLVT share,
  insertion delay and skew across the hierarchy, flat timing across the
  hierarchy at both corners, scan shift through all eight chains, the
  floorplan and scan-target check, and the four-state reset simulation.
- CI (`make ci`, 13 steps, about 20 minutes) passes from a clean clone
  at commit 070f96d; its mutant draw on the top leaves only survivor 5.

Open:

- The router's own final check on the top leaves 272 markers where the
  notch-edge pins meet the notch, which it counts as an obstruction; the
  flow leaves the notch out of that check, and sign-off's routing check
  passes.
- Sign-off's drc checks a fifth of the top's windows (162 of 806); the
  other windows were not checked by it.
- Margins are thin: the tile signs off with +9.2 ps setup and +8.4 ps hold,
  and the top with +7.5 ps hold at FF.
- Mutant survivors argued equivalent, without a proof: at the top, 5 (a
  discarded readout written into the active buffer); at the tile, five
  lag shadow clock gates enabled in every cycle. The top's survivors 16
  and 99 of the sign-off run and the tile's two in the valid gating of a
  lag's products have better tests since (the gaps run, which the tile's
  bench now runs too); no whole top run was made after those bench-only
  commits.

The sign-off command is the project's sign-off; it is installed on the
machine and is not part of the repository. The team's own synthesis,
place-and-route, simulation and equivalence tools are described in
tools/README.rst.

## Documents

| document | contents |
|---|---|
| doc/interface.rst | the specification: ports, registers, sample indices, windows, integrations, strobes, resets, the tile interface |
| doc/plan.rst | the implementation plan: structure, sizes, floorplan, clocking, budgets, scan plan |
| doc/design_review.rst | the review findings DR-1 to DR-9, later findings, the second review's cases R2-1 to R2-5, and the runs that cover them |
| runs/ | the run table (runs/index.rst) and a record of each run that decided something |
| tools/README.rst | the team tools, their versions and which tool runs each step |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the SystemVerilog RTL, one module per file |
| model/, tb/ | the reference model and the self-checking top-level bench (12 runs); tb/models holds plain simulation models of the SRAM macro and the kit's clock gate |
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
    make check-pairs check-slvt check-clock check-flat check-scan check-xprop
    signoff run signoff/cor_tile.toml    # whole sign-off of one level

The test command is `make ci` (run by `.ci/run`). Results go to `build/`,
which is not committed; each stage reruns only when the content of its
inputs changes.
