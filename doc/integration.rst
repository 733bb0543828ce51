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
and budgets in the implementation plan. These notes describe release
1.5 in outline 1.1, the default of make's ``OUTLINE``. Measured figures
stand in tables, each row naming its run, so that a later run can replace
them. The runs quoted:

================  ==========================================================
name              run
================  ==========================================================
top sign-off      whole sign-off of ``chabahar_cor`` within ``make signoff
                  SIGNOFF_FLAGS=--record`` at commit 61351e7, from a clean
                  checkout with an empty build (build/signoff/chabahar_cor)
tile sign-off     whole sign-off of ``cor_tile`` in the same run
                  (build/signoff/cor_tile)
routed top        build/chabahar_cor/final.def of that run, with the tile's
                  build/cor_tile/final.def, both levels' hand-off views and
                  the top's bumps (build/chabahar_cor/bumps.toml)
own checks        ``make check-clock``, ``check-flat``, ``check-handoff``
                  and ``check-scan`` in the same run, on its routed
                  layouts, tiles included
power groups      ``make power-groups`` on the two sign-off folders of
                  that run
================  ==========================================================

Both sign-offs are recorded in runs record "Release 1.5: COUNT at one
edge and the AXI reset", with release 1.4's figures beside them. The
tile is 1.4's, so the 1.4 section's tile figures stand. Earlier releases
rebuild at their own commits (README, "Release history"); the section on
release 1.3 below is kept as it was written for it.

Release 1.5: COUNT at one edge and the AXI reset
------------------------------------------------

Chip integration takes release 1.5 from build/cor_tile/handoff and
build/chabahar_cor/handoff, as before. The tile, the outline, pins, pin
order, bumps, supply grid and channels are 1.4's. The top is laid out
again from its repaired RTL. What changes for the chip and its software:

- COUNT takes a kept integration's counts at core edge b + 3, every bit
  of all 64 words at once, so a read near the copy returns the old or the
  new count whole.
- An integration that is in progress while the AXI slave is held in
  reset (from the second ``axi_clk`` edge after ``axi_rst_n`` falls to
  the second after it rises, its start and end boundaries included) is
  abandoned at its next boundary, scheduled end or not. After an AXI
  reset software writes THRESH and DUMPS before it sets ENABLE.
- Scan chains 4 to 6 hold 1,371, 1,371 and 1,372 flops, chain 7 139.
- The top's slow model gives ``clk`` 909.2 ps and ``axi_clk`` 1,713.1 ps
  (941 and 1,882 ps signed off).

=============================  ============  ============  ================
figure                         1.5           1.4           run
=============================  ============  ============  ================
one core, power                93.16 mW,     93.46 mW,     top sign-off
                               *estimate*    *estimate*
setup at SS, top               +125.1 ps     +142.8 ps     top sign-off
hold at FF, top                +9.6 ps       +10.9 ps      top sign-off
drop VDD / VSS, top            0.899 /       0.900 /       top sign-off
                               1.237%        1.228%
core_clk skew at SS            87.1 ps       53.9 ps       own checks
=============================  ============  ============  ================

The skew is set by one SRAM clock pin, which leads the registers by
design; the top's registers span 42.9 ps at SS.

Release 1.4: spare cells and hand-off
-------------------------------------

Chip integration takes release 1.4 from build/cor_tile/handoff and
build/chabahar_cor/handoff, as before. Its RTL, function, outline, pins,
pin order, bumps, supply grid, channels and chain lengths are release
1.3's. What changes for the chip:

- Both levels carry spare cells for a later metal-only change: 714 spares
  in 34 sets at the top (30 in the south strip and the band over the
  notch, four up the west spine) and 99 in nine sets in each tile, each
  spare with its own ``TIELOx1`` cells (918 at the top, 126 a tile).
  Their inputs are tied low and their outputs are open. The spare flops
  (68 at the top, four of them on ``axi_clk``, and 9 a tile) are on leaves
  of their clock trees, so the netlist has more clocked registers than
  1.3's, but they are plain flops off the scan chains, and each holds its
  tied value. ``make spares`` writes the list (type, instance, place, set,
  free or used) to build/LEVEL/spares.tsv, and ``make spare-query
  TYPE=NAND2x1 AT="X Y"`` lists the free spares of a type nearest a point.
