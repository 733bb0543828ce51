Release 1.4: spare cells and hand-off
=====================================

Release 1.4 readies release 1.3 for tape-out on the same RTL (now in the
lock) and 1.1's floorplans. It adds spare cells to both levels for a
later metal-only change, builds the clock trees to a clock pin slew of
54 ps at TT, traces and fixes the slow timing model's minimum period, and
gives the top's sign-off a bench that reaches the level counters' last
segments. The plan's "Spare cells" and "Clocking" give the design, the
design review the fresh review's cases R6-1 to R6-13. The targets are
1.3's goals (the top's power at most 101.8 mW, hold at FF at least +7.5
ps at both levels) and every own check of 1.3, with each model's minimum
period at most 941 ps and every register clock pin at most 54 ps.

Commits: the model step and the hand-off check a239234; the spare cells
338fd4e and d08ed83; the top's spares sized from the review 37e742a; the
top's scan hold buffers 0b8c575; the model step's list of held arcs
ed908bd; the self-tests aa23a51; the level count bench e482702; the
tile's gated root buffers 19d3655 and 2e2467d; the power by group
a70c560; the tile routed from M2 with its hold floor a9a153f; the
floorplan check's layers 9e29f1e; the spare list's set names 935bb45;
the order of the sign-off runs in make signoff 0635b96, 19d3655 and
ec07e74. The clean run below was made at ec07e74.

The slow model's minimum period
-------------------------------

