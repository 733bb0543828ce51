Chabahar-COR integration notes
==============================

Chabahar-COR is the 4 x 4 lag cross-correlation core of the correlator
chip, hardened on ASAP7 at 1.0625 GHz (``clk``, 941 ps at SS 0.63 V
100 C) with an AXI4-Lite slave on ``axi_clk`` (1,882 ps). Its top level
``chabahar_cor`` holds 16 instances of the hardened tile ``cor_tile``,
four ``fakeram_256x64`` SRAMs and its own logic. The chip carries four
cores, each beside its own sub-band filter bank, which sits in the
core's notch and drives the eight sample streams into the notch edges.
Ports and protocols are in the interface specification, the floorplan
and budgets in the implementation plan. Measured figures stand in tables, each row naming its
run, so that a later run can replace them. The runs quoted:

================  ==========================================================
name              run
================  ==========================================================
top sign-off      whole sign-off of ``chabahar_cor`` within ``make signoff``
                  at commit 2f17a5d, from a clean checkout with an empty
                  build: SIGNOFF PASS, 29 checks (build/signoff/chabahar_cor)
tile sign-off     whole sign-off of ``cor_tile`` in the same run: SIGNOFF
                  PASS, 27 checks (build/signoff/cor_tile)
own checks        the own checks of the same run (``make check-clock
                  check-flat check-scan check-handoff`` among them), on the
                  routed layouts, tiles included
routed top        build/chabahar_cor/final.def of that run, as judged by
                  the top sign-off
================  ==========================================================

All are recorded in runs record "Closure at one commit and release 1.0".
No input of the layouts has changed since commit c4110bc (top) and
2adeec6 (tile), and the two clean builds of that record (commits dbd5ced
and 2f17a5d) wrote the same DEFs.

Placement beside the filter bank
--------------------------------

The core is an L: its bounding box less a rectangle at the lower left,
the notch, which the filter bank fills. Coordinates are in um from the
lower-left corner of the bounding box, core unrotated. The DEF outline
is ``DIEAREA ( 63558 0 ) ( 63558 41040 ) ( 0 41040 ) ( 0 300240 )
( 254232 300240 ) ( 254232 0 )`` in 1/1000 um.

==========================  =============================================
item                        figure
==========================  =============================================
bounding box (LEF SIZE)     254.232 x 300.240 um, 76,330.6 um2
notch                       0 to 63.558 in x, 0 to 41.040 in y:
                            63.558 x 41.040 um, 2,608.4 um2; the
                            outline less the notch is 73,722.2 um2
edges that abut the filter  notch north edge, y = 41.040, x 0 to 63.558
bank                        (X samples); notch east edge, x = 63.558,
                            y 0 to 41.040 (Y samples)
==========================  =============================================

Keep-outs, from the routed top:

- No cell stands within 1.08 um of any edge, the notch's two edges
  included: the rows start at y = 42.12 above the notch and at
  x = 64.638 beside it.
- Signal pins reach 0.084 um into the core from their edge and end on
  it; no shape of the core lies inside the notch.
- The supply mesh keeps 1.0 um off the notch: the M9 straps over its
  columns stop at y = 42.04, and the M8 straps beside it start at
  x = 64.558 or further east.
- The filter bank keeps its shapes inside the notch, but for the wire
  that meets each sample pin, and the pin layers' spacing to the others.

Layers. The core routes signals on M2 to M7 (M1 only in the cells'
pins) and crosses the tiles on M6 and M7. M8 and M9 carry nothing but
its supply mesh, under the rows (M8) and columns (M9) of the supply
bumps. The chip uses no layer from M1 to M9 over the core outside the
notch: it meets the core only at the signal pins and with its supply
bumps on the M9 straps. Inside the notch every layer is the filter
bank's.

Pins by edge
------------

Counted from the PINS section of the routed top: 268 signal pins and
the two supply nets. On each edge the pins alternate between two layers;
each sits on the nearest free track of its layer, so single gaps vary
around the mean pitch given here.

=====================  =====  ====  =====================  ==========  ============
edge                   layer  pins  span (um)              pitch, one  pitch, both
                                                           layer (um)  layers (um)
