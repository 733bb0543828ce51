Second review: resets and strobe, and the top routed from M2
============================================================

A second reading of the plan raised five cases (doc/design_review.rst,
R2-1 to R2-5). Each got a directed bench case; three changed the RTL after
the freeze, with the review as their reason. The top was then synthesized
and laid out again, with its signal routing moved up from M1 to M2 to cure
the one drc marker of the last whole run, and given a whole sign-off run.
The tile's RTL, flow and layout did not change.

Commits: RTL, bench and specification a1d541c; flow, constraints and
sign-off configuration c4110bc; the pending list cleared in the commit
after it.

RTL changes and the bench
-------------------------

- Resets (R2-2). ``reset_sync`` samples its pin as data with two plain
  flops; the old one cleared them asynchronously, so its output fell at
  any moment and reached synchronously reset registers, and the other
  domain's logic, inside their setup windows.
- Core reset order (R2-4). A new register in ``core_reset`` lets the core
  enter reset only once the AXI slave, which drops its readies two
  ``axi_clk`` edges after ``rst_n`` falls, has finished every access that
  needs the core (``core_quiet``). The core leaves reset on its own
  synchronizer, so edge 0 is now a + 3.
- Strobe in the hold (R2-5). The strobe countdown runs from the edge on,
  so a strobe names e + STROBE inside the hold too.

The twelve bench runs pass in Verilator (5 to 136 thousand cycles each).
New cases, all passing:

=================  ==========================================================
run                case
=================  ==========================================================
``resets``         16 back-to-back reads of SEQ while ``rst_n`` falls, once
                   on each ``axi_clk`` phase: none lost, and each one taken
                   before the release reads the SEQ from before the reset
``dr2``            the core released on the other ``axi_clk`` phase, a
                   strobe at edge 7 inside the hold, and the result
                   delivered from 7 + STROBE with its interrupt and release
``dr4_offset``     a strobe 100 cycles after a kept integration's end: the
                   kept result is read whole (1,024 words) against the
                   model, and one integration is abandoned
=================  ==========================================================

With the core reset register made to follow its synchronizer alone
(entering reset at once, as before), the ``resets`` run failed: a read of
SEQ taken after ``rst_n`` fell read 0 instead of 1, on both phases. The
R2-1 and R2-3 cases passed on the design as it was: a dump inside a
readout never reloaded the shadow registers, and every signal between the
clocks was already a level or an edge-detected request. The protocol
checker now expects the readies low from the third ``axi_clk`` edge after
a reset pin falls, and ``irq`` low from the eighth after ``rst_n`` falls.

The drc marker
--------------

The one marker of the last whole run, V0.M1.AUX.3 at (92.21, 23.08), was
read from the GDS: the cell pin there (OAI21x1, A2) has a horizontal M1
finger over its V0, flush with the V0 at top and bottom. The router had
entered the pin with two M1-M2 vias and joined them with an M1 wire that
ran across the finger, so the M1 reached past the V0 on all four sides.
The router laid M1 wires because the top's lowest routing layer was M1;
the tile's is too, and its drc, which sees the whole tile, passes.

The top's signals now run on M2 to M7, as the kit's own flow sets them,
and reach the M1 pins by vias alone: the routed top has no M1 wire. The
requirements' layer budget for the top (M1 to M7) is kept. A scratch run
of that one rule of the flow's KLayout deck over the whole die, outside
the repository and only to find the cause, found the one marker on the
old layout and none on the new one. Sign-off's drc, which checks a fifth
of the windows, is the verdict below.

Layout
------

``make handoff gds LEVEL=chabahar_cor`` at c4110bc, 8 threads: synthesis
3 s, floorplan 3 s, placement 17 s, clock trees 120 s, routing 33 s, final
with its ECO 17 s. The router closed with 0 violations (272 at the notch's
ports left out, as before). The ECO round found setup at +77.4 ps and
hold at +3.0 ps on the router's extraction, repaired one slew and padded
722 narrow hold endpoints, and routed 1,594 nets again.

==========================  =====================================
figure                      value
==========================  =====================================
setup, router, SS           +78.5 ps
hold, router, FF            +3.0 ps
wire                        163.5 mm (none on M1), 187,081 vias
utilization                 65% (48,773 um2 of cells in the core)
scan chains                 8,736 x 4, 1,409, 1,410, 1,410, 138
==========================  =====================================

Own checks on the routed layouts (``make check-pairs check-slvt
check-clock check-flat check-scan check-xprop``), all PASS:

======================  =====================================================
check                   result
======================  =====================================================
paired pins             264 of 264 aligned
SLVT share              4.94% of 169,989 cells; tile utilization 63.2%
insertion, skew         core_clk 447.5 ps, skew 85.9 ps at SS (54.1 ps FF);
                        axi_clk 451.6 ps, skew 6.4 ps
