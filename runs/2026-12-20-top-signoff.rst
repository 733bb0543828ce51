Clock trees, routing and first sign-off of the top
==================================================

The top (``chabahar_cor``) was taken from its placement through its clock
trees, routing, fill, an extracted timing check with an ECO round, a GDS
and its hand-off views, and then given its first whole sign-off run. The
tiles stand in as the views of the routed tile (abstract, Liberty at SS, TT
and FF, GDS), whose own whole sign-off run passed before. The flow is that
of the commit of this record. From the clock tree on, every stage loads
the slow (SS) and the fast (FF) corner and repairs setup and hold at both.

Clock trees
-----------

The array's clock sites decide the tree. ``core_clk`` enters at ``clk``
on the south edge, right under the middle channel, but the four site
levels of a channel lie in a line, and no pair of them is balanced by a
buffer in a site. The only place on the height midway between levels 1 and
2 that takes a cell is the west spine. So the trunk is:

=======  ===========================================  ========  ======
level    from, to                                     wire      cells
=======  ===========================================  ========  ======
feed     clk pin, band over the notch, spine at the   268 um    2
         split height
split    spine, middle channel's sites at levels 1    2 x       1
         and 2 (across row 1 on M6 and M7)            162 um
pairs    level 1 feeds levels 0 and 2, level 2 feeds  2 x 62    2
         levels 1 and 3                               um
rows     middle site, outer sites of its level        2 x 62    4
                                                      um
tiles    outer site, the two tile clock pins beside   2 x 31    8
         it                                           um
=======  ===========================================  ========  ======

Every cell is a BUFx12f LVT, fixed in place, and those in a site belong to
its region, so that the legalizer leaves them there. With RVT cells the
trunk alone reached the tile pins at 397 ps at SS, and with the tile's own
insertion delay (188 ps) its registers at 585 ps, against the budget of
595 ps.

The strip's core_clk registers hang on a branch beside the level-0 row
buffer, so that they share the trunk's long wires with the tiles and stay
balanced to them at both corners. Fed from the clk pin instead, they came
55 ps before the tiles' registers at FF in a trial. axi_clk follows its own
copy of the way to the level-0 site for the same reason, since paths
between the two clocks are timed and the slowest of them (AXI reads of the
SRAMs and counters) had only 14 ps to spare. The tree builder then made
the strip's trees on both branches, those behind the 24 clock gates first,
and seven delay buffers bring axi_clk to the core_clk registers. Each SRAM
takes its clock from a copy of the nearest leaf buffer, driven from the
tree's net that puts it about 100 ps before the registers: its inputs need
50 ps of hold, and its read data, 218 ps after the clock, runs the longest
paths of the strip.

Latencies are the mean of early and late arrival at each clock pin, in ps,
on the router's extracted wires after the ECO (``reports/final.clocks.rpt``).
The tiles' registers add the tile's insertion delay from its view, read at
the slew at its pin.

==========================  ===============  ===============
sinks                       slow (SS)        fast (FF)
==========================  ===============  ===============
tile clock pins             243.0 to 244.9   163.6 to 164.7
tile registers, mean        421.7            259.7
core_clk registers          439.3 to 469.9   273.3 to 298.0
SRAM clock pins             374.4 to 384.4   238.9 to 243.7
axi_clk registers           454.4 to 461.0   287.4 to 293.5
registers across the        49.2             38.9
levels, spread
==========================  ===============  ===============

The tile pins lie within 1.9 ps of each other. The longest latency is
470 ps on core_clk (budget 595 ps) and 461 ps on axi_clk (714 ps). The
sign-off run reads the top's own registers at 454 ps (core_clk) and 461 ps
(axi_clk) at SS, 29.6 ps of clock skew, 9.8 ps of port skew and 27.7 ps of
clock slew.

Routing
-------

The top routes signals on M1 to M7, and over the tiles, whose abstract
shuts out M1 to M5, only on M6 and M7. The first global routes overflowed
13,724 tracks on 5,728 gcell edges, and five more rounds cleared them all.
Setup and hold were repaired on the global routes, every row was filled
with DECAP and FILLER cells (24,446), and detailed routing ended after
six rounds with no marker but the 272 against the die's notch (below).
The ECO on the extracted routes added one buffer to the scan_en tree and
resized one of its cells; routing 1,673 nets again was clean.

Three faults stopped the first routes:

- repair_design on the global routes put 39,932 buffers on the nets over
  the tiles against noise from switching neighbours, which no limit asks
  for, and overfilled the rows. The top now turns that cure off.
- The router found no way into 734 pins of the tiles and SRAMs, because
  they lay off the routing tracks. The SRAMs now stand 24 nm higher, on the
  M4 pitch. The array's pitch (61.57 x 61.84 um) is no multiple of the
  track pitch, and the channels must stay equal and one clock site wide,
  so for each tile pin off its layer's tracks the nearest track is moved to
  the pin's middle (75 tracks of M4, M5 and M6). Adding tracks beside the
  kit's instead left about 300 shorts at column 3, whose pins lie 6 nm off
  a track.