1.3's slow top model gave ``clk`` a ``minimum_period`` of 985.2 ps,
while the top's own timing needs 932.6 ps in the same session and
sign-off meets 941 ps by +109.2 ps. We reproduced the slow model in a
session of its own and changed one thing at a time before
``write_timing_model``::

    as written:                          clk 985.24, axi_clk 1759.07
    crosstalk terms off:                 clk 783.89  (= the session's own minimum period)
    carry* setup checks disabled:        clk 897.26
    _24023_ B->Y disabled:               clk 932.16
    rst_n / axi_rst_n exceptions removed: clk 932.64
    u_core_reset.u_select A2->Y off:     clk 932.64
    the tile's minimum_period changed:   clk 985.24  (not inherited)

The path that sets it runs from ``u_core_reset.run`` through the reset
select ``u_core_reset.u_select`` and the reset tree (``rebuffer819``,
fanout 48) into ``_24023_`` (AND4x1) and ``u_level_counters.carry[87]/D``,
at +10.1 ps in the top's own timing. The model step drives every input
with an unclocked arrival of its own. ``rst_n`` has a false path, and
its arrival came through the select's ``A2`` input, which ``test_mode =
0`` holds off in the functional mode, onto the reset tree. There the
router's crosstalk-aware timing counted it as switching at any time and
slowed the paths beside it by about 52 ps::

                                      own      rst_n through the select
    u_core_reset.u_select/Y           74.53    69.15
    _24023_/Y (AND4x1)               313.07   352.60
    rebuffer760/Y                     98.35   112.77
    carry[87]/D wire                  44.67    53.47
    data arrival                    1285.24  1353.52   (required 1295.37)
    slack                             10.13   -58.15   -> period 999.15

The same arrival raised 26 of the slow model's 189 setup arcs, the AXI
write address and valids by up to 47.6 ps. No path of the design needs
more than 941 ps, so the fix is in the model step (``flow/views.tcl``):
before the model is written, every arc that a constant of the mode holds
off only through a side input is disabled. In the top these are the three
reset selects' ``A2`` to ``Y`` arcs, in the tile none, and the step stops
if they differ from the level's list (``VIEW_HELD_ARCS``, review R6-9).
On 1.3's layouts that gave the slow top model 932.6 ps, 26 setup arcs
lower by up to 47.6 ps and every other arc unchanged; the tile's models
stayed byte for byte. ``make check-handoff`` now reads each hand-off
model's minimum period by clock and fails one over the period signed off
(941 ps, 1,882 ps for ``axi_clk``), a missing one or one it cannot read;
its self-test raises the slow top's to 1,191 ps and sees it fail.

The figures count each clock's own paths. A path from ``core_clk`` to
``axi_clk`` is in neither (review R6-7); sign-off times those with the
rest.

Clock pin slew
--------------

Sign-off judges the clock pin slew at TT (60 ps for ASAP7). The worst
register clock pin at each corner, read from sign-off's timing tables
(``timing/func/CORNER/sta.tsv``, the registers' rows) of the clean runs
of 1.3 and 1.4, in ps:

============================  ======  ======  ======  ======  ======  ======
level                         1.3 SS  1.3 TT  1.3 FF  1.4 SS  1.4 TT  1.4 FF
============================  ======  ======  ======  ======  ======  ======
cor_tile registers            92.2    59.7    43.3    49.2    32.4    24.0
chabahar_cor registers        34.0    30.5    29.1    33.2    23.9    20.0
chabahar_cor SRAM clock pins  59.8    41.9    32.9    59.2    41.6    32.5
============================  ======  ======  ======  ======  ======  ======

The tile's worst pins were the 64 high-sum gates' flops, which an
``ICGx1`` drove straight once 1.3 had taken out their root buffers
(2.3 uW each as BUFx12f). The first fix sized those gates to ``ICGx2``:
32.1 ps at TT and 49.4 ps at SS, but the gated flops' clock came 14 ps
earlier than the rest (179 against 211 ps at SS, 1.3: 186 against 204),
the hold buffers on the scan hops out of them went from 320 to 626, and
the routed tile came to 85.2% of its core, over check-slvt's 85%. The
root buffers now stay, sized to ``BUFx2``: the gated flops' clock comes
at 205 ps, 345 hold buffers, 84.8% routed. The SRAMs' clock pins are
macro pins, not registers, and stay above 54 ps at SS only; the top's
registers were inside the target already.

Spare cells
-----------

The flow places the sets after global placement and the scan stitching
(``flow/spares.tcl``). The tries, each judged on the routed level:

====  ================================================  =============================================
try   change                                            result
====  ================================================  =============================================
1     tile, nine sets, one tie cell a set               1 ring of wire on a tie net (the router's
                                                        wiring check), at an AOI21
2     a tie cell for each spare                         20 rings, at every AOI21 and OAI21
3     no AOI21 or OAI21 (AOI22 and OAI22)               3 rings, at AOI22s
4     a second tie cell for the inputs ending in 2      0 faults; sign-off setup +12.8, hold +7.0
                                                        (goal +7.5)
5     tile hold repaired to 8 ps                        setup +31.5, hold +9.2 (with ICGx2 gates)
6     top, 20 grid sets                                 sets bunched where grid points fell on
                                                        SRAMs; end caps not read as fixed, so
                                                        overlaps (DPL-0033); the X pipe's inclusive
                                                        region read as blocked
7     top, farthest-point targets                       sets at the die's corners, far from logic
8     top, k-means targets, 20 + 4 sets of 18           the clock script could not move a spare
                                                        flop's clock pin (ODB-0370, dont_touch)
9     the clock script lifts dont_touch around the      sign-off hold +6.7 at FF (goal +7.5): repair
      move                                              left a scan hop at -0.4 ps (RSZ-0064)
10    ECO hold margin 9 ps                              1,902 hold buffers, setup -8.1 in the
                                                        router's timing, the hop still -0.36: dropped
11    a BUFx2 before each scan input short of hold,     setup -109.4: the buffer sat away from the
      placed by the tool                                pin and lengthened the read mux's net
12    the same, at the pin                              sign-off setup +117.6, hold +8.8
13    review R6: 34 sets of 21, two at the AXI slave    sign-off setup +131.4, hold +11.0
      on axi_clk, two at the integration control
====  ================================================  =============================================

The second tie cell follows the kit's pins: ``A1`` sits inside ``A2`` on
an ``AOI22``, and with both on one net the router reached them from two
sides. The review's trial mapping (R6-1) showed 240 strip gates to be
short of ECO 1's 280 to 380, so the top's sets grew from 20 of 18 to 30
of 21 in the strip. The tile's final round now repairs setup to 15 ps
(``ECO_SETUP_MARGIN``): with the sets among the lags its paths into the
high sum bits came out at +0.8 ps in the router's timing (+9.1 ps at
sign-off), and +18.4 ps after.

The spare lists of the clean run (``make spares``), with the wire length
from the centre of each unit's registers (the placed cells of the
stream pipe lie in the spine and the band) to the nearest set's
centre:

