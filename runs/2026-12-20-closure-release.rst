Closure at one commit and release 1.0
=====================================

Both levels were built from RTL to GDS and hand-off views, judged by the
sign-off command and by every own check, in one ``make signoff`` from a
clean checkout with an empty build folder, and then given a release run
each. The outline is now a goal of the locked limits at both levels.

Commits: the outline goals 37df443; the router marker filter dcd7b93;
the hand-off eb3ecaf, 1b15f4d and 1c33a11; the SRAM write count a67bccb;
the shadow clock count 2f17a5d; the CI step 599e359. Release 1.0 is
signed off at commit 2f17a5d: its figures below come from ``make
signoff SIGNOFF_FLAGS=--record`` there.

What changed
------------

- Outline goals. The locked limits hold ``die_area_um2`` at most
  2,675 um2 for ``cor_tile`` and 76,335 um2 for ``chabahar_cor``. The
  implementation plan ("Outline goals") derives both from the tile's
  scan-inserted cell area, the channels, the spine and the strip.
- The top's survivor 5 (a discarded readout written into the active
  buffer). The plan now states the SRAM traffic of a readout, and each
  SRAM model counts its accesses: a discarded window must cost no write,
  a written one 256 writes to each macro of the active buffer, 13 to 525
  cycles after the boundary. With the survivor planted by hand, the
  workload run failed ("readout of the discarded window that ends at
  1024 wrote SRAM macro 0 256 times, not 0").
- The tile's survivors 92, 94, 98, 107 and 108 (a lag's shadow clock gate
  enabled in every cycle). The plan states the shadow clocking: a dump
  and the 515 shift cycles after it, row r one cycle after row r - 1. A
  second build of the bench (SHADOW_COUNT) counts the open shadow gates
  at each rising edge and checks each cycle against the rows then in a
  readout. Its clock gate model reports each opening and closing of its
  latch by instance name. That one added process makes the lag too large
  for the simulator to inline (fewer than 100 statements inline; the lag
  has 99 with the plain model and 102 with the counting one), which
  doubled every run and, in the main bench, would pass its 40 s budget
  (70 s for the twelve runs with a first form of the count, against 27). So the main bench keeps the
  plain model, and the tile's configuration runs the counting build as
  an extra bench on the workload and on back-to-back readouts
  (``+test=dr4_offset``, where the windows of two readouts overlap by
  eight cycles); the tile's coverage and mutant checks run it (its bench
  check runs the main bench only). With every lag's gate enabled, the
  workload run failed at index 0 ("512 shadow clock pulses, not 0"). A tile run of bench,
  coverage, mutants and gate-level simulation on the working tree caught
  all five: 30 of 30 and 20 of 20.
- CI runs the tile's design, bench and coverage checks
  (``tile_signoff_function``, commit 599e359), so the counting build runs
  there too. With every lag's shadow gate enabled, that coverage check
  failed ("512 shadow clock pulses, not 0"). At 2f17a5d the step named
  design and bench with a comma inside make's call, which cut it to the
  design check alone; 599e359 passes the list through a variable.
- The router's final check counts apart only Short and
  Lef58SpacingEndOfLine markers, one of each per notch-edge pin, on that
  pin's edge, layer and span. The 272 markers that it leaves out are the
  router's view of the notch: it reads the notch as an obstruction beside
  each of the 136 pins there. ``make check-markers-selftest`` runs five
  cases: the clean markers pass, and a marker of another type, one moved
  off the edge, a second short and a port off the notch each fail.
- Hand-off views and the integration notes (doc/integration.rst): the
  top's abstract leaves the notch free (``make check-abstract``; the
  bloated abstract fails with 20 of 318 shapes in the notch), resolved
  SDC per mode, Liberty and SPEF per corner, a manifest, and a read-back
  check (``make check-handoff``).
- The figures that rest on the SRAM's typical-only view (the top's timing
  through the macros, power and the static drop) are marked as estimates.

The clean run
-------------

``git clone``, ``ln -s /var/cache/chabahar/release build`` onto an empty
folder, ``make signoff SIGNOFF_FLAGS=--record`` at 2f17a5d, 4 threads.
The step summary (build/signoff/steps/summary), 82 minutes of steps in all::

    commit 2f17a5d66f252fa9b1d49eb6e18714871a1f7492, flags '--record'
    PASS tile_handoff (50 s)
    PASS tile_signoff (1218 s): SIGNOFF PASS cor_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS top_handoff (232 s)
    PASS tile_floorplan_check (2 s)
    PASS top_floorplan_check (4 s)
    PASS check-pairs (3 s)
    PASS check-slvt (2 s)
    PASS check-clock (13 s)
    PASS check-flat (17 s)
    PASS check-handoff (15 s)
    PASS check-abstract (1 s)
    PASS check-scan (4 s)
    PASS check-xprop (1 s)
    PASS check-markers-selftest (1 s)
    PASS check-floorplan-selftest (23 s)
    PASS check-selftest (154 s)
    PASS top_signoff (3186 s): SIGNOFF PASS chabahar_cor: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    17 passed, 0 failed

