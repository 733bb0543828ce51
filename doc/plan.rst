Chabahar-COR implementation plan
================================

Chabahar-COR is the lag cross-correlation core of a radio-telescope
correlator ASIC. It takes eight sample streams from the sub-band filter
bank beside it (four X antennas, four Y antennas), requantizes them to
four levels, correlates every X with every Y at 32 lags in a 4 x 4 array
of identical hardened tiles, and accumulates the dumps of the tiles into
a double-buffered SRAM store that software reads over AXI4-Lite. The
lag-correlator organization, four-level requantization and long-term
accumulation follow the references below. It runs at 1.0625 GHz (941 ps)
at the slow corner of ASAP7 (SS, 0.63 V, 100 C).

The behaviour at the ports and registers is specified in the interface
specification. This plan gives the structure, the floorplan, the clocking
and the budgets that the implementation holds to.

Structure
---------

================  ========================================================
unit              what it holds
================  ========================================================
cor_tile          32 lags: X tap chain, replicated local Y and control
                  registers, complex products of the 2-bit codes, 16-bit
                  sums, shadow registers on a byte-wide chain
stream_pipe       input registers, requantizer registers and two repeater
                  stages for X (west spine) and Y with the control (south
                  strip)
requantizer       one per stream, against that stream's threshold
level_counters    64 counters of 25 bits and their snapshot bank
integration_ctrl  dump timer, strobe alignment, integration fates, the
                  control word sent up the columns, readout commands
lta               four chain receivers, read-modify-write of the active
                  buffer in four ``fakeram_256x64`` macros, the buffer flip
axi_slave         AXI4-Lite slave, configuration and status registers
clock_gate,       wrappers around the kit's ICG cell, the reset
reset_sync,       synchronizer flops and the SRAM macro
sram_256x64
core_reset        the core reset's synchronizer and the register that lets
                  the core enter reset once the AXI slave is quiet
================  ========================================================

Pipeline and lag mapping
~~~~~~~~~~~~~~~~~~~~~~~~

A sample is captured by the input register (cycle 0), requantized into a
2-bit code per component (cycle 1), and passes two repeater registers
(cycles 2 and 3), the same number for every stream. It then enters
row 0 (Y) or column 0 (X) of the array at cycle 4 and is registered once
in every tile, so it reaches the last tile of its row or column at
cycle 7. Tile (r, c) therefore sees X c cycles and Y r cycles after the
common top delay, and its lag slot k measures lag k + c - r. The control
word {shift, dump} is made by integration_ctrl at cycle 1 next to the
requantized Y sample and travels with Y through the repeaters and up each
column, so every tile of a column dumps on the same Y sample.

Sizes
-----

Cells are counted at the first synthesis (runs record "First synthesis
of the tile and the top"). The requirements' figure of 20,000 cells for a
tile was an estimate. The tile measures 8,760 cells at 32 lags
(2,184 flops, 32 clock gates, 6,544 logic cells), because the lag sums
keep only bits [15:1] (every product of two odd levels is even) and the
products are a small table feeding one adder each. LAGS is therefore
kept at 32, the largest that the architecture accepts, and the planned
tile size is corrected to about 9,000 cells. Nothing was added to reach a
size. The top's own logic was 14,263 cells (4,303 flops) at the first
synthesis, against the planned 12,000. After the later RTL changes the
routed top holds 4,373 flops: the 4,367 scan flops of chains 4 to 7 and
six reset synchronizer flops.

Tile floorplan
~~~~~~~~~~~~~~

The tile is sized for 75% utilization of its cell area after the scan
swap (1,472 um2), in a near-square core: 44.064 x 44.550 um with a
1.08 um margin (165 rows of 816 sites). Release 1.0 placed it at 60%
(49.410 x 49.680 um), which the requirements gave as the starting point.
The routed 1.0 tile used only 13% of the global router's capacity on M2 to
M5 (M5 under 3%), its tightest area was 63% of what detailed routing can
fill, and its worst setup path was an accumulator's carry chain inside one
lag, not a wire. So the density was raised until the paths said stop. The
tile routed clean at 70%, 75%, 80% and 85%, with setup slack at the
router's final timing of +7.3, +24.9, +11.1 and +6.6 ps at SS. The slack
does not fall steadily with density, and 75% gave the most, so release
1.1 kept 75%. Release 1.3 keeps 1.1's core of 816 sites by 165 rows
(``CORE_SIZE``), whatever the cells, so that the outline, pins and the
top's floorplan stay 1.1's. Its clock gates and split sums take the
utilization to 78.5% at the floorplan, and the floorplan check allows up
to 85% after placement, the densest of the trials above. Its pins sit near the middle of each edge, each at exactly the same
offset as its partner on the opposite edge, so every hop is a straight
wire across a channel:

=======  =========================================  =====  =======
edge     pins                                       layer  count
=======  =========================================  =====  =======
west     x_in                                       M4     5
east     x_out                                      M4     5
south    y_in, ctl_in, chain_out, scan_in[0],       M5     19
         scan_out[1], scan_en, clk (middle)
north    y_out, ctl_out, chain_in, scan_out[0],     M5     17
         scan_in[1]
=======  =========================================  =====  =======

The south and north pins take 4.15 um of the 46.2 um edge (x = 21.36 to
25.51 um), the west and east pins 0.77 um, so the shorter edges leave
them the same room as before.

The tile routes signals on M2 to M5 from release 1.4, reaching the cells'
M1 pins by M1-M2 vias, as the top does (see "Top floorplan"). Up to 1.3
it routed on M1 as well, and with the spares in, the router laid three M1
stubs along pins over their V0. Its supply is M1 and M2 rails with M5
straps, which are also its supply pins. Nothing of the tile lies above
M5, so the top can cross it on M6 and M7.

Outline goals
~~~~~~~~~~~~~

The locked goals on the die area, 2,675 um2 for the tile and 76,335 um2
for the top, were fixed at the RTL freeze from release 1.0's outline.
Release 1.1 keeps the clock, function and constraints and takes the
density up and the outline down. Both outlines stay buildable, chosen by
make's ``OUTLINE`` (1.1 by default, 1.0 for release 1.0's). The figures
are recomputed below (ASAP7 rows are 0.270 um high, sites 0.054 um wide).

