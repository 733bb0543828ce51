# Chabahar-COR

Chabahar-COR is the 4x4 lag cross-correlation core of a radio-telescope
correlator ASIC, hardened on the ASAP7 kit at 1.0625 GHz (941 ps at SS,
0.63 V, 100 C). Eight requantized sample streams from the sub-band filter
bank flow through 16 instances of one hardened 32-lag tile (`cor_tile`),
and a top level (`chabahar_cor`) with four 256x64 SRAMs accumulates the
tiles' dumps over integrations of 1 to 16,384 dumps and serves them over
AXI4-Lite.

![The routed top level after ECO 1 (release 1.2): the 4x4 tile array, the west spine, the south strip with its four SRAMs, and the notch](doc/figures/chabahar_cor_eco1_routed.png)

The picture is the routed top of release 1.2 from `make picture-routed
LEVEL=chabahar_cor_eco1`, drawn from the DEF of the clean run at
c894714. doc/figures/chabahar_cor_eco1_cells.png (`make picture-eco`)
marks the 254 cells that the ECO added in the south strip. The routed
tile is in doc/figures/cor_tile_routed.png; release 1.1's and 1.0's
pictures are kept as doc/figures/chabahar_cor_routed.png and
doc/figures/*_routed_1.0.png.

## Release 1.2

Release 1.2 adds `DROPPED` (0x018, the integrations that rule 1 drops,
held at 0xFFFF) and `CTRL.OVERRUN_IRQ_EN` (bit 3, OVERRUN raises `irq`)
as a functional ECO on the routed top of release 1.1. The RTL,
constraints and flow of 1.1 stay as they were: the change is a set of
patches in eco/ that make applies to a copy of the sources, and an ECO
level, `chabahar_cor_eco1`, that synthesizes the patched copy, copies the
changed registers' cones into a copy of the routed top, sweeps the dead
cells, places the new ones with every start cell locked, joins the new
flops to existing clock leaves and scan chains, and routes the changed
nets again. The tile and its views are release 1.1's. Chip integration
takes the ECO's top from build/chabahar_cor_eco1/handoff (doc/integration.rst,
"Release 1.2: ECO 1").

Release 1.2 is signed off at commit c894714, from one clean `make signoff
SIGNOFF_FLAGS=--record` (a fresh checkout, an empty build folder): the
tile, release 1.1's top and the ECO's top rebuilt to GDS and hand-off
views, SIGNOFF PASS for all three configurations, and every own check
passing (29 steps, 0 failed). In that run the DEFs of the tile and of
1.1's top, and 1.1's routed netlist, equal those of 1.1's clean run at
138c2d5 byte for byte (`make check-eco-start`). The release runs at the
same commit:

    SIGNOFF PASS cor_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS chabahar_cor: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS chabahar_cor_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The runs record "Release 1.2: ECO 1, dropped integrations and the overrun
interrupt" keeps the tries, the before-and-after table and what went
unchecked; the plan's "ECO 1" gives the method and the targets, and the
design review the fresh review's findings R4-1 to R4-12. The commits
after c894714 change only CI's ECO step (its check list), the pictures,
a by-hand SLVT check of the ECO's top, documents and runs/signoff.csv,
whose rows the `--record` run at c894714 wrote.

## Release history

| release | commit | tile die | top bounding box | tile utilization (floorplan, routed) | channels | record |
|---|---|---|---|---|---|---|
| 1.0 | 2f17a5d | 2,673.4 um2 (51.570 x 51.840 um) | 76,330.6 um2 (254.232 x 300.240 um) | 60.0%, 63.2% | 10 um | Closure at one commit and release 1.0 |
| 1.1 | 138c2d5 | 2,159.1 um2 (46.224 x 46.710 um) | 62,473.8 um2 (223.560 x 279.450 um) | 75.0%, 78.7% | 7.776 um | Release 1.1: denser tile and smaller die |
| 1.2 | c894714 | as 1.1 (the tile is 1.1's) | as 1.1 | as 1.1 | as 1.1 | Release 1.2: ECO 1, dropped integrations and the overrun interrupt |

Release 1.2 differs from 1.1 only in the top's own logic: `DROPPED` and
`CTRL.OVERRUN_IRQ_EN`, made as ECO 1 on 1.1's routed top. Release 1.1
(`make ... LEVEL=chabahar_cor`) still builds byte for byte, as the clean
run at c894714 showed. Release 1.0's outline (`OUTLINE=1.0`) was last
shown to build byte for byte at 138c2d5; its flow files have not changed
since, but it was not rebuilt at c894714.

## Targets and results

Every figure below comes from `make signoff SIGNOFF_FLAGS=--record` at
commit c894714 (runs record "Release 1.2: ECO 1, dropped integrations
and the overrun interrupt"), for the ECO's top unless the row names
another level. Figures marked *estimate* rest on the SRAM's
typical-only view. Release 1.1's own figures are in the before-and-after
table of that record, 1.0's in its own record.

| target | limit | measured (1.2) | run |
|---|---|---|---|
| clock period, slow corner (SS 0.63 V 100 C) | 941 ps | top +130.6 ps setup (SS), +11.7 ps hold (FF); tile +28.3 ps setup, +9.2 ps hold; the top's paths through the SRAMs are an estimate | ECO and tile sign-off |
| ECO: hold at FF | at least +7.5 ps (1.0's margin) | +11.7 ps (1.1: +11.6 ps) | ECO sign-off, goals |
| ECO: setup at SS, against 1.1's +160.6 ps | reported | +130.6 ps (a scan-in port path whose reference register moved); through the new logic +347.4 ps | ECO sign-off |
| ECO: cells added | at most 360 (twice the 180 cells of the patch's cones and flops) | 254 (163 cones, 17 flops, 74 from the timing ECO); 166 removed | ECO sign-off, frozen and goals |
| ECO: start cells moved | at most 20, each listed | 10, listed under [frozen] except | ECO sign-off, frozen and goals; make check-eco-frozen |
| ECO: tiles, pins, pin order, outline, clock tree | unchanged but the 17 new flops | unchanged | ECO sign-off, frozen |
| ECO: start database | release 1.1's | DEFs and netlist equal 1.1's clean run byte for byte | make check-eco-start |
| DROPPED through its whole range | counts to 0xFFFF and holds | 65,535 drops counted, held for 3 more, cleared only by rst_n | make check-eco-count |
| tile utilization at the floorplan | at least 70% (release 1.1) | 75.0% (78.7% routed) | tile sign-off, make check-slvt |
| outline, cor_tile | locked goal 2,675 um2 | 2,159.1 um2 (46.224 x 46.710 um) | tile sign-off, goals |
| outline, chabahar_cor | at most 69,000 um2 (release 1.1); locked goal 76,335 um2 | 62,473.8 um2 (223.560 x 279.450 um box, notched), as 1.1 | ECO sign-off, goals |
| throughput, complex products a cycle | at least 512 | 512 | ECO sign-off, goals |
| SLVT share of all cells | at most 28% | 6.53% (16 tiles and the ECO's top) | make check-slvt, by hand after the run |
| paired pins across the channels | aligned | 264 of 264 aligned | make check-pairs |
| insertion delay, core_clk / axi_clk | 595 / 714 ps | 436.8 / 442.2 ps at SS, 275.7 / 275.6 ps at FF | make check-clock |
| clock skew across the hierarchy | 100 ps | 41.7 ps at SS, 30.1 ps at FF on core_clk | make check-clock |
| flat timing across the hierarchy | no negative slack | worst setup +119.9 ps (SS, tile to top), worst hold +21.5 ps (FF, top to tile) | make check-flat |
| hand-off timing models | at most 5 ps optimistic (own check) | at most 0.1 ps optimistic, else pessimistic by up to 3.2 ps on setup and 14.7 ps on hold | make check-handoff |
| power over the workload | reported | top 119.74 mW (1.1: 119.69), *estimate*; tile 5.51 mW | ECO and tile sign-off |
| wirelength | reported | top 172,672 um (1.1: 166,729); tile 23,282 um | ECO and tile sign-off |
| static IR drop, tile share | 0.5% | 0.220% VDD, 0.246% VSS | tile sign-off |
| static IR drop, top share | 2.5% | 1.318% VDD, 2.008% VSS, fed at the 1.1 bumps, *estimate* | ECO sign-off |
| scan chains | every chain shifts | 8 chains, 8,736 x 4, 1,410, 1,425, 1,410 and 139 flops, every bit matched | make check-scan |
| control outputs after reset | never unknown | 9 of 9 known | make check-eco-xprop |
| coverage, lines and branches | 90% | top 99.5% and 98.9%; tile 100% and 100% | sign-off |
| mutants caught | 26 of 30, 14 of 20 | top 30 of 30 and 20 of 20; tile 30 of 30 and 20 of 20 with the shadow clock count | sign-off |
| sign-off, cor_tile | SIGNOFF PASS | SIGNOFF PASS, 26 checks (lock not applicable in that clone; checked in the release run) | tile sign-off |
| sign-off, chabahar_cor (release 1.1) | SIGNOFF PASS | SIGNOFF PASS, 29 checks | top sign-off |
| sign-off, chabahar_cor_eco1 (release 1.2) | SIGNOFF PASS | SIGNOFF PASS, 30 checks | ECO sign-off |

## Status

Closed, at commit c894714:

- Release 1.2 (ECO 1) is signed off from one clean `make signoff`:
  SIGNOFF PASS for `cor_tile`, `chabahar_cor` and `chabahar_cor_eco1`,
  the last with its [frozen] table (ports, pins, pin order, outline,
  placement and clock tree kept against 1.1's routed top, each exception
  listed) and its goals, and every own check passing on both tops (29
  steps, 0 failed). The release runs are recorded above.
- The ECO's change is verified by its bench (12 runs, every directed case
  of the plan), coverage and mutants on the patched RTL, the bench of the
  integration control alone through 65,535 drops, the four-state run and
  scan shift on the new chain lengths, and a fresh review (R4-1 to
  R4-12), each finding with its bench case or check.
- Release 1.1's and 1.0's databases still build byte for byte.
- CI (`make ci`, 15 steps, about 19 minutes) passes from a clean clone
  at 127ddbf, whose flow and checks are those of c894714 but for CI's ECO
  step. At c894714 that step, new with the ECO's bench, failed, because
  make split its check list at the commas and it ran the lock check
  alone; 4b9d386 fixed it.

Open:

- Sign-off's drc checks 129 of the top's 644 windows; the others were
  not checked by it.
- A clear of OVERRUN one core edge after a drop ends with OVERRUN low and
  the drop counted in DROPPED only (review R4-1); the specification
  states it and has software read DROPPED after a clear.
- The count's hold at 0xFFFF is checked by the integration control's own
  bench, not by the top's, which cannot reach 65,535 drops.
- At a release only the main bench counts, and there the tile's five
  shadow-gate mutants survive (control mutants 15 of 20, bar 14); the
  shadow clock count that catches them runs in a second build of the
  bench, on the RTL only.
- The SRAM has a typical view only: the top's timing through the macros,
  its power and its drop are estimates.
- The top's VSS drop is 2.01% of its 2.5% share.
- The SRAM clock aims at a 50 ps lead and gets 25 ps on the routed top.
- The router's own final check leaves out 272 markers where the 136
  notch-edge pins meet the notch; sign-off's routing check passes.
- The top's LEF states its SIZE as the bounding box (LEF has no notched
  outline); its obstructions leave the notch free.
- 1.1 has no spare cells, and the ECO adds none, so the next change
  again touches the base layers.

The sign-off command `signoff` is the project's sign-off; it is installed
on the machine and is not part of the repository. The team's own
synthesis, place-and-route, simulation and equivalence tools, their
versions and which of them runs each step are in tools/README.rst.

## Documents

| document | contents |
|---|---|
| doc/interface.rst | the specification: ports, registers (with release 1.2's DROPPED and OVERRUN_IRQ_EN), sample indices, windows, integrations, strobes, resets, the tile interface |
| doc/plan.rst | the implementation plan: structure, sizes, floorplan, clocking, budgets, scan plan, and ECO 1's method and targets |
| doc/design_review.rst | the review findings DR-1 to DR-9, later findings, the second review's cases R2-1 to R2-5, the findings on the closure and hand-off H-1 to H-6, the review of the 1.1 outline R3-1 to R3-9 with H-7 and H-8, the review of ECO 1 R4-1 to R4-12, and the runs that cover them |
| doc/integration.rst | the integration notes for the chip: release 1.2's ECO, placement, pins, clocking, resets, power, scan and the hand-off views |
| runs/ | the run table (runs/index.rst) and a record of each run that decided something |
| tools/README.rst | the team tools, their versions and which tool runs each step |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the SystemVerilog RTL, one module per file |
| model/, tb/ | the reference model and the self-checking top-level bench (12 runs); tb/models holds simulation models of the SRAM macro and the kit's clock gate, which count SRAM accesses and, in the SHADOW_COUNT build, the lags' shadow clock pulses |
| tests/ | the four-state reset bench and test inputs the project writes itself |
| eco/ | ECO 1: the RTL and bench patches that make applies to a copy of the sources, and the sums of release 1.1's routed levels that the ECO starts from |
| constraints/ | SDC by level and mode (`func`, `shift`) |
| flow/ | the physical flow, one Tcl script per stage, with per-level settings |
| scripts/ | the project's own checks (floorplan, pairs, SLVT, clock, flat timing, scan, four-state, the ECO's start and exceptions) and their self-tests, and the ECO's patch finder |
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
    make signoff                         # every level and the ECO to GDS and hand-off, all sign-offs, every own check
    make signoff OUTLINE=1.0             # the same for release 1.0's outline
    make bump-sources                    # the top's supply feed points for its sign-off, from its bumps
    make handoff gds LEVEL=chabahar_cor_eco1   # release 1.2: ECO 1 on the routed 1.1 top, to its views
    make eco-frozen                      # the ECO's [frozen] exceptions, from the two DEFs
    make check-clock FLAT_TOP=chabahar_cor_eco1   # an own check across the levels, on the ECO's top

The test command is `make ci` (run by `.ci/run`). Results go to `build/`,
which is not committed; each stage reruns only when the content of its
inputs changes.