A first clean run at dbd5ced, before the shadow clock count, gave the
same verdicts (17 passed, 0 failed; tile SIGNOFF PASS with survivors 92,
94, 98, 107 and 108, top SIGNOFF PASS with 30 of 30 and 20 of 20) and
the same DEFs.

Tile sign-off, last lines::

    PASS  gatesim      4 of 4 items passed, 921 s
    PASS  drc          3 of 3 items passed, 1074 s
            note: 9601 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1214 s
            note: all: 100.0% by the design's own bench alone, which is what binds at a release
            note: control: 75.0% by the design's own bench alone, which is what binds at a release
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=2673.4 ... power_mw=5.5057 period_ns=0.941 setup_slack_ns=0.009154 hold_slack_ns=0.008416 ...
    SIGNOFF PASS cor_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its mutant check counts the extra bench: 30 of 30 and 20 of 20 caught.

Top sign-off, last lines::

    PASS  gatesim      24 of 24 items passed, 1338 s
    PASS  mutants      2 of 2 items passed, 2688 s
    PASS  drc          3 of 3 items passed, 3179 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
            note: the deck ran on 162 of the die's 806 windows; --seed draws others
            note: 207510 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
            note: the design's goal.claimed (512) is not judged; this run gives 512
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=76331 ... power_mw=119.42 period_ns=0.941 setup_slack_ns=0.13499 hold_slack_ns=0.007529 ...
    SIGNOFF PASS chabahar_cor: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its mutant check caught 30 of 30 and 20 of 20 (3 more of the control
draw proved equivalent and replaced); survivor 5 of the earlier runs is
caught by the SRAM write count. The power check notes that each tile
counts with the 5.506 mW of its own run, and that the SRAM's power is
only what its Liberty view and the limits' 3 mW a macro state, so power
and drop are estimates; the slack check notes that paths through the
SRAMs are estimates on their typical-only view.

=========================  ===================================================
figure                     value
=========================  ===================================================
tile setup, hold           +9.2 ps (SS), +8.4 ps (FF)
top setup, hold            +135.0 ps (SS), +7.5 ps (FF); paths through the
                           SRAMs are estimates on their typical-only view
outline                    tile 2,673.4 um2 (goal 2,675), top 76,330.6 um2
                           (goal 76,335)
power                      tile 5.51 mW; top 119.4 mW, an estimate (SRAM
                           power from its typical view)
static drop                tile 0.187% (share 0.5%); top 1.67% (share 2.5%),
                           an estimate
mutants                    tile 30 of 30 and 20 of 20 (main bench alone:
                           30 of 30 and 15 of 20); top 30 of 30 and 20 of 20
coverage                   tile 100% and 100%; top 99.5% and 98.8%
drc                        0 markers judged; the top's deck ran on 162 of
                           806 windows
=========================  ===================================================

Own checks, all PASS:

======================  =====================================================
check                   result
======================  =====================================================
floorplan               both levels, every target met: outline and notch,
                        channels, clock sites, SRAM facing, pins, scan chains
paired pins             264 of 264 aligned, worst offset 0
SLVT share              4.94% of 169,989 cells; tile utilization 63.2%
insertion, skew         core_clk 447.5 / 342.9 / 285.4 ps at SS / TT / FF,
                        skew 85.9 / 64.8 / 54.1 ps; axi_clk 451.6 / 346.3 /
                        285.5 ps, skew 6.4 / 7.4 / 8.2 ps
flat timing, setup      SS: tile to tile +528.8, top to tile +178.5, tile
                        to top +151.6 ps
flat timing, hold       FF: tile to tile +51.3, top to tile +16.8, tile to
                        top +37.0 ps
hand-off read-back      three corners, models pessimistic (table below)
abstract                tile 75 shapes; top 0 of 338 shapes in the notch
scan shift              8 of 8 chains (8,736 x 4, 1,409, 1,410, 1,410, 138)
four-state reset        9 of 9 control outputs known over 400 AXI cycles
self-tests              markers 5 of 5, floorplan 6 of 6, the other checks'
                        damaged inputs each fail as expected