=====================  =====  ====  =====================  ==========  ============
notch north,           M5     34    x 2.172 to 60.492      1.767       0.884
y = 41.040             M7     34    x 3.024 to 61.392      1.769
notch east,            M4     34    y 2.172 to 38.316      1.095       0.549
x = 63.558             M6     34    y 2.064 to 38.864      1.115
south, y = 0           M5     66    x 67.836 to 251.436    1.15        0.576
(east leg)             M7     66    x 68.368 to 251.664    1.15
west, north, east      --     0     --                     --          --
=====================  =====  ====  =====================  ==========  ============

Source: routed top. Pin shapes are 0.084 um deep, 0.024 um wide on M4
and M5 and 0.032 um on M6 and M7. The south pins stand in the three
stretches that the SRAM pairs leave free: x 67.8 to 68.4 (scan 0),
124.0 to 169.5 (80 pins: scan, test, strobe, resets, clocks, AXI write)
and 223.5 to 251.7 (50 pins: AXI read, ``irq``, scan 3); ``clk`` is at
x 127.452 and ``axi_clk`` at 131.916, both on M5. The hand-off LEF has
every pin's place.

Abutment rules for the sample inputs:

- X streams enter on the notch north edge (68 pins: ``x_valid[3:0]``,
  ``x_re[31:0]``, ``x_im[31:0]``), Y streams on the notch east edge
  (the same for ``y_*``). West to east and south to north, stream i
  comes as ``valid[i]``, ``re[8i]`` to ``re[8i+7]``, ``im[8i]`` to
  ``im[8i+7]``, i = 0 to 3; a pin moved to a free track may swap with
  its neighbour.
- Each filter bank output meets its pin at the notch edge on the pin's
  layer and track. The core's timing assumes a driver of the strength of
  ``BUFx4_ASAP7_75t_R`` and 2 fF of wire outside the pin.
- Samples are launched by registers on ``clk``. They arrive at most
  330 ps, and change no earlier than 0 ps, after the mean clock arrival
  at the core's registers (the input delays of the constraints count
  from that arrival). The filter bank's launch registers must therefore
  see ``clk`` at the core's insertion delay (Clocking).
- There is no backpressure; a sample counts when its valid bit is high.

Other ports, from the same mean arrival: ``integ_strobe`` 425 ps; AXI
and ``irq`` 940 ps on ``axi_clk``, outputs driving 4 fF; scan 470 ps
(chains 0 to 6) or 940 ps (chain 7), and 3,500 ps in shift mode.

Clocking
--------

``clk`` carries ``core_clk``. ``axi_clk`` is divided by two from the
same source outside the core, its rising edges aligned to those of
``clk`` at the pins, so every path between the clocks is timed as an
ordinary path of one core period. Inside, the core tree is balanced to
the tiles' own insertion delay, and the SRAM clock pins lead the
registers by design (about 100 ps at SS) for the SRAMs' hold and read
data; the AXI tree is balanced to the core tree.

The limits are the implementation plan's ("Clocking"), checked at each
corner by ``make check-clock``; the sign-off limits do not hold them.
Insertion is the latest mean (early and late) arrival at any sink of
the clock, from its pin, tile registers traced through the tile; skew is
the spread of all its sinks: tile and top registers, SRAM clock pins.

============================  ========  ========  ======  ===========
figure, ps                    slow SS   fast FF   limit   run
============================  ========  ========  ======  ===========
core_clk insertion            447.5     285.4     595     own checks
core_clk skew                 85.9      54.1      100     own checks
axi_clk insertion             451.6     285.5     714     own checks
axi_clk skew                  6.4       8.2       100     own checks
core_clk, tile registers      414.6 to  256.0 to  --      own checks
                              427.7     263.6
core_clk, top registers       409.0 to  261.2 to  --      own checks
                              447.5     285.4
core_clk, SRAM clock pins     361.5 to  231.3 to  --      own checks
                              370.9     239.2
============================  ========  ========  ======  ===========

The sign-off runs read the mean arrival at all three corners:

============================  ========  ===========  ========  ============
mean arrival, ps              slow SS   typical TT   fast FF   run
============================  ========  ===========  ========  ============
core_clk, top registers       435.7     334.4        277.8     top sign-off
axi_clk, top registers        451.9     346.1        285.3     top sign-off
tile registers, from its pin  176.9     124.4        95.4      tile sign-off
clock slew at register pins   --        25.2 (60)    --        top sign-off
============================  ========  ===========  ========  ============