- Each timing model now states a ``minimum_period`` at or below the
  period the block is signed off at:

  ================  ===========  ===========  ===========  ===========
  model             clock        slow (SS)    typical      fast (FF)
  ================  ===========  ===========  ===========  ===========
  ``cor_tile``      ``clk``      913.2 ps     631.1 ps     481.9 ps
  ``chabahar_cor``  ``clk``      876.5 ps     684.9 ps     613.7 ps
  ``chabahar_cor``  ``axi_clk``  1,756.6 ps   1,241.1 ps   981.1 ps
  ================  ===========  ===========  ===========  ===========

  1.3's slow top model gave ``clk`` 985.2 ps: the model step carried the
  resets' unclocked arrival through the reset selects' test inputs, which
  the functional mode holds off, and the router's crosstalk-aware timing
  slowed the paths beside the reset tree. The figures are made by the
  router's timing, which is more pessimistic than sign-off's, and count
  each clock's own paths; the paths from ``core_clk`` to ``axi_clk`` are
  in neither, and sign-off times them with the rest. The models are for
  the functional mode. ``make check-handoff`` reports each figure and
  fails one over the period.
- The clock pin slew at every register is at most 54 ps at TT: the tile's
  worst is 32.4 ps (1.3: 59.7 ps) and the top's 23.9 ps. The tile's
  64 high-sum gates keep a ``BUFx2`` root buffer behind them again. The
  SRAMs' clock pins, which are macro pins, read 59.2 ps at SS.
- The tile routes signals on M2 to M5 only, like the top, and reaches
  the cells' M1 pins by vias. Nothing changes above M5.

Power over the locked workload at TT, with the spares:

=============================  ============  ============  ================
figure                         1.4           1.3           run
=============================  ============  ============  ================
one tile                       4.624 mW      4.555 mW      tile sign-off
one core                       93.46 mW,     92.14 mW,     top sign-off
                               *estimate*    *estimate*
four cores                     373.8 mW,     368.6 mW,     four times the
                               *estimate*    *estimate*    core
=============================  ============  ============  ================

Release 1.3: power and gated clocks
-----------------------------------

Chip integration takes release 1.3 from build/cor_tile/handoff and
build/chabahar_cor/handoff (``make signoff``, or ``make handoff gds`` at
each level). Its function is release 1.2's: the RTL carries ECO 1
(``DROPPED`` at 0x018 and ``CTRL.OVERRUN_IRQ_EN``, bit 3), so software and
the test program of 1.2 apply, except the chain lengths below. Software
that clears OVERRUN reads DROPPED after the clear, because a drop in the
core cycle before the clear is counted but leaves OVERRUN low. The
outline, pins, pin order, bumps, supply grid and channels are release
1.1's, as are the views' names.

Power over the locked workload at TT (activity without cell delays, so
glitch power is left out):

=============================  ============  ============  ================
figure                         1.3           1.2           run
=============================  ============  ============  ================
one tile                       4.555 mW      5.512 mW      tile sign-off
  of it clock network          0.883 mW      1.066 mW      power groups
one core                       92.14 mW,     119.74 mW,    top sign-off
                               *estimate*    *estimate*
  the 16 tiles                 72.88 mW      88.19 mW      power groups
  the four SRAMs               13.77 mW      23.99 mW      power groups
  the top's own cells          5.50 mW       7.56 mW       power groups
four cores                     368.6 mW,     479.0 mW,     four times the
                               *estimate*    *estimate*    core
=============================  ============  ============  ================

Each SRAM counts with the 3 mW that the specification adds and with its
Liberty figure, whose clock pin draws 2.69 pJ on every edge that reaches
it. The SRAM saving rests on the workload's short integrations, whose
chip enables are high in about 0.1 of the cycles; integrations of nine
windows or more keep the active buffer's macros busy for about half of
each readout (duty about 0.26), and the four SRAMs then draw about 1.8 mW
more. Leakage is 0.57 mW of a core.

The new gated clocks. Each gate is the kit's ICG cell, whose test enable
is ``scan_en``: in shift every gate is open, and in capture, with
``scan_en`` low, each gated register takes a pulse only under its
enable, as in functional mode. Duty is pulses a cycle over the workload
(power groups).

==========================  =====  =============================  ===========  =================
gate                        count  enable                         registers    duty
==========================  =====  =============================  ===========  =================
lag high sum bits, in each  64 a   a dump, or a carry or borrow   10 a gate    0.13 (0.001 to
tile (real, imaginary)      tile   out of the low five bits with               0.24)
                                   a valid pair