::

    714 spare cells and 918 tie cells in 34 sets, 714 free, written to build/chabahar_cor/spares.tsv
    by type: AO22x1 34, AOI22x1 68, BUFx2 102, BUFx4 34, DFFHQNx1 68, INVx1 102, NAND2x1 102, NOR2x1 102, OAI22x1 102, TIELOx1 918
    integration_ctrl: 110 cells centred at 115.8 15.4 um, nearest set integration_ctrl0 2.3 um of wire away
    axi_slave: 139 cells centred at 95.2 16.1 um, nearest set axi_slave0 5.2 um of wire away
    lta: 472 cells centred at 124.3 34.5 um, nearest set strip10 5.3 um of wire away
    level_counters: 3614 cells centred at 147.5 22.9 um, nearest set strip14 12.1 um of wire away
    stream_pipe: 272 cells centred at 38.8 53.5 um, nearest set strip3 31.0 um of wire away
    99 spare cells and 126 tie cells in 9 sets, 99 free, written to build/cor_tile/spares.tsv
    by type: AO22x1 9, AOI22x1 9, BUFx2 9, DFFHQNx1 9, INVx1 18, NAND2x1 18, NOR2x1 18, OAI22x1 9, TIELOx1 126
    lags and control registers of the tile: 33 groups, nearest set 2.9 to 11.5 um of wire away

Clean runs that stopped
-----------------------

Five clean runs of ``make signoff SIGNOFF_FLAGS=--record`` came before the
one below, each in a fresh clone with an empty build:

- At e482702, check-slvt failed: the tile with ``ICGx2`` gates was at
  85.2% of its core after routing, over the 85% bound. The top's whole
  sign-off on that run's layouts (with that tile) passed every check up
  to ``sdc`` before it was stopped.
- At 2e2467d (root buffers as ``BUFx2``), the tile's release run failed
  drc on three M1 stubs laid along pins over their V0 (V0.M1.AUX.3 at
  14.73, 9.04; 8.18, 14.17; 27.19, 20.93 um, on the nets ``_00160_``,
  ``_01111_`` and ``_02909_``). The tile now routes signals from M2, as
  the top does. Routed that way it read +6.5 ps of hold at FF, and a
  final round below 7 ps in the router's timing (``ECO_HOLD_FLOOR``)
  brought it to +11.6.
- At a9a153f, the floorplan check still planned the tile's signal layers
  from M1 and failed the tile (9e29f1e fixed it).