======================  =====================================================

Hand-off
--------

``make handoff`` at each level wrote build/LEVEL/handoff with its
MANIFEST (bytes and sha256 of each file):

=======================  ============  ===========
file                     top bytes     tile bytes
=======================  ============  ===========
GDS                      40,118,436    10,112,458
LEF                      43,873        8,400
netlist (routed, scan)   3,711,304     1,509,208
SDC func / shift         140,631 /     22,658 /
                         140,898       22,704
Liberty slow             689,539       137,142
Liberty typical          688,402       135,797
Liberty fast             689,094       137,725
SPEF slow                23,122,962    6,215,692
SPEF typical             23,123,012    6,215,738
SPEF fast                23,123,009    6,215,784
=======================  ============  ===========

The read-back check (``make check-handoff``) loaded every LEF and
Liberty file and each SDC without warnings, linked both netlists, and
timed the top on the tile's models against flat timing. Slack in ps,
error = models less flat:

==========  ===========  ======  ======  ======  ======  ======  ======
corner      direction    setup   setup   error   hold    hold    error
                         models  flat            models  flat
==========  ===========  ======  ======  ======  ======  ======  ======
slow SS     top to tile  169.9   170.1   -0.2    56.2    69.0    -12.8
slow SS     tile to top  174.4   178.9   -4.4    95.6    104.3   -8.6
typical TT  top to tile  248.4   248.5   -0.2    36.2    44.2    -8.0
typical TT  tile to top  266.6   269.5   -2.9    56.4    62.2    -5.9
fast FF     top to tile  288.2   288.4   -0.1    23.8    29.7    -5.9
fast FF     tile to top  317.8   319.9   -2.1    32.9    37.0    -4.1
==========  ===========  ======  ======  ======  ======  ======  ======

The models are pessimistic at every corner and in both directions; the
check fails if one turns optimistic by more than 5 ps.

Release runs
------------

Each level was then given ``signoff run signoff/LEVEL.toml --release -j 4
--out build/signoff/LEVEL.release`` at 2f17a5d, on the build of the clean
run: the tile's after its whole run, the top's alongside the top's whole
run. A release runs every check, compares the figures with
runs/signoff.csv (record), and counts only the design's own bench.

==============  =============================================================
level           verdict
==============  =============================================================
cor_tile        SIGNOFF PASS cor_tile: 28 passed; not applicable: frozen,
                macros, antenna, rebuilt, levels, faults (release; record
                16 of 16; mutants 30 of 30 and 15 of 20, 75% against 70%,
                with survivors 92, 94, 98, 107 and 108 listed)
chabahar_cor    SIGNOFF PASS chabahar_cor: 30 passed; not applicable:
                frozen, antenna, rebuilt, faults (release; record 17 of 17;
                mutants 30 of 30 and 20 of 20)
==============  =============================================================

The tile's release lists the five shadow-gate mutants as survivors
because its extra bench, which catches them, does not count at a release.
Both release reports say ``"release": true``.

CI and the picture
------------------

CI from a clean clone at 599e359 (``.ci/run``, empty HOME): 14 passed,
0 failed, in about 21 minutes; its tile step ran design, bench and
coverage, and its top step's mutant draw caught 30 of 30 and 20 of 20.
``make picture-routed LEVEL=chabahar_cor`` on the build of 2f17a5d wrote
doc/figures/chabahar_cor_routed.png byte for byte as committed (kept
since release 1.1 as doc/figures/chabahar_cor_routed_1.0.png), and the
DEFs, GDS and netlists of both levels match those of the clean run at
dbd5ced.

Not checked, and open
---------------------

- Sign-off's drc saw 162 of the top's 806 windows; the other windows were
  not checked by it.
- At a release only the design's own bench counts, and the tile's
  control mutants are then 15 of 20 (75%, bar 70%): the five shadow-gate
  mutants survive the main bench and are caught only by the counting
  build, which the release does not count.
- The shadow clock count runs on the RTL only: the gate-level runs
  replace the kit's clock gate with their own logic.
- The SRAM has a typical view only; the top's power, its drop and its
  slack on paths through the SRAMs are estimates.
- Margins are thin: the tile's setup +9.2 ps and hold +8.4 ps, the top's
  hold +7.5 ps at FF.
- The top's LEF gives SIZE as the bounding box, since LEF cannot state
  an L-shaped outline; the notch is free of obstructions and pins, and
  the integration notes give its coordinates.