SRAM clock, beside each     4      the macro's registered chip    the macro    0.10 to 0.11
macro's clock pin (ICGx5)          enable
level counter segment       192    reset, a restart or a count    9, 9 or 7    0.085 (0.002 to
                                                                                0.42)
==========================  =====  =============================  ===========  =================

The tiles' shadow gates (32 a tile) and the level counters' snapshot
gates (24) are 1.2's. The clock tree removes the root buffer behind each
sum gate, so the gate drives its ten flops directly; at TT the slowest
clock edge in the tile, at such a flop, is 59.7 ps against the kit's
limit of 60 ps (tile sign-off). The SRAM gates stand on the register
tree's net that brings each macro's clock pin closest to 50 ps before
the strip's registers; the routed lead at SS is 44.9 ps.

The static drop falls with the power: the top's worst is 1.197% on VDD
and 1.441% on VSS (1.2: 1.318% and 2.008%), the tile's 0.236% on both
(1.2: 0.220% and 0.246%); see Power below for the table.

Scan chains 4 to 7 now hold 1,415, 1,415, 1,415 and 139 flops (1.2:
1,410, 1,425, 1,410 and 139); the tiles' chains keep 8,736 flops each. The
test program's chain lengths must follow.

Placement beside the filter bank
--------------------------------

The core is an L: its bounding box less a rectangle at the lower left,
the notch, which the filter bank fills. Coordinates are in um from the
lower-left corner of the bounding box, core unrotated. The DEF outline
is ``DIEAREA ( 55350 0 ) ( 55350 37800 ) ( 0 37800 ) ( 0 279450 )
( 223560 279450 ) ( 223560 0 )`` in 1/1000 um.

==========================  =============================================
item                        figure
==========================  =============================================
bounding box (LEF SIZE)     223.560 x 279.450 um, 62,473.8 um2
notch                       0 to 55.350 in x, 0 to 37.800 in y:
                            55.350 x 37.800 um, 2,092.2 um2. The
                            outline less the notch is 60,381.6 um2
edges that abut the filter  notch north edge, y = 37.800, x 0 to 55.350
bank                        (X samples), and notch east edge,
                            x = 55.350, y 0 to 37.800 (Y samples)
==========================  =============================================

Keep-outs, from the routed top:

- No cell stands within 1.08 um of any edge, the notch's two edges
  included. The rows start at y = 38.88 above the notch and at
  x = 56.43 beside it.
- Signal pins reach 0.084 um into the core from their edge and end on
  it. No shape of the core lies inside the notch.
- No supply shape comes within 1.0 um of the notch, on any layer (table
  below). The notch's east edge stands on a whole site (1,025 sites from
  the west edge), placed so that no M5 strap lies within 1 um east of
  it, and the first M7 strap east of the notch is centred 1.45 um from
  it, at x = 56.800.
- The filter bank keeps its shapes inside the notch, but for the wire
  that meets each sample pin, and the pin layers' spacing to the others.

The supply metal nearest the notch on each layer, from the SPECIALNETS
of the routed top, is given by its edge in um and, in parentheses, its
distance from the notch. Above the notch means over x 0 to 55.350, and
east of it means beside y 0 to 37.800. No shape lies nearer the notch's
corner. The cell rails on M1 and M2 follow the rows, and the nearest
shapes on M3 and M4 belong to the via stacks that join the rails to the
M5 straps. The M9 straps over the notch's columns stop at y = 38.800,
and the M8 buses beside it start at x = 56.528.

=====  ======================  =======================
layer  lowest above the notch  first east of the notch
=====  ======================  =======================
M1     y = 38.871 (1.071)      x = 56.430 (1.080)
M2     y = 38.871 (1.071)      x = 56.376 (1.026)
M3     y = 38.863 (1.063)      x = 56.391 (1.041)
M4     y = 38.868 (1.068)      x = 56.384 (1.034)
M5     y = 38.857 (1.057)      x = 56.376 (1.026)
M6     y = 40.092 (2.292)      x = 56.376 (1.026)
M7     y = 39.225 (1.425)      x = 56.528 (1.178)
M8     y = 39.225 (1.425)      x = 56.528 (1.178)
M9     y = 38.800 (1.000)      x = 58.280 (2.930)
=====  ======================  =======================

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
the two supply nets. On each edge the pins alternate between two layers
at the step that the implementation plan sets ("Top floorplan"), 0.762 um
for the X samples, 0.500 um for the Y samples and 0.384 um on the south
edge. Each pin then sits on the nearest free track of its layer, so
single gaps vary, and the mean pitches measured below differ a little
from these steps.