========================================  ==================  ==================
step                                      1.0                 1.1
========================================  ==================  ==================
tile cell area after the scan swap        1,472 um2           1,472 um2
utilization at the floorplan              60%                 75%
core                                      2,453 um2           1,963 um2
core in whole sites and rows              915 x 184,          816 x 165,
                                          49.410 x 49.680 um  44.064 x 44.550 um
die with a 1.08 um margin on every side   51.570 x 51.840 um  46.224 x 46.710 um
tile die area                             2,673.4 um2         2,159.1 um2
========================================  ==================  ==================

Release 1.1 targets at least 70% in the tile and at most 69,000 um2 for
the top's bounding box, about 10% below 1.0.

The top's width is the west margin (1.08 um), the spine (5.4 um) and
the ring to the array (one channel), rounded up to the 0.432 um origin
grid, then the array (four tiles and three channels), the east edge of
the core rounded up to a site, and the east margin. Its height is the
south margin, the strip, the south ring (one channel) rounded up to the
2.16 um row grid, the array, the 1.08 um gap rounded up to a row, the
2.16 um top row and the north margin.

The strip's height was set by the 42 um SRAM with its two 2.16 um halos
in 1.0. In 1.1's narrower die the standard cells set it: the strip takes
the top's cells (2,458 um2 after the scan swap) at 40%, plus the four
SRAMs with their halos (3,716 um2), less the band over the notch, over
the width of the east leg. At 50% and 45% the hold repair after the clock
tree found the rows near the pins packed (the port paths need about
1,000 hold buffers) and left misses of 50 to 60 ps at SS. 1.0's strip
was 46% full. The band over the notch grows to 16.2 um, which keeps the
notch at about a seventh of the height.

========================================  ==================  ==================
step                                      1.0                 1.1
========================================  ==================  ==================
channel                                   10 um               7.776 um
west margin, spine and ring, on the grid  16.848 um           14.256 um
array width                               236.280 um          208.224 um
die width                                 254.232 um          223.560 um
strip                                     46.44 um (SRAM)     54.00 um (cells)
south ring on the row grid                10.80 um            9.72 um
array height                              237.360 um          210.168 um
die height                                300.240 um          279.450 um
notch                                     63.558 x 41.040 um  55.350 x 37.800 um
notch share of width, of height           0.25, 0.137         0.248, 0.135
bounding box of the notched die           76,330.6 um2        62,473.8 um2
========================================  ==================  ==================

The 1.1 die is 18.2% smaller than 1.0's. The tiles now take 83% of its
width and 67% of its height. The rest of the height is mostly the strip
(19%). Further savings could come from a strip at higher density, which
needs the port registers clocked nearer the mean arrival so that the
ports need fewer hold buffers, from tiles above 75% once the lag's carry
chain is faster, and from the 2.16 um row grid of the array's origin
(up to 2 um of height).

Channels
~~~~~~~~

A channel holds the hop wires between facing pins, the clock buffer
sites at its crossings, and the top's supply straps. The hops are
straight wires across it on M4 (X) and M5 (Y, control, chain, scan and
clock pins), so they take no tracks along it, whatever its width. A
clock site at a crossing held one to four BUFx12f and its row-end taps
in 1.0. A 7.776 um site has 28 rows of 144 sites, many times what it
needs. The tiles need no halo, because their own 1.08 um core margin
keeps their cells and rails off their edges, and the top puts no cells in
the channels outside the sites.

