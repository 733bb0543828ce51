# Chabahar-COR

Chabahar-COR is the 4x4 lag cross-correlation core of a radio-telescope
correlator ASIC, hardened on the ASAP7 kit at 1.0625 GHz (941 ps at SS,
0.63 V, 100 C). Eight requantized sample streams from the sub-band filter
bank flow through 16 instances of one hardened 32-lag tile (`cor_tile`),
and a top level (`chabahar_cor`) with four 256x64 SRAMs accumulates the
tiles' dumps over integrations of 1 to 16,384 dumps and serves them over
AXI4-Lite.

![The routed top level of release 1.3: the 4x4 tile array, the west spine, the south strip with its four SRAMs, and the notch](doc/figures/chabahar_cor_routed.png)

The picture is the routed top of release 1.3 from `make picture-routed
LEVEL=chabahar_cor`, drawn from a build whose DEF equals that of the
clean run at 82aad06; the routed tile is doc/figures/cor_tile_routed.png.
Earlier releases' pictures are kept: doc/figures/chabahar_cor_eco1_routed.png
and chabahar_cor_eco1_cells.png (1.2), *_routed_1.1.png and
*_routed_1.0.png.

## Release 1.3: power recovery

Release 1.3 is a power recovery at the same clock, on a new base whose
RTL carries ECO 1 (`DROPPED` and `CTRL.OVERRUN_IRQ_EN`), so its function
is release 1.2's. It adds clock gates where the workload's activity said
the power was: the high bits of each lag's sums (enabled on a dump or a
carry or borrow out of the low five bits), each SRAM macro's clock (on
its registered chip enable) and each segment of the level counters (on a
count, a restart or reset). Each gated register is written so that a
pulse without cause gives a wrong result, and three benches count every
pulse of the new gates. The floorplans are release 1.1's. The plan's
"Power recovery in release 1.3" gives each change with its prediction
and cost, the design review the fresh review's cases R5-1 to R5-10, and
the runs record "Release 1.3: power recovery" the measurement, each try
and the before-and-after table.

Power over the locked workload (TT, sign-off `power_mw`) falls from
119.74 mW to **92.14 mW** at the top (-23.0%, goal at most 101.8 mW), and
from 5.512 to 4.555 mW in each tile (-17.4%). The SRAMs' share is an
estimate (typical-only view).

Release 1.3 is signed off at commit 82aad06, from one clean `make
signoff SIGNOFF_FLAGS=--record` (a fresh checkout, an empty build
folder): both levels rebuilt to GDS and hand-off views, SIGNOFF PASS for
both configurations, and every own check passing (21 steps, 0 failed):

    PASS tile_signoff (2095 s): SIGNOFF PASS cor_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS top_signoff (4058 s): SIGNOFF PASS chabahar_cor: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    21 passed, 0 failed

The release runs at the same commit, on that run's build:

    SIGNOFF PASS cor_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS chabahar_cor: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Chip integration takes both levels' views from build/LEVEL/handoff
(doc/integration.rst, "Release 1.3: power and gated clocks"). The
commits after 82aad06 change no layout: bbe7c0a takes two benches of
single modules out of the top's sign-off configuration, where they could
not meet its mutants (they still run in `make check-gates`), 027ad6c
gives CI's sign-off runs 8 jobs, and the rest are documents, the
pictures and runs/signoff.csv, whose rows the `--record` run wrote.

## Release history