=====================  =====  ====  =====================  ==========  ============
edge                   layer  pins  span (um)              pitch, one  pitch, both
                                                           layer (um)  layers (um)
=====================  =====  ====  =====================  ==========  ============
notch north,           M5     34    x 2.172 to 52.428      1.523       0.763
y = 37.800             M7     34    x 3.280 to 53.264      1.515
notch east,            M4     34    y 2.172 to 35.148      0.999       0.509
x = 55.350             M6     34    y 2.064 to 36.176      1.034
south, y = 0           M5     66    x 59.676 to 220.716    0.768       0.382
(east leg)             M7     66    x 60.048 to 221.008    0.771
west, north, east      --     0     --                     --          --
=====================  =====  ====  =====================  ==========  ============

Source: routed top. Pin shapes are 0.084 um deep, 0.024 um wide on M4
and M5 and 0.032 um on M6 and M7. The south pitches are means within
the three stretches that the SRAM pairs (x 64.368 to 112.928 and
148.176 to 196.736) leave free: x 59.7 to 60.0 (scan 0), 116.9 to 144.0
(72 pins: scan, test, strobe, resets, clocks, AXI write address and
data) and 199.2 to 221.0 (58 pins: AXI write response and read, ``irq``,
scan 3). ``clk`` is at x 119.244 and ``axi_clk`` at 122.316, both on
M5. The hand-off LEF has every pin's place.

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
registers by design for the SRAMs' hold and read data. The flow aims
them 50 ps before the mean of the strip's registers at SS; each SRAM's
clock passes its clock gate, which stands beside the macro's clock pin
on the register tree's net that comes nearest that aim. In the routed
top they arrive at 394.7 ps on average at SS, 31.8 ps before the mean of
the top's ``core_clk`` registers (426.5 ps, from the clock report of the
routed top). The level counters' registers sit behind their segment
gates and are the top's latest sinks. The AXI tree is balanced to the core tree.

The limits are the implementation plan's ("Clocking"), checked at each
corner by ``make check-clock``; the sign-off limits do not hold them.
Insertion is the latest mean (early and late) arrival at any sink of
the clock, from its pin, tile registers traced through the tile; skew is
the spread of all its sinks: tile and top registers, SRAM clock pins.

============================  ========  ===========  ========  ======  ===========
figure, ps                    slow SS   typical TT   fast FF   limit   run
============================  ========  ===========  ========  ======  ===========
core_clk insertion            447.0     342.4        286.7     595     own checks
core_clk skew                 53.9      44.2         44.5      100     own checks
axi_clk insertion             451.6     345.4        284.1     714     own checks
axi_clk skew                  6.8       6.7          7.2       100     own checks
core_clk, tile registers      418.6 to  313.3 to     253.3 to  --      own checks
                              437.1     327.6        266.0
core_clk, top registers       412.2 to  314.0 to     256.7 to  --      own checks
                              447.0     342.4        286.7
core_clk, SRAM clock pins     393.1 to  298.1 to     242.2 to  --      own checks
                              397.1     301.1        248.1
============================  ========  ===========  ========  ======  ===========

The skew of ``core_clk`` spans the SRAM pins' lead (by design) and the
level counters' gates; release 1.3 read 73.8 ps at SS.

The sign-off runs read the mean arrival at all three corners:

============================  ===========  ===========  ===========  =============
mean arrival, ps              slow SS      typical TT   fast FF      run
============================  ===========  ===========  ===========  =============
core_clk, top registers       426.9        325.4        268.5        top sign-off
axi_clk, top registers        449.4        343.7        282.6        top sign-off
tile registers, from its pin  200.4        140.1        106.4        tile sign-off
clock slew at register pins   33.2 top,    23.9 top,    20.0 top,    sign-off timing
                              49.2 tile    32.4 tile    24.0 tile    tables
                                           (sign-off's
                                           bar 60)
============================  ===========  ===========  ===========  =============

The chip's tree must present at ``clk`` and ``axi_clk``:

- a driver of the strength of ``BUFx8_ASAP7_75t_R`` a short wire (2 fF)
  away, as the sign-off assumed; each pin adds 2.6 to 2.7 fF (SS) and
  3.1 fF (FF) in the views of the routed top;