The straps set the width. The rows of a site are fed by the top's M5
straps, a VDD and VSS pair 0.312 um wide every 5.4 um, which drop from
M6. A channel therefore needs 5.4 + 0.312 um and some clearance to hold a
whole pair wherever the pitch falls, so the floor is 6 um. At 6 um the
column pitch (52.224 um) is no multiple of the strap pitch, so the M5
pairs fell at a different place in each column, and in two columns a
pair crossed the tiles' pin field (4.15 um of the 5.4 um pitch), where
the hops between rows run. The router then took those hops round the
straps into the tiles' edges (shorts on M3 and M4 against u_tile_2_0 and
u_tile_2_3). The channel is therefore widened until the column pitch is
a whole number of strap pitches (54.0 = 10 x 5.4 um, a channel of
7.776 um). The pin field (x = 21.36 to 25.51 um in the tile) leaves
1.25 um of every 5.4 um free, and each pair is centred in it: pair
centres at 26.136 um from a tile's west edge, less whole strap pitches
(20.736, 15.336 um and so on), 0.47 um clear of the field on both sides
and at the same place in every column. The vertical channels then hold
one or two pairs each. M6 (every 5.4 um) and M7 (every 2.7 um) cross the
tiles and channels alike, and the hops run beneath them on M4 and M5.
The row pitch (54.486 um) is no multiple of the strap pitches, which does
not matter, because the M5 straps are vertical and the M6 straps do not
block the X hops on M4.

The hops get shorter (about 7.8 um of wire, against 10 um). The tile's
input paths are padded for hold against a minimum input delay of 0 ps,
which counts no wire at all, so a shorter hop takes no margin that the
tile relies on. The flat timing check times every hop at FF.

Top floorplan
~~~~~~~~~~~~~

Every size below is computed by the floorplan script from the LEFs and
the netlist (runs record "First floorplan and placement of the top").

.. code-block:: text

    +----+------------------------------------------+
    |    |  top row: scan loop-backs, chain_in ties |
    | W  |  (3,0)     (3,1)     (3,2)     (3,3)     |
    | e  |  (2,0)     (2,1)     (2,2)     (2,3)     |
    | s  |  (1,0)     (1,1)     (1,2)     (1,3)     |
    | t  |  (0,0)     (0,1)     (0,2)     (0,3)     |
    +----+------------------------------------------+
    | band over the notch |  south strip: Y pipe,   |
    +------- X in --------+  receivers, LTA and     |
      notch               Y  four SRAMs, counters,  |
      (filter bank)       in control, AXI          |
                          +-------------------------+
                            clk, resets, AXI, strobe, irq, scan

==================  ===================================================
item                figure (1.1)
==================  ===================================================
channel             7.776 um, exactly one clock buffer site wide
array pitch         54.000 x 54.486 um (tile plus channel)
array               208.224 x 210.168 um at (14.256, 64.800)
west spine          5.4 um, plus a 7.776 um ring to the array
south strip         54.00 um: the cells at 40%, with the SRAMs and
                    their halos
band over notch     16.2 um
notch               55.350 x 37.800 um, 0.248 of the width and 0.135 of
                    the height
die                 223.560 x 279.450 um, less the notch
top row             2.16 um above a 1.08 um gap over row 3
==================  ===================================================