The chip's tree must present at ``clk`` and ``axi_clk``:

- a driver of the strength of ``BUFx8_ASAP7_75t_R`` a short wire (2 fF)
  away, as the sign-off assumed; each pin adds 2.6 fF (SS) to 3.1 fF
  (FF) in the views of the routed top;
- a slew within the kit's clock limit of 60 ps. The latency moves with
  it: at SS, ``clk`` to the registers is 448.7 ps at 0 ps and 458.8 ps
  at 40 ps (max_clock_tree_path, slow view of the routed top);
- rising edges aligned at the two pins. The sign-off assumed so, with
  28 ps setup and 8 ps hold uncertainty on every path; any offset comes
  out of the paths between the clocks;
- the core's insertion delay as the latency of its pins when the chip
  balances its trees: the filter bank's launch registers and the AXI
  master's registers see their clock at the core's mean arrival.

Resets
------

Both resets are active low and asynchronous, with no timing relation
to the clocks. Each is sampled as data by two-flop synchronizers of the
clocks it resets, so the logic enters and leaves reset on its own
clock's edges, and the clocks must run while a reset is low.
``test_mode`` bypasses the synchronizers and is low in functional mode.
Each pin must stay low for at least 16 core cycles (8 ``axi_clk``
cycles, 15.1 ns); a shorter pulse may be ignored.

=============  ===============================================================
reset alone    effect
=============  ===============================================================
``rst_n``      resets the core: sample pipeline, dump timer, integration
               state, accumulator, counts, READY, OVERRUN, ABANDONED, BUSY,
               SEQ and the buffer selection. CTRL, DUMPS and THRESH are
               kept; the tiles have no reset and are flushed by the hold
               and the discarded first window.
``axi_rst_n``  resets the AXI slave, CTRL, DUMPS and THRESH from the third
               ``axi_clk`` edge after it falls. The core keeps running; with
               ENABLE low a running integration is abandoned at the next
               boundary. A transfer open at that edge is lost.
=============  ===============================================================

When ``rst_n`` falls the core enters reset in order: from the third
``axi_clk`` edge the AXI readies are low; transfers accepted before
complete normally; the core enters reset once none needs it, at the
latest six ``axi_clk`` cycles after the fall. When ``rst_n`` rises
between core edges a - 1 and a, the core's edge 0 is edge a + 3, and the
readies rise at the first ``axi_clk`` edge after it.

At power-up both clocks run before and through the resets (the core has
no divider; design review DR-3), both resets are held low together for
at least the minimum pulse, and then released. The specification fixes
no order between the releases; the bench's ``dr3`` run tries each.

Power
-----

One supply domain, nets ``VDD`` and ``VSS``, whose pins are the M9
straps, 15 a net. The drop analyses take the typical supply, 0.70 V.

========  ===================================================  ========  ==========
layer     straps                                               width um  pitch um
========  ===================================================  ========  ==========
M1, M2    cell rails, both levels                              0.018     row
M5        strip straps; the tile's own straps (its pins);      0.12      5.4;
          over the SRAMs' M4 pins                                        2.16
M6        top straps, landing on the tiles' M5                 0.576     5.4
M7        top straps, two of 0.544 um where the drop asked     0.544     2.7
          for one of 1.088 um
M8        buses of three straps, 6 um apart, under each bump   2.0       50 a rail
          row
M9        the same under each bump column; the supply pins     2.0       50 a rail
========  ===================================================  ========  ==========

The sign-off feeds the mesh at the supply bumps of signoff/chabahar_cor.toml
(written by ``make bumps`` from flow/bumps.tcl): a checkerboard, each
rail's bumps 50 um apart along rows and columns and the other rail's
half a pitch off both ways, centred on the bounding box.

======  ======  ==================================================
rail    bumps   centres on M9 (um)
======  ======  ==================================================
VDD     28      x = 14.616 + 50 i, y = 12.620 + 50 j; i 0-4, j 0-5
VSS     29      x = 39.616 + 50 i, y = 37.620 + 50 j; i 0-4, j 0-5
======  ======  ==================================================