- a slew within the kit's clock limit of 60 ps. The latency moves with
  it: at SS, ``clk`` to the registers is 434.0 ps at 0 ps and 444.0 ps
  at 40 ps (rising max_clock_tree_path, slow view of the routed top);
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
               state, accumulator, level counters, READY, OVERRUN,
               ABANDONED, BUSY, SEQ, DROPPED and the buffer selection. CTRL,
               DUMPS and THRESH are kept. The tiles have no reset and are
               flushed by the hold and the discarded first window.
``axi_rst_n``  resets the AXI slave, CTRL, DUMPS and THRESH from the third
               ``axi_clk`` edge after it falls. The core keeps running, and
               every integration in progress while the slave is held in
               reset (from the second edge after the fall to the second
               after the rise), its start and end boundaries included, is
               abandoned at its next boundary, scheduled end or not. No
               integration starts until software sets ENABLE again. A
               transfer accepted at that third edge, or still open there,
               is lost.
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
straps, 15 of ``VDD`` and 12 of ``VSS``. The drop analyses take the
typical supply, 0.70 V.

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

``make bumps`` (flow/bumps.tcl) writes the supply bumps of the layout
to build/chabahar_cor/bumps.toml. They form a checkerboard, each rail's
bumps 50 um apart along rows and columns and the other rail's half a
pitch off both ways. Each bump sits on the crossing of an M9 bus and an
M8 bus, and the file also lists the strap crossings under each pad (261
for ``VDD``, 180 for ``VSS``, nine a bump). The grid would be centred on
the bounding box, but it moves by the least half micron that keeps
every bus, with its pads, 1 um clear of the notch's edges and inside the
die. The floorplan's log gives the shift as -9.0 um in x and +6.5 um in
y, which puts the origins at x = 15.280 and y = 21.225.

======  ======  ======================================================
rail    bumps   centres on M9 (um)
======  ======  ======================================================
VDD     29      x = 15.280 + 50 i (i 0-4), y = 21.225 + 50 j (j 0-5),
                less (15.280, 21.225)
VSS     20      x = 40.280 + 50 i (i 0-3), y = 46.225 + 50 j (j 0-4)
======  ======  ======================================================

No bump stands over the notch. The VDD bump at (15.280, 21.225), whose
M9 straps stop 1 um above the notch, is left out. The chip's bump grid must meet
these crossings in each of the four cores, which fixes each core's
placement to the bump grid modulo 50 um. Another bump grid needs the
core's mesh rebuilt (``BUMP_PITCH`` and the bus places in
flow/chabahar_cor.pdn.tcl).

The top sign-off feeds the mesh at these 1.1 bumps, with one feed point
on the M9 strap under each bump (29 on ``VDD`` and 20 on ``VSS``).
``make bump-sources`` writes the points from the build's bumps into
signoff/chabahar_cor.bumps-1.1.toml, which the sign-off's configuration
includes for outline 1.1. ``make check-bump-sources``, which ``make
signoff`` runs, fails when that list is not the build's bumps. The list
at commit ec07e74 holds the bumps of the build measured here (unchanged since release 1.1).

The static drop limit is 3% per rail, split between the levels, whose
drops add: 0.5% inside a tile and 2.5% at the top. By budget the chip
has no share left; by measurement it has what the two levels leave.

==============================  ==============================  ========  =============
figure                          value                           limit     run
==============================  ==============================  ========  =============
power over the workload, TT     93.46 mW                        --        top sign-off
in the tiles and SRAMs          87.75 mW                        --        top sign-off
in the top's own cells          5.71 mW                         --        top sign-off
one tile                        4.624 mW (0.910 mW              --        tile sign-off
                                of it clock)
static drop, top, VDD           0.900% (6.3 mV)                 2.5%      top sign-off
static drop, top, VSS           1.228% (8.6 mV)                 2.5%      top sign-off
static drop, tile, VDD          0.256% (1.8 mV)                 0.5%      tile sign-off
static drop, tile, VSS          0.253% (1.8 mV)                 0.5%      tile sign-off
left for the chip, VDD          1.84% (12.9 mV)                 3%        both, summed
left for the chip, VSS          1.52% (10.6 mV)                 3%        both, summed
==============================  ==============================  ========  =============