- The router takes the notch for an obstruction, and each of the 136 ports
  on the notch's edges shows a short and an end-of-line marker against it,
  2 nm across the outline. OpenROAD's checker reports none of them, and
  the final check counts them apart.

==========================  ==========================
item                        figure
==========================  ==========================
overflow after global       0
route
router markers              0 (272 at the notch left
                            out)
antenna, wiring faults      0, 0
cells without fill, taps    20,910 (RVT 76.5%, LVT
                            12.0%, SLVT 11.5%)
hold buffers                4,404
==========================  ==========================

Timing
------

Slack in ps, from the router's own timing with its sign-off aim (its
crosstalk terms included), and from the sign-off run.

======================  ==============  ==============
check                   slow (SS)       fast (FF)
======================  ==============  ==============
setup, global routes    +83.6           +249.8
hold, global routes     +13.5           +3.8
setup, extracted        +84.6           +252.5
hold, extracted         +12.5           +2.9
setup, after the ECO    +84.9           +253.4
hold, after the ECO     +15.1           +3.4
setup, sign-off         +140.5          +285.4
hold, sign-off          +21.5           +7.0
======================  ==============  ==============

The worst setup ends at SS are the scan inputs of the core_clk chains
(470 ps outside, then a string of hold buffers to the first scan flop),
then the AXI read of a counter snapshot into ``s_axi_rdata`` (+96 ps). Hold
at FF is closest on short register-to-register paths of the chain
receivers and the counters' scan chains (+3.4 ps). Every input carries
hold buffers: its input delay counts from the mean clock arrival with no
common path to credit, so 5% of derate on a 450 ps clock path asks about
45 ps of hold, which repair pays with about five buffers an input.

Before the ECO freed scan_en, the sign-off run found 13 pins of the scan_en
tree over the slow corner's 320 ps slew limit (the tile pin of u_tile_3_3
at 376 ps): case analysis holds scan_en in both modes, and the router's
timer judges no slew on a constant net. With the case lifted for the ECO's
design repair the router read 392 ps there, and after it 238 ps; the next
sign-off run passed electrical.

GDS and hand-off
----------------

``make gds`` streams ``final.def`` over the kit's cells and the tile's own
``final.gds`` (16 instances of its 111 cells); the SRAMs have no GDS and
stay empty cells. ``make handoff LEVEL=chabahar_cor`` writes the netlist,
the constraints as timed, an abstract, and a Liberty view and an extracted
SPEF for each corner, each corner in a session of its own.

Run times
---------

==================  ======
stage               time
==================  ======
floorplan           3 s
place               27 s
cts                 167 s
route               116 s
final               49 s
views, 3 corners    23 s
gds                 7 s
==================  ======

Sign-off
--------

An earlier whole run, on the layout with 1.088 um M7 straps, passed every
check but drc, which found 93 markers of M7.W.2 (M7 no wider than 640 nm)
on the straps and one of V0.M1.AUX.3, and record, for which
``runs/signoff.csv`` had no row yet. The straps were split in two, and the
whole run ``signoff run signoff/chabahar_cor.toml --record --out
build/signoff/chabahar_cor -j 4`` took 57 minutes, most of it in drc::

    FAIL  drc          3 of 4 items passed, 3391 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1
            along the direction perpendicular to the M1 length' at (92.21, 23.08)
            in chabahar_cor; stock blocks have none
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
            note: the deck ran on 162 of the die's 806 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/run: nothing fails under the pending row
            chabahar_cor:record:run: remove the row
    SIGNOFF FAIL chabahar_cor (not signed off): 28 passed; failed: drc, record;
    not applicable: frozen, antenna, rebuilt, faults

The other 28 checks passed, among them routing (0 opens, shorts or rule
markers), lvs, slack, electrical, clocks and ir. The record row that the
run wrote is committed, and the pending row for it is gone, since the
record now has a row.

====================  ===========================
figure                value
====================  ===========================
setup slack           +140.5 ps (SS)
hold slack            +7.0 ps (FF)
drop, VDD and VSS     1.53% and 1.34% (limit 2.5%)
power                 119.6 mW (112.2 mW of it
                      in the tiles and SRAMs)
router violations     0
utilisation           64.9%
wire                  165 mm, 189,577 vias
====================  ===========================

The SRAM has a typical view only, so the power, the drop and the top's
slack on paths through the SRAMs are estimates.

The one marker left is on a cell pin that the router entered with two
M1-M2 vias 36 nm apart (net1987 on ``remap2431``): where the cell's V0
lies between them, the M1 around it is wider than the V0. The routed top
holds 145 such pairs. Routing their nets again took them to 92 in one
round and to 84 after five, so it is not cured that way, and the row
``chabahar_cor:drc:rule/V0.M1.AUX.3`` stands in ``signoff/pending``. With
it the next whole run would read OPEN.

Not checked
-----------

Flat timing of the top with the tiles inside is not part of this run: the
sign-off times the top by the tile's views. The tile's insertion delay in
the latency table is read from its view, not traced. The drc deck saw a
fifth of the die, so more markers of the same kind may stand elsewhere.
No whole run was made after the pending row changed.