| release | commit | what | how it rebuilds | record |
|---|---|---|---|---|
| 1.0 | 2f17a5d | first sign-off; tile 51.570 x 51.840 um, top 254.232 x 300.240 um | check out 2f17a5d, `make signoff` | Closure at one commit and release 1.0 |
| 1.1 | 138c2d5 | denser tile (46.224 x 46.710 um) and smaller top (223.560 x 279.450 um, notched) | check out 138c2d5, `make signoff` | Release 1.1: denser tile and smaller die |
| 1.2 | c894714 | ECO 1 on 1.1's routed top: `DROPPED`, `CTRL.OVERRUN_IRQ_EN` | check out c894714, `make signoff` (the tile, 1.1's top, then the ECO level `chabahar_cor_eco1`) | Release 1.2: ECO 1, dropped integrations and the overrun interrupt |
| 1.3 | 82aad06 | power recovery: ECO 1 in the RTL, clock gates, 1.1's floorplans | `make signoff` at 82aad06 or head | Release 1.3: power recovery |

At head, `OUTLINE=1.0` still selects 1.0's outline for the flow, but it
builds 1.3's RTL there, which was not tried; release 1.0 itself rebuilds
only at its commit. The ECO flow's scripts and checks stay at head with
their self-tests (`ECO_LEVEL` names an ECO level; none is open) for the
next ECO, which starts from 1.3's routed top.

## Targets and results

Every figure below comes from `make signoff SIGNOFF_FLAGS=--record` at
commit 82aad06 (runs record "Release 1.3: power recovery") unless the
row names another run. Figures marked *estimate* rest on the SRAM's
typical-only view. 1.2's figures are from its clean run at c894714.

| target | limit | measured (1.3) | 1.2 | run |
|---|---|---|---|---|
| power over the workload, top (TT) | at most 101.8 mW (goal, 15% below 1.2) | **92.14 mW**, *estimate* (tiles 72.88, SRAMs 13.77, own cells 5.50) | 119.74 mW | top sign-off, goals; make power-groups |
| power over the workload, tile (TT) | reported | 4.555 mW (0.883 clock) | 5.512 mW (1.066 clock) | tile sign-off |
| clock period, slow corner (SS 0.63 V 100 C) | 941 ps | top +109.2 ps setup (SS); tile +37.2 ps setup | top +130.6, tile +28.3 | sign-off, slack |
| hold at FF | at least +7.5 ps at both levels (goal) | top +12.1 ps, tile +8.7 ps | top +11.7, tile +9.2 | sign-off, slack and goals |
| setup / hold at SS, TT, FF, top | reported | +109.2 / +208.3 / +264.7; +25.8 / +16.8 / +12.1 | +130.6 / +233.2 / +290.0; +34.3 / +21.4 / +11.7 | top sign-off |
| setup / hold at SS, TT, FF, tile | reported | +37.2 / +170.6 / +205.6; +20.9 / +14.7 / +8.7 | +28.3 setup SS, +9.2 hold FF | tile sign-off |
| outline, cor_tile | 1.1's: 46.224 x 46.710 um | 46.224 x 46.710 um (82.6% of the core after routing) | the same (78.7%) | tile sign-off, make check-slvt |
| outline, chabahar_cor | 1.1's: 223.560 x 279.450 um, notched | the same | the same | top sign-off, goals |
| throughput, complex products a cycle | at least 512 | 512 | 512 | sign-off, goals |
| SLVT share of all cells | at most 28% | 2.29% | 6.53% | make check-slvt |
| paired pins across the channels | aligned | 264 of 264 aligned | 264 of 264 | make check-pairs |
| insertion delay, core_clk / axi_clk | 595 / 714 ps | 451.2 / 455.8 ps at SS, 280.7 / 288.3 ps at FF | 436.8 / 442.2 at SS | make check-clock |
| clock skew across the hierarchy | 100 ps | 73.8 ps at SS, 40.6 ps at FF on core_clk (the SRAM clock pins lead by design) | 41.7 / 30.1 | make check-clock |
| SRAM clock lead before the top's registers, SS | aim 50 ps | 44.9 ps | 25.1 ps | the clock report of the routed top |
| flat timing across the hierarchy | no negative slack | worst setup +111.6 ps (SS, top to tile), worst hold +31.8 ps (FF, tile to top) | +119.9, +21.5 | make check-flat |
| hand-off timing models | at most 5 ps optimistic (own check) | pessimistic at every corner: setup by 1.0 to 3.3 ps, hold by 3.4 to 21.8 ps | at most 0.1 optimistic | make check-handoff |
| static IR drop, tile share | 0.5% | 0.236% VDD, 0.236% VSS | 0.220% / 0.246% | tile sign-off |
| static IR drop, top share | 2.5% | 1.197% VDD, 1.441% VSS, fed at the 1.1 bumps, *estimate* | 1.318% / 2.008% | top sign-off |
| cells and area, tile | reported | 9,728 cells synthesized, 1,609.7 um2 of cells | 8,760, 1,533.7 um2 | tile sign-off |
| cells and area, top's own | reported | 14,080 cells synthesized, 3,139.8 um2 of cells | 14,439, 3,145.3 um2 | top sign-off |
| wirelength | reported | top 164,778 um, tile 24,457 um | 172,672, 23,282 | sign-off |
| scan chains | every chain shifts | 8 chains: 8,736 x 4, 1,415, 1,415, 1,415 and 139 flops, every bit matched | 8,736 x 4, 1,410, 1,425, 1,410, 139 | make check-scan |
| clock gates' pulses | each pulse due, none without cause | every pulse of the 64 sum gates a tile, the SRAM gate and the 216 counter and snapshot gates counted against those due (19 runs) | -- | make check-gates |
| clock gates' enables after reset | known | 1,220 enables known (sum gates up to their tile's first dump) | -- | make check-gates-xprop |
| control outputs after reset | never unknown | 9 of 9 known | 9 of 9 | make check-xprop |
| coverage, lines and branches | 90% | top 99.5% and 98.9%; tile 100% and 100% | the same | sign-off |
| mutants caught | 26 of 30, 14 of 20 | top 27 of 30 and 20 of 20 (three level counter mutants that need 2^18 samples survive); tile 30 of 30 and 20 of 20, at a release too | top 30/30, 20/20; tile 30/30, 15/20 at a release | sign-off |
| sign-off, cor_tile | SIGNOFF PASS | SIGNOFF PASS, 27 checks; release run 28 | SIGNOFF PASS | tile sign-off |
| sign-off, chabahar_cor | SIGNOFF PASS | SIGNOFF PASS, 29 checks; release run 30 | SIGNOFF PASS (1.1's top and the ECO's) | top sign-off |