No bump stands over the notch: VDD at (14.616, 12.620) and (64.616,
12.620), whose M9 strap ends at y = 42.04, and VSS at (39.616, 37.620)
are left out. The chip's bump grid must meet these crossings in each of
the four cores, which fixes each core's placement to the bump grid
modulo 50 um; another bump grid needs the core's mesh rebuilt
(``BUMP_PITCH`` and the bus places in flow/chabahar_cor.pdn.tcl).

The static drop limit is 3% per rail, split between the levels, whose
drops add: 0.5% inside a tile and 2.5% at the top. By budget the chip
has no share left; by measurement it has what the two levels leave.

==============================  ==================  ========  =============
figure                          value               limit     run
==============================  ==================  ========  =============
power over the workload, TT     119.4 mW            --        top sign-off
in the tiles and SRAMs          112.1 mW            --        top sign-off
in the top's own cells          7.3 mW              --        top sign-off
one tile                        5.51 mW (1.08 mW    --        tile sign-off
                                of it clock)
static drop, top, VDD           1.675% (11.7 mV)    2.5%      top sign-off
static drop, top, VSS           1.366% (9.6 mV)     2.5%      top sign-off
static drop, tile, VDD          0.187% (1.3 mV)     0.5%      tile sign-off
static drop, tile, VSS          0.179% (1.3 mV)     0.5%      tile sign-off
left for the chip, VDD          1.14% (8.0 mV)      3%        both, summed
left for the chip, VSS          1.46% (10.2 mV)     3%        both, summed
==============================  ==================  ========  =============

The power is the bench's workload run (30.8 us; each tile counted with
its own run's figure), from activity without cell delays, so glitch
power is left out. The drop is static, with ideal supplies at the bumps
above; the top's worst points are strip cells at (69.6, 29.4) and
(69.5, 29.7), beside the notch. The chip's share adds both levels'
worst points, which lie apart, so it errs on the safe side. **The SRAMs
count with 3 mW each and a typical view only: the power, the static
drop and the chip's share are estimates.** Four cores draw about 478 mW.

Scan
----

``scan_en`` selects every scan flop's scan input and holds the clock
gates open; ``test_mode`` takes the resets past their synchronizers.
Both are static and low in functional mode. In shift mode both are
high, the tester holds the resets inactive, and both clocks run at
100 MHz or slower, rising together (constraints/\*.shift.sdc: 10,000 ps,
3,500 ps outside on every port). The core signs off ``func`` and
``shift`` only.

=======  ===================================  ========  ======  ========
chain    what                                 clock     flops   south x
=======  ===================================  ========  ======  ========
0 to 3   tile column c: up segment 0 of rows  core_clk  8,736   68, 124,
         0 to 3, down segment 1 of rows 3                       169, 251
         to 0 (8 x 1,092)
4 to 6   top registers on core_clk, by        core_clk  1,409,  128 to
         location                                       1,410,  131
                                                        1,410
7        top registers on axi_clk             axi_clk   138     133
=======  ===================================  ========  ======  ========

Source: own checks (``make check-scan`` shifted all eight chains through
the routed netlists, every bit matched). Chain 4 comes out inverted at
``scan_out[4]``. No chain mixes the clocks or holds a reset
synchronizer. The longest chain loads in 8,736 shifts, 87.4 us at 100 MHz.

Hand-off views
--------------

Each level's views are built into build/LEVEL/handoff/ with a MANIFEST
that lists every file's size and sha256::

    make handoff LEVEL=cor_tile           # the tile's views
    make handoff gds LEVEL=chabahar_cor   # the top's views and GDS
    make signoff                          # both levels, sign-off, own checks
    make check-handoff                    # reads the views back

X is ``cor_tile`` or ``chabahar_cor``:

============================  =====================================================
file                          contents
============================  =====================================================
X.gds                         layout; the top's holds the 16 tiles' layout
X.lef                         abstract
X.v                           routed netlist with the scan chains
X.func.sdc, X.shift.sdc       the constraints of each mode as timed: plain SDC
                              written by the timer, with no sourced helpers;
                              budgets from the mean clock arrival name their
                              reference register