- At 9e29f1e, every step passed as far as the own checks, but the spare
  list of the top held 630 of the 714 spares: it had read the set names
  with an underscore (``axi_slave0``, ``integration_ctrl0``) as no spare.
  The list now takes them, and stops on a spare name it cannot read
  (shown on a copy of the tile's DEF with one spare renamed).

- At 935bb45, every step passed but the top's sign-off, which failed
  ``levels`` ("no run of its own has judged this GDS") and gave 19.5 mW:
  make signoff had started it beside the tile's, so it found no tile run
  and counted the tiles at no power. The top's sign-off now starts when
  the tile's has ended. A run at ec07e74 with ``--record --release``
  stopped at once: sign-off records only in a run of its own.

The DEF and GDS files of both levels in the runs at a9a153f, 9e29f1e and
935bb45 and in the run below are the same, byte for byte. The first release runs of the tile were started beside the
clean run's own sign-off and failed only ``record``, since the clean run
had not yet written its figures; they were run again once it had.

The level count bench
---------------------

``tests/level_counts_tb.sv`` builds the whole top and runs one
integration of 1,025 dumps (1,051,605 core cycles), in which each stream
component sends each of its four codes for 2^18 samples and a share of
one window, so that all 64 counters end between 262,180 and 262,622. It
reads the 64 COUNT words at the end against the codes sent. As an extra
bench of the top's sign-off it catches the three mutants that survive
the main bench, each at the COUNT comparison::

    0   segment 2 gate enable without carry_in   COUNT[50] read 296 (00000128), not 262440 (00040128)
    13  segment 2 increment bit 0 inverted        COUNT[44] read 470 (000001d6), not 262614 (000401d6)
    20  segment 2 increment bit 2 stuck at 1      COUNT[47] read 1311018 (0014012a), not 262442 (0004012a)

The same three changes were made by hand in copies of the counters and
failed the same way. A run takes about 16 s in the team's simulator and
120 to 200 s in sign-off's. Added to the top's configuration it took the
mutant step from 1,005 to 1,645 s and coverage from 192 to 556 s at four
jobs, so it sits in ``signoff/chabahar_cor.benches-all.toml``, which
make signoff and the release runs include, and CI includes
``benches-short``, which leaves it out. At a release only the main bench
counts, so the top's release figure stays 27 of 30.

Release 1.4 at ec07e74
----------------------

A fresh clone with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--record``: both levels rebuilt to GDS, hand-off views and
spare lists, every own check, and both sign-off runs, the tile's beside
the top's hand-off and the checks and the top's once the tile's had
ended. The steps' lines::

    PASS tile_handoff (65 s)
    PASS top_handoff (383 s)
    PASS tile_floorplan_check (2 s)
    PASS top_floorplan_check (4 s)
    PASS check-bump-sources (3 s)
    PASS check-pairs (3 s)
    PASS check-slvt (2 s)
    PASS check-clock (15 s)
    PASS check-flat (20 s)
    PASS check-handoff (20 s)
    PASS check-abstract (1 s)
    PASS check-scan (5 s)
    PASS check-xprop (2 s)
    PASS check-dropped-count (12 s)
    PASS check-gates (13 s)
    PASS check-gates-xprop (3 s)
    PASS check-markers-selftest (1 s)
    PASS check-floorplan-selftest (32 s)
    PASS tile_signoff (779 s): SIGNOFF PASS cor_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS check-selftest (289 s)
    PASS top_signoff (1939 s): SIGNOFF PASS chabahar_cor: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    21 passed, 0 failed

The clone lay beside the project's usual folder, so both lock checks
compared the locked files. The DEF and GDS files of both levels equal,
byte for byte, those of the runs at a9a153f, 9e29f1e and 935bb45. The
sign-off figures that the run wrote to runs/signoff.csv::

    cor_tile      power_mw=4.6236 setup_slack_ns=0.03148 hold_slack_ns=0.011573 cell_area_um2=1642.6 synth_cells=9728 wire_length_um=25087
    chabahar_cor  power_mw=93.459 setup_slack_ns=0.142831 hold_slack_ns=0.010903 cell_area_um2=3333.0 synth_cells=14080 wire_length_um=1.7115e+05

The goals: ``power_mw`` 93.459 against at most 101.8, and
``hold_slack_func_FF_ns`` +0.0109 (top) and +0.0116 (tile) against at
least 0.0075.

Release runs
~~~~~~~~~~~~

Each level was then given ``signoff run signoff/LEVEL.toml --release
--out build/signoff/LEVEL.release`` at ec07e74 on the build of the clean
run (the top's with ``-D outline=1.1`` and 14 jobs, the tile's with 4),
each once that level's recorded run had ended, since a release compares its figures with
runs/signoff.csv and cannot record them itself:

==============  =============================================================
level           verdict
==============  =============================================================
cor_tile        SIGNOFF PASS cor_tile: 28 passed; not applicable: frozen,
                macros, antenna, rebuilt, levels, faults (release; record
                16 of 16; mutants 30 of 30 and 20 of 20; lines and
                branches 100%)
chabahar_cor    SIGNOFF PASS chabahar_cor: 30 passed; not applicable:
                frozen, antenna, rebuilt, faults (release; record 17 of
                17; mutants 27 of 30 and 20 of 20 by the main bench, the
                survivors 0, 13 and 20 in the level counters' last
                segments listed; lines 99.5%, branches 98.9%)
==============  =============================================================

Before and after
----------------

1.3 figures are from its clean run at 82aad06, 1.4 figures from the clean
run at ec07e74. Slack in ps. Figures marked *estimate* rest on the SRAM's
typical-only view.

======================================  ======================  ======================
figure                                  1.3 (82aad06)           1.4 (ec07e74)
======================================  ======================  ======================
top power, workload (TT), *estimate*    92.14 mW                93.46 mW (goal 101.8)
tile power, workload (TT)               4.555 mW                4.624 mW
tile clock network power                0.883 mW                0.910 mW
tile spares and ties power              --                      0.011 mW
top setup SS / TT / FF                  +109.2 / +208.3 /       +142.8 / +232.5 /
                                        +264.7                  +283.6
top hold SS / TT / FF                   +25.8 / +16.8 / +12.1   +21.9 / +19.3 / +10.9
tile setup SS / TT / FF                 +37.2 / +170.6 /        +31.5 / +165.8 /
                                        +205.6                  +205.3
tile hold SS / TT / FF                  +20.9 / +14.7 / +8.7    +26.0 / +17.7 / +11.6
tile cells synthesized, cell area       9,728, 1,609.7 um2      9,728, 1,642.6 um2
tile cells placed, of them spares and   10,334, none            10,700, 99 and 126
ties                                                            (16.5 um2)
tile utilization, placed / routed       --  / 82.6%             81.4% / 84.3%
tile hold and repair buffers            320 and 404             417 and 474
top cells synthesized, own cell area    14,080, 3,139.8 um2     14,080, 3,333.0 um2
top cells placed, of them spares and    20,636, none            23,217, 714 and 918
ties                                                            (122.4 um2)
wirelength, tile / top                  24,457 / 164,778 um     25,087 / 171,155 um
static drop, tile VDD / VSS             0.236% / 0.236%         0.256% / 0.253%
static drop, top VDD / VSS, *estimate*  1.197% / 1.441%         0.900% / 1.228%
core_clk skew SS / FF                   73.8 / 40.6 ps          53.9 / 44.5 ps
insertion core / axi, SS                451.2 / 455.8 ps        447.0 / 451.6 ps
SRAM clock lead, SS                     44.9 ps                 31.8 ps
worst register clock pin slew,          92.2 / 59.7 / 43.3 ps   49.2 / 32.4 / 24.0 ps
tile SS / TT / FF
worst register clock pin slew,          34.0 / 30.5 / 29.1 ps   33.2 / 23.9 / 20.0 ps
top SS / TT / FF
model minimum period, tile clk          909.9 / 646.0 /         913.2 / 631.1 /
SS / TT / FF                            498.0 ps                481.9 ps
model minimum period, top clk           985.2 / 726.9 /         876.5 / 684.9 /
SS / TT / FF                            643.0 ps                613.7 ps
model minimum period, top axi_clk       1,759.1 / 1,241.5 /     1,756.6 / 1,241.1 /
SS / TT / FF                            980.6 ps                981.1 ps
flat worst setup SS, hold FF            +111.6, +31.8 ps        +135.3, +24.5 ps
model error, setup / hold               -3.3 to -1.0 /          -2.9 to -0.3 /
                                        -21.8 to -3.4 ps        -14.6 to -3.4 ps
scan chains                             8,736 x 4, 1,415 x 3,   the same; 68 spare
                                        139                     flops at the top and 9
                                                                a tile off the chains
SLVT share                              2.29%                   1.77%
coverage lines, branches (top)          99.5%, 98.9%            99.5%, 98.9%
coverage lines, branches (tile)         100%, 100%              100%, 100%
mutants, top (all, control)             27/30, 20/20            30/30, 20/20 in make
                                                                signoff; 27/30 at a
                                                                release
mutants, tile (all, control)            30/30, 20/20            30/30, 20/20
top drc windows checked                 129 of 644              129 of 644
======================================  ======================  ======================

The tile's power grows by 0.069 mW: 0.027 mW in the clock network (the
64 ``BUFx2`` roots behind the sum gates and nine spare flops on it),
0.028 mW in the hold buffers, 0.011 mW in the spares and ties, and the
rest in repair. Its setup at SS falls from +37.2 to +31.5 ps, on a path
from the Y registers through a product into a high sum bit, as in 1.3;
hold at FF rises to +11.6 ps with the last round's floor. The top's
setup rises with its spares' sets out of the read paths and the new
tile's models, and its hold at FF stays above the goal. The top's power
grows by 1.32 mW: 1.10 mW in the 16 tiles, 0.11 mW in its clock network,
whose leaves now reach the 68 spare flops, and 0.08 mW in its spares and
ties (``make power-groups``). The top's static drop falls to 0.900% on
VDD and 1.228% on VSS (1.3: 1.197% and 1.441%); the tile's rises from
0.236% to 0.256% and 0.253%.