The channels and the ring around the array hold no cells. The only
exception is twelve reserved clock buffer sites, one channel square, nine
at the channel crossings and three where the tree enters from the strip,
so that no tile clock pin is more than one pitch of M7 from a buffer (a
row-3 clock pin fed from the strip would see about 100 ps of slew against
the kit's 60 ps limit).

The SRAMs stand upright on the south edge of the core, mirrored in pairs
with their pin sides facing each other 15.12 um apart, which leaves room
for the read-modify-write logic and about 74 hold buffers a macro. The
pair of macros 0 and 2 serves columns 0 and 1, and the pair of macros 1
and 3 serves columns 2 and 3. Each pair is centred under its columns,
except that the notch pushes the first pair east.

============================  =====  =========  ===============
edge                          pins   layers     pitch (1.1)
============================  =====  =========  ===============
notch north (x_*)             68     M5, M7     0.762 um
notch east (y_*)              68     M4, M6     0.500 um
south of the east leg         132    M5, M7     0.384 um
============================  =====  =========  ===============

The south pins stand whole pairs of M5 tracks apart, at the widest step
at which the stretch between the SRAM pairs holds what the east stretch
leaves of AXI (0.576 um in 1.0).

The top routes signals on M2 to M7, reaching the cells' M1 pins by M1-M2
vias, and crosses the tiles on M6 and M7 only. M8 and M9 carry power. The
top lays no M1 wire: one that the router laid along a cell pin covered the
pin's V0 on both sides, which the deck's V0.M1.AUX.3 forbids.

Clocking
--------

``core_clk`` enters at ``clk`` on the south edge and ``axi_clk`` at its
own pin. The chip divides ``axi_clk`` by two from the same source and
aligns its rising edges with ``core_clk``, so the two are related clocks
and every path between them is timed as an ordinary path. Only the two
resets need synchronizers. Since the core's edge 0 may fall on either
phase of ``axi_clk``, every signal between the clocks is a held level or a
one-cycle request that the core edge-detects (interface specification,
"Crossings between the clocks").

The top's core tree drives the 16 tile clock pins through the crossing
sites, the four SRAMs and the top registers, balanced to the tiles' own
insertion delay. The AXI tree is a small tree in the strip. The SRAM
clock pins lead the strip's registers, which gives the SRAM inputs their
hold and the read data more time. Each SRAM takes the tree's net nearest
its target, up to a buffer's delay off it, and the skew budget counts
its clock pin. 1.0 aimed at a lead of 100 ps. In 1.1 the strip's
registers spread over 34 ps at SS, and a lead of 100 ps put an SRAM
112 ps before the latest register (75 ps still 106 ps), so 1.1 aims at
50 ps. On the routed 1.1 top the SRAMs' clock comes 25 ps before the mean
of the top's registers at SS, because the nets near the target are a
buffer's delay apart.

=======================================  ==========
budget                                   figure
=======================================  ==========
insertion delay, core_clk, port to       595 ps
any register
insertion delay, axi_clk                 714 ps
skew across the hierarchy                100 ps
clock pin slew at TT (sign-off's bar)    60 ps
clock pin slew at TT, built to (1.4)     54 ps
=======================================  ==========

From release 1.4 the trees are built to a clock pin slew of 54 ps at TT,
which keeps 10% of sign-off's bar of 60 ps for ASAP7 at every register
(the kit's Liberty limit is 320 ps). In 1.3 the tile's worst
clock pin had 59.7 ps at TT: the 64 high-sum gates lost their root
buffers for power, and an ``ICGx1`` then drove its ten flops straight.
In 1.4 the tree builder's root buffer behind each of those gates stays,
sized down to ``BUFx2`` (``GATED_ROOT_CELL``), which gives the flops
about 32 ps at TT. We first tried an ``ICGx2`` gate with no root buffer
(32 ps as well), but its flops' clock then came 14 ps earlier than the
rest, which doubled the hold buffers on the scan hops out of them and put
the routed tile over its 85% bound (runs record "Release 1.4: spare cells
and hand-off").

The insertion limits match the filter bank's launch, because the sample
budgets count from the mean clock arrival at our registers.

Tile-to-tile hops
~~~~~~~~~~~~~~~~~

Every X, Y, control and chain hop is a register in one tile to a register
in the next, across one channel, within 941 - 28 = 913 ps. We give the
sending tile 300 ps from its clock to its output pin, the channel 30 ps,
and the receiving tile 583 ps from its input pin to the register, setup
included. Both ends count from the mean clock arrival at their
registers, which the top balances. The minimum input delay of the tile
is 0 ps, so each tile pads its own input paths for hold against the
residual skew between neighbours at the fast corner.

Timing targets
~~~~~~~~~~~~~~

941 ps at SS 0.63 V 100 C, 28 ps setup and 8 ps hold uncertainty, 5%
derates early and late on cells and nets (10% on the SRAM, which has a
typical view only). Port budgets are the specification's: 330 ps for the
samples, 425 ps for the strobe, 940 ps for AXI and ``irq``.

Power
-----

The static IR-drop limit of 3% per rail is shared between the levels,
whose drops add: 0.5% inside a tile and 2.5% at the top. The top's M8
and M9 mesh is fed from flip-chip bumps at a 50 um pitch for each rail,
VDD and VSS alternating, and drops through M7 and M6 onto the tiles' M5
straps and the strip's own grid. The drop is judged where the SRAMs sit,
at about 2.5 W/mm2, with 3 mW for each macro.

VDD bumps stand 50 um apart along rows and columns, and VSS bumps between
them, 25 um off in both directions. Each bump sits on
the crossing of a bus of three M9 straps and a bus of three M8 straps, 6 um
apart, and its pad covers the nine crossings (14 um across). The grid is
centred on the die. In 1.1 it moves off the centre by the least half
micron that keeps every bus, with its pads, 1 um clear of the notch's
edges and inside the die: by 9.0 um in x and 6.5 um in y. Centred, a VSS
bump stood 2.2 um above the notch with its pad over the filter bank.

The straps below M8 keep the same 1 um. A strap that fits in the die's
margin beside the notch is laid there, and one across the notch's edge is
not. The first M7 strap east of the notch is therefore centred 1.45 um
from it, so that the one before crosses the edge, and the M6 and M8
straps, which are drawn on to the outer edge of the last M7 strap that
they meet, stop there too (with 1.0's M7 offset an M8 strap ended 0.57 um
from the notch). The M5 straps are fixed by the tiles' pin fields, so the
notch's east edge moves instead, by the fewest whole sites that leave no
M5 strap within 1 um east of it: from 55.890 um (a quarter of the width)
to 55.350 um. The nearest supply metal then stands 1.03 um from the
notch on M2, M5 and M6, 1.18 um on M7 and M8, and 1.00 um on M9.

The denser tile draws about as much power on 2,159 um2 as before on
2,673 um2, about 2.5 W/mm2, as much as the SRAM slots. Sign-off's drop
analysis covers the whole die with each tile at its own power, so it
judges the array as well as the SRAMs.

SLVT cells may be at most 28% of all cells, counted over the 16 tiles and
the top, for the rack's power and cooling budget. LVT is unrestricted.

Clock gates
~~~~~~~~~~~

The block's power is dynamic: leakage is 0.007 mW of a tile's 5.5 mW
in release 1.2, so swapping thresholds recovers nothing. Most of it goes
into clocking flops, and release 1.3 gates the clocks of the registers
that the workload leaves unchanged in most cycles. Every gate is the
kit's ICG behind the ``clock_gate`` wrapper, and ``scan_en`` drives its
test enable, so each gate is open in scan shift. A gate's enable is timed
at the gate (the sign-off times ICG enables), and each gated register is
written so that its next state is right only when its gate is enabled,
so a clock pulse without cause gives a wrong result that the benches see.

==================  ======  =============================================
gate                count   enabled in a cycle with
==================  ======  =============================================
lag shadow          32 a    the tile's local dump or shift
                    tile
lag sum, high bits  64 a    a dump, or a carry or borrow out of the low
                    tile    four bits of that sum
SRAM clock          4       the macro's registered chip enable
level counter       192     a reset, the segment's restart, or a count
segment                     into the segment
snapshot bank       8       the snapshot of a kept integration
==================  ======  =============================================

Each lag's shadow registers sit behind one clock gate, enabled by the
tile's local dump or shift. They are clocked in the cycle of a dump and
in the 515 shift cycles of the readout after it (516 pulses a readout,
row r one cycle after row r - 1) and in no other cycle. The X taps and
the Y registers run free.

Each of a lag's two 15-bit sums (bits [15:1] of the sum) is split into
its low five bits, clocked every cycle, and its high ten bits. A step
adds -9 to +9, so the carry out of the low bits is -1, 0 or +1, and the
high bits change only on a carry or a borrow, or on a dump, when the sum
restarts from the step and the high bits take the step's carry. Their
gate opens in exactly those cycles. Their next state is the high bits
plus one unless the carry is a borrow (minus one) or the cycle dumps, so
a pulse without a carry adds one. The workload's sums toggle bit 5 in
0.136 of the cycles, which is the high gates' duty. By flop clocks alone
five low bits is the cheapest split for that workload (5 + 10 x 0.136 =
6.4 flop clocks a cycle, four bits 7.0, six 6.6, all against 15
free-running); the tile was built and measured with four and with five
(see Power recovery in release 1.3).

Each SRAM macro's clock passes a gate enabled by the macro's registered
chip enable, which the macro samples at the same edge. The macro's
Liberty charges 2.69 pJ for every clock cycle, enabled or not, and the
chip enables are high in 0.10 to 0.11 of the workload's cycles. The path
is a net of the register tree, the gate (an ICGx5, beside the macro's
clock pin, since the pin takes 25 fF) and the pin. The clock tree step
measures the gate's delay (about 55 ps at SS) and picks the tree net that
brings the pin closest to SRAM_CLOCK_LEAD (50 ps) before the mean of the
strip's registers. The nets are a buffer's delay apart, so the lead comes
out between about 25 and 50 ps (see Clocking).

Each segment of each level counter (9, 9 and 7 bits) is clocked only in a
cycle in which it is reset, restarts or counts: its next state is its
count plus one unless it restarts or resets. A segment counts in the
cycle in which its sample counts and every segment below it holds all
ones, so the whole counter steps at one edge, and one gate a stream
copies the eight counters' 25 bits into the snapshot bank at one edge
(COUNT never shows low bits of one count beside high bits of another).
The carry into the top segment is a 19-input AND of the hit and the two
lower segments, well inside the period. In the workload a counter's
first segment counts in a quarter of the cycles and the upper two
segments almost never.

Power recovery in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 drew 119.74 mW on the workload at TT, with the SRAMs' figures
estimates (runs record "Release 1.3: power recovery"). The tiles were
88.19 mW of it (16 x 5.512), the SRAMs 23.99 mW and the top's own logic
7.56 mW. Each SRAM counts with the 3 mW that the specification adds for
it and with its Liberty figure, 3.0 mW, nearly all of which is the
clock pin's 2.69 pJ a cycle. Release 1.3 aims at 101.8 mW or less at the
same clock. Each change below comes from that measurement. The
predictions were made from it before the change, and the first try's
measured savings stand beside them.

========================  ==========================  ============  ============  ==========================================
change                    measured in 1.2             predicted     first try     costs
========================  ==========================  ============  ============  ==========================================
SRAM clock gates          11.44 mW of clock-pin       10.2 mW       10.2 mW       four ICGx5 cells, one beside each macro's
                          energy, chip enables high                               clock pin; the chip enable register also
                          in 0.10 to 0.11 of cycles                               feeds the gate; the gate is open in scan
                                                                                  shift
lag sum high-bit gates    the sums' 960 flops draw    0.6 mW a      0.5 mW a      64 ICGs and 70 um2 (5%) more cells a
                          1.45 mW a tile, and bit 4   tile, 9.6 mW  tile (four    tile, so 1.1's fixed core goes from 75%
                          toggles in 0.27 of cycles   at the top    low bits)     to 78.5% at the floorplan; the gate enable
                                                                                  passes the low bits' adder; the gates are
                                                                                  open in scan shift
level counter gates       1,600 flops draw 2.07 mW,   1.7 mW        1.8 mW        192 ICGs in the strip; reset joins each
                          the first segments toggle                               gate's enable
                          in 0.25 of cycles, the
                          others almost never
========================  ==========================  ============  ============  ==========================================

The first try of the gated tile showed a root buffer (BUFx12f) behind each
of the 64 sum gates, drawing 2.3 uW each, more than the eleven (now ten) rarely
clocked flops behind it. The tile's clock tree step in 1.3 therefore
removed the root buffers behind gates of 16 flops or fewer, and each sum
gate drove its flops itself (0.15 mW a tile, 2.4 mW at the top). Release
1.4 keeps them as ``BUFx2`` for the clock pin slew (see "Clocking"). At the top the same
removal behind the counter gates put the strip's register arrivals 70 ps
later and left 194 ps of hold misses after the tree, so the top keeps
them.

The workload's integrations are short, so its SRAM duty is low. An
integration of nine or more windows keeps the active buffer's two macros
busy for half of each readout, a mean duty of about 0.26, at which the
SRAM gates save about 8.4 mW instead of 10.2.

The first try split the sums at four low bits. Counting only flop
clocks, five would be cheaper (6.4 against 7.0 clocks a cycle for each
sum), while a low flop also switches its data in nearly every cycle, so
the saving had to be measured. The routed tile with five low bits drew
4.555 mW against 4.680 with four (sign-off power, workload, TT; runs
record "Release 1.3: power recovery"), with setup and hold at least as
good, so five are kept.

We leave alone:

* the shadow registers. The tile's figure comes from row 0's tile, which
  shifts every byte of its column for the whole window, so gating the
  northern rows' shifts would not show in it.
* the X taps, which change every cycle.
* the thresholds. Leakage is 0.5% of the block.
* the top's 5,367 hold buffers on the sample-port paths (0.45 mW). These
  come from the ports' 0 ps minimum input delay, which the specification
  sets.

The strip holds 2,458 um2 of cells in 1.1 and about 2,520 um2 with the
196 new gates, 41% of its rows at the fixed strip height of 54 um.

A discarded window costs no SRAM access. The accumulator writes only for
a window that starts an integration or is added to one, and then writes
each of the 2 x 4 x 32 = 256 addresses of each macro of the active buffer
exactly once, 13 to 525 cycles after the boundary, and the other buffer
not at all. The bench counts the macros' writes a readout against this.

A second build of the bench (SHADOW_COUNT, the tile's extra bench, run on
the workload and on back-to-back readouts by the tile's coverage and
mutant checks, and by CI's coverage) counts the shadow clock pulses
cycle by cycle against the rows then in a readout: in the bench's sample
index, row r's pulses fall 6 + r to 521 + r cycles after the boundary.
Its clock gate model reports each opening and closing of its latch, and
that one process makes the lag too large for the simulator to inline
into its tile, which halves its speed. The main bench therefore keeps
the plain model and does not count shadow clocks. Gate-level runs
replace the kit's cells with their own logic, so the count runs on the
RTL only.

Resets and test
---------------

Each reset pin is sampled as data by a two-flop synchronizer in each
domain that it resets, so both of its edges act on clock edges. All other
registers use synchronous reset from the synchronizer outputs, because
ASAP7 scan flops have no asynchronous reset. ``rst_n`` also reaches the
AXI slave through an ``axi_clk`` synchronizer: the slave stops taking
transfers, finishes those that need the core, and raises ``core_quiet``;
only then does the core's reset register (``core_reset``) put the core in
reset. The core leaves reset on its own synchronizer. ``test_mode``
bypasses the synchronizers.

Every functional register but the synchronizer flops is a scan flop (the
flow keeps them out by name, SCAN_SKIP). The spare flops are plain flops
and stay off the chains (see "Spare cells"), which ``make check-scan``
and the floorplan check on the routed levels report. The flops are
swapped for scan flops after the floorplan and stitched by location after
the first global placement.

=======  ======================================  ==================
chain    what                                    flops
=======  ======================================  ==================
0 to 3   tile column c: segment 0 up rows 0 to   8 x 1,092 = 8,736
         3, segment 1 down rows 3 to 0
4 to 6   top registers on core_clk, by location  1,409 to 1,410
7        top registers on axi_clk                138
=======  ======================================  ==================

After ECO 1, chains 4 to 6 hold 1,410, 1,425 and 1,410 flops and chain 7
holds 139. From release 1.5, with the level counters' carry and stage
flops gone, chains 4 to 6 hold 1,371, 1,371 and 1,372.

The top joins segment 0 of row 3 to segment 1 of row 3 in the row above
the array. No chain mixes the clocks or ends on a synchronizer's first
stage.

Spare cells
-----------

Both levels carry spare cells from release 1.4, so that a change after
tape-out can be made in the metal layers alone. A spare set is a group of
gates, buffers and flops placed next to each other. The flow adds the sets
after global placement and the scan stitching, and before repair and the
clock tree (``flow/spares.tcl``), in free sites that it finds by query
near each set's target, and fixes them there. The legalizer then moves
the placed logic around them.

Every spare has its own ``TIELOx1`` cells beside it, which hold its inputs
low, and its outputs are left open. An input whose name ends in 2 takes a
second tie cell, because those pins wrap around their partner (``A1``
inside ``A2`` on an ``AOI22``) and the router laid rings of wire around
them when both were on one net. For the same reason the sets hold no
``AOI21`` or ``OAI21``, whose three inputs nest. With tie cells of its
own, a spare is taken into use by cutting its short tie nets at its pins,
and no other spare is touched. A spare NAND2 or NOR2 used as an inverter
should have its inputs joined away from the pins, or the ring comes back,
and a logic 1 takes a spare inverter. The spares and their tie nets are
``dont_touch``, so repair, resizing and buffer removal leave them alone,
and the fill goes around them like any placed cell.

A spare flop's clock pin is on a clock from the start, so the tree builder
gives it a leaf like any other register. It is then timed, its clock is
balanced with the rest, and a metal-only change wires only its data and
output. The alternative, a clock pin tied off, would have left the flop
unclocked for sign-off and would need a new leaf in the tree at the
change. The flops are plain ``DFFHQNx1`` cells without a scan input, so
scan stitching, which takes ``SDFH`` cells only, leaves them out of the
chains. A flop taken into use is therefore not scanned, like the
synchronizer flops: an ECO with ECO 1's 17 flops would leave those 17
off the chains, beside the top's 4,384 scan flops. The design resets synchronously (the
kit's scan flops have no reset), so a used flop takes its reset from a
spare gate on its data input, and often an inverter, since it has only
``QN``. Its hold is the concern of the change that uses it: its clock
comes from a leaf near the set, and at FF the spare flops' clocks arrive
within 33 ps (top) and 24 ps (tile) of the earliest register within
20 um (review R6, found sound), so a path through one gate holds, and a
direct link from flop to flop must be timed at FF.

=================  ==========================  ==========================
cell               top set (34 sets)           tile set (9 sets)
=================  ==========================  ==========================
``DFFHQNx1``       2                           1
``NAND2x1``        3                           2
``NOR2x1``         3                           2
``AOI22x1``        2                           1
``OAI22x1``        3                           1
``AO22x1`` (mux)   1                           1
``INVx1``          3                           2
``BUFx2``          3                           1
``BUFx4``          1                           0
spares a set       21                          11
tie cells a set    27                          14
=================  ==========================  ==========================

The kit has no mux cell, so ``AO22`` with a spare inverter on its select
serves as one.

At the top, ECO 1 is the measure: its 163 copied logic cells, 17 flops
and 74 timing cells all landed in the strip. Counting cells is not
enough, since those cells are mostly complex ones (``AO32``, ``OA211``
and the like). A trial mapping of the strip's own control logic onto the
six spare gate types took 1.7 to 2.3 gates a cell (review R6-1), so ECO
1's logic would take 280 to 380 gates, and its 17 flops up to 34 more for
their reset and inverted output. The strip and the band over the notch
therefore take 30 sets, with 450 gates, 120 buffers and 60 flops: 1.2
times the larger estimate, 1.6 times ECO 1's timing cells and 3.5 times
its flops. Two sets stand at the centre of the AXI slave's registers with
their flops on ``axi_clk`` (ECO 1 added one ``axi_clk`` register), two at
the integration control's, and the other 26 where the strip's logic is,
at the centres of 26 clusters of its placed cells (k-means), each moved
to the nearest free row point. Four more sets go up the west spine beside
the X pipe. The 714 spares are 3.5% of the top's 20,636 own cells in
release 1.3, above the 2% we started from, because of the mapping.

The tile is one design placed 16 times, so its sets cover its whole core
rather than one unit: a grid of three by three over the 44 um core, 14.7
um apart, puts every point of the core within 14.7 um of wire of a set's
centre. The tile has 10,334 cells in release 1.3, so 1% is 103, and the
nine sets hold 99 spares. The spares and their ties take 16.5 um2 (0.8%
of the core). The floorplan check bounds the tile's core at 85% after
placement, where it stands at 81.4%. After routing it is at 85.2%
(1.3: 82.6%), since repair and the hold buffers grow after placement.

``make spares`` lists every spare of a routed level with its set, place
and state, and the wire distance from each lag, the tile's control
registers and each top unit to the nearest set. ``make spare-query``
lists the free spares of a type nearest a point.

ECO 1: dropped integrations and the overrun interrupt
-----------------------------------------------------

Release 1.2 adds ``DROPPED`` and ``CTRL.OVERRUN_IRQ_EN`` (see the
specification) as a functional ECO on the routed top of release 1.1. The
RTL, constraints and flow of 1.1 stay as they are, so make still builds
1.1's databases, and both tiles' and the top's DEFs stay byte for byte
those of 1.1's clean run. The change is a set of patches in ``eco/``, which
make applies to a copy of the sources, and a stage of its own on a copy of
the routed top, in ``build/chabahar_cor_eco1``. The tile, its views and its
sign-off are 1.1's.

How the patch is found
~~~~~~~~~~~~~~~~~~~~~~

We synthesize the patched RTL whole, as for 1.1, and compare its netlist
with the routed top's. Register names match (the layout keeps them), gate
and net names do not. Both netlists are simulated on the same 65,536
random patterns of every register, port and macro output, half uniform,
a quarter with one bit in eight high and a quarter with one in eight low,
so that wide decodes (an address, a count at its top) come up too
(``scripts/eco_patch.py``). A register whose next state differs, or that
the routed top lacks, is changed. Its fan-in cone is copied from the new
netlist, cell by cell, until it reaches a net whose values a net of the
routed top already has. A net that stays constant on every pattern (an
enable of many conditions) is taken from the routed top only where the
same function drives it from matching inputs, because a net there could
differ from it where the patterns never go. Of the routed top's nets with
the values wanted, the end of a chain of buffers that fed the old cones
comes first, then an input port's deepest copy, then a net of any cell
but a buffer: the hold repair of 1.1 put those chains on the paths that
the copied cones now take, and a chain that gets a new load is not swept.
Simulation only proposes the patch; sign-off's equivalence of the final
netlist with the resynthesized one, and with the patched RTL, is the
proof.

On 1.1's own netlist against its routed top, the comparison finds no
changed register. On the patched RTL it finds 17 new registers
(``dropped[15:0]`` and ``overrun_irq_enable``) and 17 changed ones
(``irq`` and ``s_axi_rdata[15:0]``, whose read mux gains the new word and
the new CTRL bit). Their cones need 163 cells that the routed top lacks,
and the rest of their inputs, 172 nets, come from the routed top.

The stage
~~~~~~~~~

``flow/eco.tcl`` reads the routed top and applies the edits. The cones
that the rewired registers no longer read are swept, cell by cell, as far
back as a cell drives nothing else. Fill is taken out, every start cell is
locked, and the new cells go into free sites near what they connect to
(what a cell drives pulls three times as hard as what drives it, so that
the copied read mux sits by the registers that it feeds). Each new flop is
a scan flop of the same drive and flavour. It takes the clock leaf of its
nearest sibling, so no tree is built, and it joins that sibling's chain
just before the flop that follows the sibling. A sibling is a scan flop of
the routed top, in the same module, whose clock pin the resynthesized
netlist puts on the same clock net, gated or not, as the new flop's; the
synchronizers are no scan flops and so are never siblings. The hold
buffers of the sibling's scan hop stay in front of the new flop, and the
new flop's own hop to the follower is timed by the final stage's hold
repair, since the flow's constraints leave ``scan_en`` free. Of the 16
counter flops 15 go into chain 5 of ``core_clk`` (1,410 to 1,425 flops)
and one into chain 4 (1,409 to 1,410), and the enable into chain 7 of
``axi_clk`` (138 to 139).
Global routing then runs incrementally, with the wires of every net that a
new, swept or rewired cell touches taken out, detailed routing follows,
and fill goes back. The final stage (``flow/eco_final.tcl``) is the top's
own, with its timing ECO, except that every cell left in place by the ECO
stage is locked while the timing ECO legalizes, and it keeps 2 ps of
hold in hand where the top keeps 6. The read paths into ``s_axi_rdata``
cross from ``core_clk`` to ``axi_clk`` and are tight on setup and on hold
at once, so every cell that the setup repair swapped to a faster flavour
asked for hold buffers there: at 6 ps the repair added about 180 buffers
for 16 endpoints that missed by under 1 ps, at 2 ps it adds about 70.

This is no metal-only change. 1.1 has no spare cells, so the new and
resized cells change the base layers under them, and the touched nets are
routed again on M2 to M7. The supply grid, the pins, the tiles, the SRAMs
and the clock tree's buffers stay.

Targets
~~~~~~~

The targets below were set from the comparison, which runs before any
layout change. They are goals in the ECO's sign-off configuration, not
limits.

==========================================  ==========================================
target                                      bound
==========================================  ==========================================
cells added (the cones' 163 cells and the   at most 2 x 180 = 360
17 flops, 180 in all)
start cells moved                           at most 20, each listed under [frozen]
                                            except
tiles, SRAMs and the top's pins             unchanged
hold at FF                                  at least +7.5 ps (1.0's margin; 1.1 has
                                            +11.6 ps)
setup at SS                                 not negative; reported against 1.1's
                                            +160.6 ps with its worst paths
==========================================  ==========================================

Cells added is the sign-off's count of instances in the final layout that
the routed top lacks, fill, taps and decaps left out. It includes the
timing ECO's buffers, and the swept cells are not subtracted. The
timing ECO may resize a start cell in place, which is no move, or shift
it and its neighbours by a site or two. Every moved or removed start cell
is listed under [frozen] except by ``make eco-frozen``, which writes the
list from the two DEFs, and ``make check-eco-frozen`` holds the list to
the layout. Since that list follows the run, the goal on moved cells
bounds how long it may grow: 20 was set after the first layouts of the
ECO moved 6 and 13 cells.

The read paths from the level counters to ``s_axi_rdata`` cross from
``core_clk`` to ``axi_clk`` with one core period, so the copied read mux
sits on the top's tightest paths, and we expect setup to fall from 1.1's
margin there.

References
----------

A. Baudry et al., "Performance Highlights of the ALMA Correlators".
Section 2.1, "Main specifications and architecture", and its table of
main specifications give the 2-bit, 4-level correlation sample format and
the lag (XF) organization of the Baseline correlator. Section 2.2 gives
the Long Term Accumulator that follows the correlator chip's own short
integrations.