## Status

Closed, at commit 82aad06:

- Release 1.3 is signed off from one clean `make signoff
  SIGNOFF_FLAGS=--record`: SIGNOFF PASS for `cor_tile` and
  `chabahar_cor`, the top's power goal (92.14 mW, at most 101.8) and both
  levels' hold goal (+8.7 and +12.1 ps, at least +7.5) met, and every own
  check passing. The release runs are recorded above.
- The new clock gates are checked beyond the main bench: every pulse of
  each new gate against the pulses due (`make check-gates`, 19 runs; the
  sum gate bench is also an extra bench of the tile's sign-off), their
  enables known after
  reset (`make check-gates-xprop`), and each bench seen to fail on a copy
  with a gate held open or an enable term missing (`make
  check-selftest`).
- The fresh review of the power plan (R5-1 to R5-10) has its cases and
  runs in doc/design_review.rst.
- CI (`make ci`) passes from a clean clone with an empty HOME: 17 of 17
  steps at 30d7bc3 in 22 minutes on an otherwise idle machine (the top's
  bench, coverage and mutants 12.4 of them), and 17 of 17 at 027ad6c in
  27 minutes while a release run held 8 of the 15 cores.

Open:

- The SRAM has a typical view only: the top's power, its drop and its
  timing through the macros are estimates. Each SRAM counts with the
  specification's 3 mW whatever its activity.
- The SRAM saving rests on the workload's short integrations; at nine
  windows or more the block would draw about 94 mW (computed, not run).
- Glitch power is left out (activity without cell delays).
- The tile's slowest clock edge is 59.7 ps at TT against the kit's 60 ps
  limit, at a sum flop driven straight from its gate.
- The top's slow timing model gives `clk` a `minimum_period` of 985.2 ps
  (1.2: 943.3 ps), not traced; the timer's own minimum period on the
  hand-off views is 831.3 ps with port paths (doc/integration.rst).
- Three of the top's drawn mutants survive the main bench (27 of 30,
  bar 26): they sit in the level counters' last segments, which count
  only after 2^18 samples in an integration, more than the main bench
  gives. The level counter bench reaches them and fails on hand-made
  copies of them, but sign-off's mutant runs cannot use a bench of the
  counters alone.