What failed or went unchecked
-----------------------------

- The SRAM has a typical view only, so the top's power, its static drop
  and its paths through the SRAMs are estimates, as in every release.
  Glitch power is left out at both levels.
- No metal-only change was made from the spares. They were sized from
  ECO 1's cell counts and a trial mapping of the strip's own logic onto
  the spare gate types (review R6-1); a change on the read mux to
  ``s_axi_rdata`` must keep its logic beside it (R6-3).
- The SRAMs' clock pins stay at 59.2 ps at SS (41.6 ps at TT, where
  sign-off judges clock slew); the 54 ps target covers the registers.
- The minimum periods count each clock's own paths. Those from
  ``core_clk`` to ``axi_clk`` appear in no model's figure (R6-7).
- The level count bench runs in make signoff, not in CI, and at a
  release only the main bench counts: the top's release figure stays
  27 of 30 mutants, with the three level counter mutants among the
  survivors.
- Five clean runs stopped before this one (see above); the top's sign-off of
  the run at 935bb45 started before the tile's had ended, failed
  ``levels`` and counted the tiles at no power, which make signoff now
  prevents.
- Sign-off's drc checked 129 of the top's 644 windows. The router's final
  check leaves out 272 markers at the notch-edge pins.
- The unbalanced chains (8,736 a tile column against 1,415) are left for
  a later release.