X_slow.lib, X_typical.lib,    timing models at SS 0.63 V 100 C, TT 0.70 V 25 C,
X_fast.lib                    FF 0.77 V 0 C
X_slow.spef, X_typical.spef,  extracted wires of the level's own nets, one a
X_fast.spef                   corner
MANIFEST                      size and sha256 of each file
============================  =====================================================

The chip needs the top's views; the tile's serve flat timing of the top
(one tile SPEF for all 16 instances).

The top's abstract has SIZE 254.232 x 300.24 um, the bounding box. It
leaves the notch free on every layer: no obstruction and no pin shape
lies inside it, and the notch edges' pins end at the notch edge.
Over the rest of the outline it obstructs every layer the core uses; its
supply pins are the M9 straps.

What the views leave out:

- The Liberty files are extracted timing models: no internal paths,
  only the arcs at the ports, with the clock latency folded into the
  arcs (and given as the clock tree path of each clock pin). They model
  the functional mode, with ``scan_en`` and ``test_mode`` low; shift
  timing at the chip needs the netlist, SPEF and X.shift.sdc.
- The top's models time paths through the tiles by the tiles' models,
  not flat.
- ``fakeram_256x64`` has a typical view only. **The top's timing through
  the SRAMs is an estimate** (the SRAM's own delays are derated by 10%
  instead of 5%), and so are the top's power and static drop.
- The top's GDS holds ``fakeram_256x64`` as an empty cell: the chip
  merges the SRAM layout. Sign-off's LVS took the SRAMs as their LEF
  pins and traced metal to the cells' pins (the kit has no LVS deck), and
  its drc ran on 162 of the top's 806 windows.
- One set of RC rules serves all three corners, so the three SPEF files
  carry the same wire parasitics.

Timing at sign-off, worst slack in ps of the functional mode:

==============  ========  ===========  ========  ==============
level, check    slow SS   typical TT   fast FF   run
==============  ========  ===========  ========  ==============
top, setup      +135.0    +235.5       +288.6    top sign-off
top, hold       +20.6     +12.6        +7.5      top sign-off
tile, setup     +9.2      +169.2       +206.8    tile sign-off
tile, hold      +25.8     +15.3        +8.4      tile sign-off
==============  ========  ===========  ========  ==============

Paths through the SRAMs are estimates in the top's figures. Flat across
both levels (own checks) the worst setup at SS is +151.6 ps (tile to
top), the worst hold at FF +16.8 ps (top to tile).

Timing models against flat timing
---------------------------------

The chip times each core by the top's Liberty models, which were made
with the tiles as their own models. The read-back check, ``make
check-handoff``, reads both levels' hand-off views back as the chip
would, one corner a run, and times the top on the tiles' models against
the flat top (tile netlist and SPEF in every instance) on the paths
across the tiles' boundaries. For each corner and direction it prints
the worst slack both ways and the model error, model slack less flat
slack, which is positive where the model is optimistic. Slack in ps:

==========  ===========  ======  ======  ======  ======  ======  ======
corner      direction    setup   setup   setup   hold    hold    hold
                         models  flat    error   models  flat    error
==========  ===========  ======  ======  ======  ======  ======  ======
slow SS     top to tile  169.9   170.1   -0.2    56.2    69.0    -12.8
slow SS     tile to top  174.4   178.9   -4.4    95.6    104.3   -8.6
typical TT  top to tile  248.4   248.5   -0.2    36.2    44.2    -8.0
typical TT  tile to top  266.6   269.5   -2.9    56.4    62.2    -5.9
fast FF     top to tile  288.2   288.4   -0.1    23.8    29.7    -5.9
fast FF     tile to top  317.8   319.9   -2.1    32.9    37.0    -4.1
==========  ===========  ======  ======  ======  ======  ======  ======

The figures come from the read-back check of the clean ``make signoff``
at commit 2f17a5d. Both sides read the hand-off SDC, whose port budgets
name one reference register each. The flat check among the own checks
reads the project's SDC instead, which picks its reference registers in
the flat design, so its slacks differ (hold top to tile +16.8 ps at FF).

The models are pessimistic on every path class and corner: by up to
4.4 ps on setup and 12.8 ps on hold, most of it on hold into the tiles.
The chip needs no extra margin for them. The read-back fails
if a model turns optimistic by more than 5 ps, which would take margin
from the chip.