flat timing, SS         setup: tile to tile +528.8, top to tile +178.5,
                        tile to top +151.6 ps
flat timing, FF         hold: tile to tile +51.3, top to tile +16.8, tile to
                        top +37.0 ps
scan shift              8 of 8 chains, every bit matched
four-state reset        9 of 9 control outputs known
======================  =====================================================

Sign-off
--------

Three whole runs were made on the top, one at a time after the tile's:

1. At c4110bc, with ``--record``, started while the tile's whole run of
   this session was still going: 28 checks passed, drc among them, and
   levels failed ("no run of its own has judged this GDS"), since the
   tile's report did not exist when the run started. Without the tile's
   run the power check counted no tile power (31.3 mW), so its rows were
   not kept.
2. Stopped after a few minutes, to take in the gaps run's change below.
3. At 0b22d2f, ``signoff run signoff/chabahar_cor.toml --record -j 4
   --out build/signoff/chabahar_cor``, 56 minutes::

    PASS  crossings    4 of 4 items passed, 271 s
    PASS  lvs          7 of 7 items passed, 345 s
    PASS  slack        36 of 36 items passed, 502 s
    PASS  routing      6 of 6 items passed, 544 s
    PASS  power        4 of 4 items passed, 1063 s
            note: each cor_tile counts with the 5.506 mW of its own run
    PASS  ir           2 of 2 items passed, 1162 s
    PASS  mutants      2 of 2 items passed, 2966 s
            note: survivor 5 (all): rtl/lta.sv:46: u_integration_ctrl.readout_mode[0] stuck at 1 ...
            note: survivor 16 (all): rtl/level_counters.sv:100: u_level_counters.g_segment[1].g_snap[4].bank[47] stuck at 0 ...
            note: survivor 99 (control): rtl/level_counters.sv:72: bit 8 of the value after 'count[i] <= WIDTH'(carry_in[i]);' inverted ...
    PASS  drc          3 of 3 items passed, 3356 s
            note: the deck ran on 162 of the die's 806 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS chabahar_cor: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top is signed off at commit 0b22d2f; the rows that the run wrote are
in runs/signoff.csv.

====================  ==========================================
figure                value
====================  ==========================================
setup slack           +135.0 ps (SS, func)
hold slack            +7.5 ps (FF, func)
drop                  1.67% (limit 2.5%), fed at the bumps
power                 119.4 mW (112.1 mW in the tiles and SRAMs)
coverage              99.5% of lines, 98.8% of branches
mutants               28 of 30 and 19 of 20 caught
drc                   0 markers judged (162 windows)
cells, all levels     154,408
====================  ==========================================

The SRAM has a typical view only, so the power, the drop and the top's
slack on paths through the SRAMs are estimates.

The tile's whole run was made again on this session's RTL and bench
(``--out build/signoff/cor_tile-2``), and once more at 070f96d, where its
bench runs the gaps run too (``--out build/signoff/cor_tile-4``): SIGNOFF
PASS, 27 checks, each time, its record check passing against the tile's
rows of 2adeec6. CI at 070f96d passed all 13 steps from a clean clone; its
mutant run on the top left only survivor 5.

Not checked, and open
---------------------

- Sign-off's drc saw 162 of the top's 806 windows, and no other deck ran
  on the rest; only the rule V0.M1.AUX.3 was run over the whole die, by
  the scratch run named above.
- Mutant survivors. Survivor 21 of the first run (a product counted with
  an invalid sample in tile (2, 2)) is caught since the gaps run reads
  every tile. At the top, survivor 16 (a snapshot bit of Y0's imaginary
  count at code 1, which the held counts never set) and 99 (a counter
  segment's top bit inverted, which shows only after a carry into it) got
  a better gaps run in the commits after 0b22d2f: its real parts' counts
  end at 2^17 and its imaginary parts' at 0xC200 and 0x13E00. A first try
  lost mutant 106 in CI; the second keeps it. With the mutated netlist of
  the sign-off run above and the final bench, 16, 21, 99 and 106 each fail
  the gaps run by hand, and it passes with no mutant. No whole top run was
  made after these bench-only commits; CI's run of bench, coverage and
  mutants on the top covers them. Survivor 5 is the one argued equivalent
  before (runs record "Bench, coverage, mutants and the RTL freeze").
- The tile's own bench ran only the workload, whose samples are all
  valid, and its draw left two survivors in the valid gating of a lag's
  products (cor_lag.sv lines 57 and 64). It now runs the gaps run too, and
  both are caught. Five survivors remain there, each a lag's shadow clock
  gate enabled in every cycle (line 74), argued equivalent here, without
  a proof: with the gate always on, the shadow loads the running sums in
  cycles with neither dump nor shift, but a readout always starts with
  the dump that loads it and shifts in every cycle until it ends, and the
  accumulator reads the chain only during a readout.