- Sign-off's drc checks 129 of the top's 644 windows; the others were
  not checked by it. The router's own final check leaves out 272
  markers where the notch-edge pins meet the notch; sign-off's routing
  check passes.
- The top's LEF states its SIZE as the bounding box (LEF has no notched
  outline); its obstructions leave the notch free.
- A clear of OVERRUN one core edge after a drop ends with OVERRUN low and
  the drop counted in DROPPED only (review R4-1); the specification
  states it and has software read DROPPED after a clear. DROPPED's hold
  at 0xFFFF is checked by its own bench (`make check-dropped-count`), not
  by the top's.
- The shadow registers are not gated; the tile's figure would not show
  it (plan, "Power recovery in release 1.3").

The sign-off command `signoff` is the project's sign-off; it is installed
on the machine and is not part of the repository. The team's own
synthesis, place-and-route, simulation and equivalence tools, their
versions and which of them runs each step are in tools/README.rst.

## Documents

| document | contents |
|---|---|
| doc/interface.rst | the specification: ports, registers (with DROPPED and OVERRUN_IRQ_EN), sample indices, windows, integrations, strobes, resets, the tile interface, the clock gates' test enable |
| doc/plan.rst | the implementation plan: structure, sizes, floorplan, clocking, budgets, scan plan, ECO 1's method and targets, the clock gates and the power recovery of release 1.3 |
| doc/design_review.rst | the review findings DR-1 to DR-9, later findings, the second review's cases R2-1 to R2-5, the findings on the closure and hand-off H-1 to H-6, the review of the 1.1 outline R3-1 to R3-9 with H-7 and H-8, the review of ECO 1 R4-1 to R4-12, the review of the power plan R5-1 to R5-10, and the runs that cover them |
| doc/integration.rst | the integration notes for the chip: release 1.3's power and gated clocks, placement, pins, clocking, resets, power, scan and the hand-off views |
| runs/ | the run table (runs/index.rst) and a record of each run that decided something |
| tools/README.rst | the team tools, their versions and which tool runs each step |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the SystemVerilog RTL, one module per file |
| model/, tb/ | the reference model and the self-checking top-level bench (12 runs); tb/models holds simulation models of the SRAM macro and the kit's clock gate, which count SRAM accesses and, in the SHADOW_COUNT build, the lags' shadow clock pulses |
| tests/ | the project's own benches: the four-state reset runs, the dropped-count bench, the clock gate benches of the lags' sums, an SRAM and the level counters (each gate's pulses against those due), and their models |
| constraints/ | SDC by level and mode (`func`, `shift`) |
| flow/ | the physical flow, one Tcl script per stage, with per-level settings |
| scripts/ | the project's own checks (floorplan, pairs, SLVT, clock, flat timing, scan, four-state, the ECO's start and exceptions) and their self-tests, the ECO's patch finder, and the power by group |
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
    make bump-sources                    # the top's supply feed points for its sign-off, from its bumps
    make signoff ECO_LEVEL=name          # with an ECO level open: its views, its own checks and its sign-off too

The test command is `make ci` (run by `.ci/run`). Results go to `build/`,
which is not committed; each stage reruns only when the content of its
inputs changes.
