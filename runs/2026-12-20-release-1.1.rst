Release 1.1: denser tile and smaller die
========================================

Release 1.1 keeps 1.0's clock, function, constraints and RTL, and takes
the tile from 60% to 75% utilization and the top's channels from 10 um to
7.776 um. The top's bounding box falls from 76,330.6 um2 to 62,473.8 um2
(18.2%). Both outlines build: make's ``OUTLINE`` is 1.1 by default and
1.0 for release 1.0's, which still builds byte for byte (the DEFs of both
levels at ``OUTLINE=1.0`` match those of 1.0's clean run). The
implementation plan ("Tile floorplan", "Outline goals", "Channels", "Top
floorplan", "Power") derives every size.

Commits: the shift clock text 1a944b9; the outline a1272a6; hold, SRAM
clock lead, bumps and the M5 check 48a8484; the plan and the review
febc5c8; the supply feed points 4a259c9; the straps clear of the notch
2ed23ef; the abstract check's self-test 138c2d5. Release 1.1 is signed
off at 138c2d5: its figures below come from ``make signoff
SIGNOFF_FLAGS=--record`` there. Three clean runs before it were not
kept. The ones at febc5c8 and 4a259c9 were stopped when the top's
feed points and then its straps by the notch were found wrong, and the
one at 2ed23ef ended with its check-selftest step failed (the abstract
check's self-test still looked for 1.0's notch).

The tile
--------

The routed 1.0 tile used 13% of the global router's capacity on M2 to M5
(M5 under 3%), and its tightest area was 63% of what detailed routing can
fill. Its worst path was an accumulator's carry chain, not a wire. Each
density below was taken from the same netlist through routing (placement
density 0.07 to 0.10 above the utilization), and judged at global route and on
the router's final timing:

===========  ================  =====  =========  ===========  ===========
utilization  die (um)          GR     tightest   setup SS     hold FF
                               usage  GR area    (ps)         (ps)
===========  ================  =====  =========  ===========  ===========
60% (1.0)    51.570 x 51.840   12.5%  63%        +5.1         +7.5
70%          48.006 x 48.060   12.8%  64%        +7.3         +6.8
75%          46.224 x 46.710   13.6%  63%        +24.9        +8.5
80%          45.036 x 45.090   14.3%  65%        +11.1        +5.8
85%          43.578 x 44.010   15.5%  76%        +6.6         +6.9
===========  ================  =====  =========  ===========  ===========

Every try routed with no marker. Routing does not stop a denser tile;
the setup margin does. From 80% the slack falls back towards the +9.2 ps
that 1.0 signed off with, so 75% is kept (die 2,159.1 um2). It signed off
with +28.3 ps of setup at SS (``g_lag[18].u_lag.x_out[0]`` to
``sum_re[14]``, the same carry chain) and +9.2 ps of hold at FF.

The top
-------

The first try took the channels to 6 um, the floor at which a channel
holds a pair of the top's M5 supply straps wherever it falls, and kept
the strip at 60%:

- Placement put the level counters into the spine and the top row, up to
  y = 254 um. The strip's rows held the cells at 60% but not at the
  placer's 0.65 with the buffers that timing adds, and the snapshot
  reads to AXI missed by up to 2,849 ps. At 50% placement met timing
  (+8.8 ps), but the hold repair after the clock tree stopped with
  misses of 68.9 ps at SS (RSZ-9481, the rows packed where 166 fixes want
  their cells). The port paths need about 1,000 hold buffers near the
  pins. 45% left -60.1 ps. 40% closed at the clock tree (+31.5 ps setup,
  +1.8 ps hold at SS), and the band over the notch grew to 16.2 um so
  that the notch stays near a seventh of the height.
- Routed, the 6 um top left eight router violations: shorts on M3 and M4
  against ``u_tile_2_0`` and ``u_tile_2_3`` at their south edges, and a
  spacing marker to a VDD strap on M5. At a 52.224 um column pitch the M5
  straps fall at a different place in each column, and in two columns a
  pair crossed the tiles' pin field, so the router took the hops round it
  into the tiles. The channel became 7.776 um, which makes the column
  pitch 54.0 um (10 strap pitches), and each pair is centred in the
  1.25 um of its pitch that the pin field leaves free. The floorplan check
  now fails on any M5 supply strap within 0.2 um of a pin field.
- One marker stayed: an M8 VSS strap ended 0.57 um from the notch's east
  edge, where the router's check takes the notch for an obstruction. It
  had been drawn on to the outer edge of an M7 strap in the die's margin
  beside the notch. A design review of the plan then found a VSS bump
  2.2 um above the notch, its pad over the filter bank, and measuring the
  routed top for the integration notes found an M7 strap, and the M6
  straps drawn on to it, 0.078 um from the notch. The bump grid now moves
  by the least half micron that keeps every bus of straps and its pads
  1 um clear of the notch and inside the die (9.0 um in x, 6.5 um in y).
  The first M7 strap is centred 1.45 um east of the notch, so the one
  before crosses the edge and is not laid, and the notch's east edge
  moves by whole sites (55.89 to 55.35 um) until no M5 strap lies within
  1 um of it. Every supply shape now keeps 1.03 um or more from the notch.
- The routed top signed off +6.6 ps of hold at FF (a scan hop inside the
  level counters), below 1.0's +7.5 ps. The final stage's ECO now keeps
  6 ps of hold in hand at the top, and the hold rose to +11.5 ps.
- The clock check found core_clk skew of 112.1 ps at SS across the
  hierarchy, against 100 ps: the SRAM clock pins, led by 100 ps from the
  mean of the strip's registers, came 112 ps before the latest register.
  Each SRAM takes the tree's net nearest its target, up to a buffer's
  delay off it. A lead of 75 ps still gave 105.9 ps, and 50 ps gives
  39.7 ps.
- The top's sign-off configuration held 1.0's bump places as its supply
  feed points. Each outline now has a list written from its build's
  bumps (``make bump-sources``), the configuration includes the one of
  the outline built, and ``make check-bump-sources`` fails when the
  committed list is not the build's bumps.
- With the notch 37.8 um high, the router marker count took 136 notch-pin
  shorts for violations: 37.8 - 0.001 rounds above 37.799, so a marker
  exactly 1 nm across the edge failed the 1 nm bound. The bound takes
  1e-6 um for rounding and is otherwise as in 1.0.

The clean run
-------------

``git clone``, ``ln -s /var/cache/chabahar/release11 build`` onto an
empty folder, ``make signoff SIGNOFF_FLAGS=--record`` at 138c2d5,
4 threads. The step summary (build/signoff/steps/summary), 78 minutes of steps in all::

    commit 138c2d5f2df993a6532d9786727589b2bbe5a797, flags '--record'
    PASS tile_handoff (65 s)
    PASS tile_signoff (1512 s): SIGNOFF PASS cor_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS top_handoff (247 s)
    PASS tile_floorplan_check (1 s)
    PASS top_floorplan_check (4 s)
    PASS check-bump-sources (2 s)
    PASS check-pairs (2 s)
    PASS check-slvt (2 s)
    PASS check-clock (14 s)
    PASS check-flat (17 s)
    PASS check-handoff (18 s)
    PASS check-abstract (1 s)
    PASS check-scan (4 s)
    PASS check-xprop (1 s)
    PASS check-markers-selftest (1 s)
    PASS check-floorplan-selftest (29 s)
    PASS check-selftest (199 s)
    PASS top_signoff (2539 s): SIGNOFF PASS chabahar_cor: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    18 passed, 0 failed

Tile sign-off, last lines::

    PASS  gatesim      4 of 4 items passed, 1140 s
    PASS  drc          3 of 3 items passed, 1323 s
            note: 8609 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1507 s
            note: all: 100.0% by the design's own bench alone, which is what binds at a release
            note: control: 75.0% by the design's own bench alone, which is what binds at a release
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=2159.1 core_area_um2=1963.1 ... wire_length_um=23282 power_mw=5.5121 period_ns=0.941 setup_slack_ns=0.028348 hold_slack_ns=0.009232 ...
    SIGNOFF PASS cor_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The tile's static drop is 0.220% on VDD and 0.246% on VSS (share 0.5%),
its coverage 100% of lines and branches, and its mutant check counts the
extra bench: 30 of 30 and 20 of 20 caught.

Top sign-off, last lines::

    PASS  gatesim      24 of 24 items passed, 1485 s
    PASS  drc          3 of 3 items passed, 2533 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
            note: the deck ran on 129 of the die's 644 windows; --seed draws others
            note: 164784 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2534 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=62474 core_area_um2=61392 cell_area_um2=3132.3 wire_length_um=1.6673e+05 power_mw=119.69 period_ns=0.941 setup_slack_ns=0.16056 hold_slack_ns=0.011598 ...
    SIGNOFF PASS chabahar_cor: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its mutant check caught 30 of 30 and 20 of 20 (3 more of the control
draw proved equivalent and replaced), coverage is 99.5% of lines and
98.8% of branches, and the drop is 1.32% on VDD and 2.01% on VSS (share
2.5%), fed at the 29 VDD and 20 VSS bumps of the 1.1 grid. The power and
drop count the SRAMs at 3 mW each on a typical view and are estimates,
as are the slacks of paths through the SRAMs.

Own checks of the same run, all PASS (build/signoff/steps)::

    PASS check-bump-sources: signoff/chabahar_cor.bumps-1.1.toml holds the 29 VDD and 20 VSS bumps of build/chabahar_cor/bumps.toml
    PASS check-pairs: 264 of 264 pin pairs read, worst offset 0 dbu, 0 misses (build/chabahar_cor/final.def)
    PASS check-slvt: SLVT 6.54% of 171161 cells (16 x 9331 in the tiles, 21865 at the top), limit 28%
    PASS tile utilization: 78.7% (1545.7 of 1963.1 um2), 75% at the floorplan, limit 80% (outline 1.1)
    PASS check-clock slow: core_clk insertion 434.1 ps (limit 595), skew 39.7 ps (limit 100); axi_clk insertion 435.8 ps (limit 714), skew 14.4 ps (limit 100)
    PASS check-clock fast: core_clk insertion 273.7 ps (limit 595), skew 28.5 ps (limit 100); axi_clk insertion 271.5 ps (limit 714), skew 10.0 ps (limit 100)
    PASS check-flat slow: setup tile to tile 540.5, top to tile 186.1, tile to top 173.5 ps; hold tile to tile 149.6, top to tile 60.2, tile to top 109.9 ps
    PASS check-flat fast: setup tile to tile 729.2, top to tile 307.2, tile to top 305.5 ps; hold tile to tile 58.5, top to tile 21.1, tile to top 38.3 ps
    PASS check-abstract: 0 of 335 shapes (40 OBS, 295 PIN) overlap the notch (0..55.35 x 0..37.8 um) of build/chabahar_cor/handoff/chabahar_cor.lef
    PASS check-scan: 8 of 8 chains shift, lengths 8736, 8736, 8736, 8736, 1409, 1410, 1410, 138
    PASS check-xprop: 9 control outputs known over 400 AXI cycles after reset

The floorplan checks met every target at both levels (7 of 7 damaged
copies caught by their self-test, the new M5 strap case among them), the
marker count passed its 5 cases, and the other checks' self-test caught
27 of 27 damaged copies (2 of them the feed-point check's).

The hand-off read-back timed the top on the tile's models against flat
timing (slack in ps, error = models less flat):

==========  ===========  ======  ======  ======  ======  ======  ======
corner      direction    setup   setup   error   hold    hold    error
                         models  flat            models  flat
==========  ===========  ======  ======  ======  ======  ======  ======
slow SS     top to tile  175.2   175.2   +0.0    60.2    74.9    -14.7
slow SS     tile to top  185.0   188.2   -3.2    101.8   109.9   -8.1
typical TT  top to tile  253.8   253.8   +0.1    41.2    51.0    -9.8
typical TT  tile to top  275.8   277.8   -2.0    57.9    63.2    -5.3
fast FF     top to tile  293.1   293.1   +0.0    28.8    35.4    -6.7
fast FF     tile to top  326.5   328.1   -1.5    34.5    38.3    -3.8
==========  ===========  ======  ======  ======  ======  ======  ======

The models are at most 0.1 ps optimistic (setup into the tiles at TT)
and otherwise pessimistic; the check fails beyond 5 ps.

CI from clean clones at 60303a9 and at bf8e6f7, whose flow, checks and
configuration are those of 138c2d5 (``.ci/run``, empty HOME): 14 passed,
0 failed each time, in about 20 minutes. The pictures in doc/figures were drawn from a build
whose DEFs equal the clean run's byte for byte. At ``OUTLINE=1.0`` the
flow of 138c2d5 wrote DEFs of both levels equal to release 1.0's.

Before and after
----------------

1.0 figures are from its clean run at 2f17a5d (runs record "Closure at
one commit and release 1.0"), 1.1 figures from the clean run at 138c2d5.
Slack in ps. Figures marked *estimate* rest on the SRAM's typical-only
view.

==================================  ==========================  ==========================
figure                              1.0 (2f17a5d)               1.1 (138c2d5)
==================================  ==========================  ==========================
tile die                            51.570 x 51.840 um,         46.224 x 46.710 um,
                                    2,673.4 um2                 2,159.1 um2
tile utilization, floorplan         60.0%                       75.0%
tile utilization, routed            63.2%                       78.7%
tile cells, routed (logic)          9,330                       9,331
tile setup (SS), hold (FF)          +9.2, +8.4                  +28.3, +9.2
tile static drop, VDD / VSS         0.187% / 0.179%             0.220% / 0.246%
tile power, workload (TT)           5.51 mW (1.08 clock)        5.51 mW (1.07 clock)
tile wirelength                     24,542 um                   23,282 um
channels                            10 um                       7.776 um
top bounding box                    254.232 x 300.240 um,       223.560 x 279.450 um,
                                    76,330.6 um2                62,473.8 um2
notch                               63.558 x 41.040 um          55.350 x 37.800 um
top cell area (own cells)           3,053.0 um2                 3,132.3 um2
top setup (SS), hold (FF)           +135.0, +7.5                +160.6, +11.6
flat timing, worst setup (SS)       +151.6 (tile to top)        +173.5 (tile to top)
flat timing, worst hold (FF)        +16.8 (top to tile)         +21.1 (top to tile)
core_clk insertion, SS / FF         447.5 / 285.4               434.1 / 273.7
core_clk skew, SS / FF              85.9 / 54.1                 39.7 / 28.5
axi_clk insertion, SS / FF          451.6 / 285.5               435.8 / 271.5
top static drop, VDD / VSS          1.675% / 1.366%, estimate   1.32% / 2.01%, estimate
top power, workload (TT)            119.4 mW, estimate          119.7 mW, estimate
top wirelength                      163,508 um                  166,730 um
SLVT share                          4.94%                       6.54%
model error, setup (models - flat)  -4.4 to -0.1                -3.2 to +0.1
model error, hold                   -12.8 to -4.1               -14.7 to -3.8
top drc windows checked             162 of 806                  129 of 644
==================================  ==========================  ==========================

The tile's wires are 5% shorter, but its power is unchanged: most of it
is in the cells and the clock, which the density does not change. The
top's wires are 2% longer, and its own cell area 2.6% larger, with the
hold buffers of its ECO (6 ps kept in hand) and a longer way round the
denser strip. The top's VSS drop rose, since the same 50 um bump grid
now feeds a smaller die with a strip at 40% and tiles of 2.55 W/mm2; the
worst points are at a clock buffer of the strip
(93.4, 16.2 um), between the two SRAMs of the first pair. The hold of the top rose from +7.5 to +11.6 ps with the
ECO margin, and the tile's setup from +9.2 to +28.3 ps.

Release runs
------------

Each level was then given ``signoff run signoff/LEVEL.toml --release -j 4
--out build/signoff/LEVEL.release`` at 138c2d5 on the build of the clean
run (the top's with ``-D outline=1.1``): the tile's after its whole run,
the top's alongside the top's whole run. A release runs every check,
compares the figures with runs/signoff.csv (record), and counts only the
design's own bench.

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

Both release reports say ``"release": true``. The tile's release lists
the five shadow-gate mutants as survivors, as in 1.0, because the extra
bench that catches them does not count at a release.

Not checked, and open
---------------------

- Sign-off's drc ran on 129 of the top's 644 windows; the other windows
  were not checked by it.
- At a release only the main bench counts, and the tile's control
  mutants are then 15 of 20 (75%, bar 70%): the five shadow-gate mutants
  are caught only by the counting build, which runs on the RTL only.
- The SRAM has a typical view only; the top's power, its drop and its
  slack on paths through the SRAMs are estimates.
- Power and wirelength did not fall as hoped (table above), and the
  top's VSS drop took 2.01% of its 2.5% share.
- The SRAM clock aims at a 50 ps lead and gets 25 ps on the routed top.
- Densities above 75%, a denser strip and channels below 7.776 um were
  not tried further: 80% and 85% cost the tile its setup margin, a strip
  at 45% left hold misses at the ports, and 6 um channels need the M5
  straps kept out of the horizontal channels, for example by cutting the
  grid's shapes there after it is built, which was not tried.
- The router's own final check still leaves out the 272 notch-pin
  markers, as in 1.0; the 1.1 outline needs that filter too.
- The top's LEF gives SIZE as the bounding box; the notch is free of
  obstructions and pins, and the integration notes give its coordinates.
- The locked outline goals (2,675 and 76,335 um2) are 1.0's; 1.1's
  targets (at least 70% in the tile, at most 69,000 um2 at the top) are
  in the implementation plan and the README, not in the limits.