The power is the bench's workload run (30.8 us, each tile counted with
its own run's figure), from activity without cell delays, so glitch
power is left out. The drop is static, with ideal supplies at the feed
points above. The top's worst points are in tile (0, 1) at (89.93,
88.16) on VDD and at a clock buffer of the strip
(``clkbuf_leaf_23_clock_strip_clk`` at (92.07, 18.36)) on VSS, between
the two SRAMs of the first pair. The chip's share adds both levels' worst
drops wherever they lie, so it errs on the safe side. **The SRAMs count
with 3 mW each and a typical view only: the power, the static drop and
the chip's share are estimates.** Four cores draw about 374 mW (release
1.3: 369 mW).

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
0 to 3   tile column c: up segment 0 of rows  core_clk  8,736   60, 117,
         0 to 3, down segment 1 of rows 3                       144, 221
         to 0 (8 x 1,092)
4 to 6   top registers on core_clk, by        core_clk  1,371,  120 to
         location                                       1,371,  122
                                                        1,372
7        top registers on axi_clk             axi_clk   139     122 to
                                                                123
=======  ===================================  ========  ======  ========

Source: own checks (``make check-scan`` shifted all eight chains through
the routed netlists, every bit matched) and, for the south x of each
chain's pins, the routed top. Chain 4 comes out inverted at
``scan_out[4]``. No chain mixes the clocks or holds a reset
synchronizer or a spare flop: the 68 spare flops of the top and the 9 of
each tile are plain flops, off the chains, and a test program need not
know them. The longest chain loads in 8,736 shifts, 87.4 us at 100 MHz.

Hand-off views
--------------

Each level's views are built into build/LEVEL/handoff/ with a MANIFEST
that lists every file's size and sha256::

    make handoff gds LEVEL=cor_tile       # the tile's views and GDS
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

The top's abstract has SIZE 223.56 x 279.45 um, the bounding box (the
tile's has 46.224 x 46.71 um). It leaves the notch free on every layer:
no obstruction and no pin shape lies inside it, and the notch edges'
pins end at the notch edge.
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
  its drc ran on 129 of the top's 644 windows.
- One set of RC rules serves all three corners, so the three SPEF files
  carry the same wire parasitics.

Timing at sign-off, worst slack in ps of the functional mode:

==============  ===========  ===========  ===========  ==============
level, check    slow SS      typical TT   fast FF      run
==============  ===========  ===========  ===========  ==============
top, setup      +142.8       +232.5       +283.6       top sign-off
top, hold       +21.9        +19.3        +10.9        top sign-off
tile, setup     +31.5        +165.8       +205.3       tile sign-off
tile, hold      +26.0        +17.7        +11.6        tile sign-off
==============  ===========  ===========  ===========  ==============

Paths through the SRAMs are estimates in the top's figures. Flat across
both levels (own checks) the worst setup at SS is +135.3 ps (top to
tile), the worst hold at FF +24.5 ps (top to tile). Release 1.3's top
read +109.2 ps setup at SS and +12.1 ps hold at FF, its tile +37.2 ps
and +8.7 ps.

Each model's ``clk`` pin carries a ``minimum_period`` at or below 941 ps,
and the top's ``axi_clk`` pin one at or below 1,882 ps (see "Release
1.4"). They are made by the router's own timing, count each clock's own
paths and are for the functional mode. Release 1.3's slow top model gave
985.2 ps, from the model step's handling of the reset selects.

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
slow SS     top to tile  138.4   139.0   -0.5    52.0    66.6    -14.6
slow SS     tile to top  145.3   148.2   -2.9    94.1    101.4   -7.4
typical TT  top to tile  231.0   231.3   -0.3    35.2    45.2    -10.0
typical TT  tile to top  251.0   252.6   -1.6    52.6    57.4    -4.9
fast FF     top to tile  281.7   281.9   -0.3    24.3    32.1    -7.7
fast FF     tile to top  309.6   310.8   -1.2    26.7    30.1    -3.4
==========  ===========  ======  ======  ======  ======  ======  ======

The figures come from the read-back check among the own checks. Both
sides read the hand-off SDC, whose port budgets name one reference
register each. The flat check among the own checks reads the project's
SDC instead, which picks its reference registers in the flat design, so
its slacks differ (hold top to tile +24.5 ps at FF).

The models are pessimistic at every corner and in both directions, by
0.3 to 2.9 ps on setup and 3.4 to 14.6 ps on hold, most of it on hold
into the tiles. The read-back fails if a model turns optimistic by more
than 5 ps, which would take margin from the chip; the chip needs no
extra margin for the models. Where a tile's scan chain ends on the
register that drives one of its chain outputs, the tile to its south
reads both inputs from that register, and the timer warns that a model
cannot know that they switch together; the read-back lists that warning
and times each pin's arcs as they are.
