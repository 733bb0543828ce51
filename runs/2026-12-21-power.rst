Release 1.3: power recovery
===========================

Release 1.3 cuts the block's power over the locked workload at the same
clock (941 ps at SS), on a new base that carries ECO 1 in its RTL. The
implementation plan ("Power recovery in release 1.3", "Clock gates")
gives the changes, their predictions and their costs; the design review
gives the fresh review's cases R5-1 to R5-10. The target is the
project's goal in the top's sign-off configuration: ``power_mw`` at most
101.8 mW, 15% below release 1.2's 119.74 mW, with hold at FF at least
+7.5 ps at both levels.

Commits: the new base ea9f644; the RTL clock gates fe66aad; the flow for
the gated design 03333c1; the power-by-group script 3ecac51; the gate
checks eb4693b; five low bits in the sums and the goals 8179eb0; the
level counter bench 691f91c and 82aad06; the hand-off check's warning
list 625e807. The clean run below was made at 82aad06. After it, bbe7c0a
took the SRAM gate and level counter benches out of the top's sign-off
configuration (see the mutants below) and 027ad6c gave CI's sign-off
runs 8 jobs; neither changes a layout or a check's verdict.

Measurement of release 1.2
--------------------------

Release 1.2 was rebuilt at c894714 in a separate checkout (the tile, the
top and the ECO's top to GDS), and sign-off's power check was run on the
tile and on the ECO's top (``signoff run ... --only power``). The tile
gave 5.5121 mW, as in 1.2's release run, and the ECO's top's own cells
and SRAMs 31.545 mW; with the 16 tiles at 5.512 mW the block is 119.74
mW, 1.2's release figure. The same measurement was first made on 1.2's
own sign-off folders before the first change; the rebuild repeats it
for the tables here, since those folders were not kept. ``make power-groups`` (scripts/power_groups.py) splits each
run's instance table by group; its groups add up to report.json's
totals. Workload, TT, activity without cell delays:

===============================  =====  =======
cor_tile (1.2), group            cells  mW
===============================  =====  =======
combinational logic              6,541  1.474
clock network                      145  1.066
shadow registers                 1,024  1.038
sum registers, real                480  0.730
sum registers, imaginary           480  0.723
X tap registers                    160  0.312
repair buffers                     235  0.055
hold buffers                       226  0.035
other registers                     40  0.079
total                                   5.512
===============================  =====  =======

=====================================  =====  =======
chabahar_cor_eco1 (1.2), group         cells  mW
=====================================  =====  =======
16 tiles at 5.512 mW                      16  88.192
four SRAMs (3 mW each by the
specification, 3.0 mW each by Liberty)     4  23.990
clock network                            559   2.342
level counter segments                 1,600   2.065
combinational logic                    9,390   0.497
hold buffers                           5,367   0.452
repair buffers and logic               2,084   0.340
other registers                        2,790   1.848
total                                          119.738
=====================================  =====  =======

The activity of the workload (from the sign-off runs' activity files):
the tile's shadow gates pulse in 0.489 of the cycles; a sum's bit 4
toggles in 0.27 of the cycles, bit 5 in 0.136 and bit 6 in 0.07; the
SRAMs' chip enables are high in 0.10 to 0.11 of the cycles while each
macro's Liberty charges 2.69 pJ for every clock edge; a level counter's
bit 0 toggles in 0.25 of the cycles and its upper segments almost never.
Leakage is 0.007 mW a tile and 0.55 mW at the top, so threshold swaps
would recover nothing. The plan's table gives what each change was
predicted to save from these figures.

Tries
-----

The tile (sign-off power, workload, TT; slack from sign-off):

=====  ==========================================  ========  =========  ========
try    change                                      power mW  setup SS   hold FF
=====  ==========================================  ========  =========  ========
1.2    release 1.2's tile                          5.512     +28.3      +9.2
1      gated RTL (sums split at four low bits),    4.945     --         --
       the core sized from the cell area
2      1.1's core held (816 sites by 165 rows);    4.680     +36.3      +8.0
       root buffers behind gates of 16 flops or
       fewer removed at the tree
3      sums split at five low bits                 4.555     +37.2      +8.7
=====  ==========================================  ========  =========  ========

Try 1 sized the tile's core from its cell area, as in 1.0, which gave a
48.33 um die; the top built round it came to 245 x 293 um, outside 1.1's
floorplan, and its global route stopped with GRT-0080. The tile's core is
now fixed at 1.1's 816 sites by 165 rows (``CORE_SIZE``), and the
floorplan and SLVT checks hold it there (utilization bound 85%). Try 1's
clock tree report showed a root buffer (BUFx12f) behind each of the 64
sum gates, 2.3 uW each, more than the rarely clocked flops behind it;
try 2 removes the root buffers behind gates of 16 flops or fewer after
the tree (flow/gated_roots.tcl), so each sum gate drives its flops. The
plan's flop-clock count (R5-4 of the review) favoured five low bits over
four, and a low flop also switches its data nearly every cycle, so try 3
built and measured both: five low bits save 0.125 mW a tile (2.0 mW at
the top) with setup and hold no worse, and are kept.

The top:

- The SRAM clock gate first stood behind a copy buffer of the tree net,
  as ICGx1: the macro's 25 fF pin took 188 ps through the gate at SS and
  the SRAM lead fell to 2 ps. The gate is now an ICGx5 placed beside the
  macro's clock pin and hung on the register tree net that brings the
  pin closest to the 50 ps lead; the clock tree step reports 56.6 to
  59.4 ps through the gates, and the routed lead at SS is 44.9 ps (the
  SRAM pins' mean 385.4 ps against the top registers' 430.3 ps, clock
  report of the routed top).
- Removing the root buffers behind the level counters' gates, as in the
  tile, put the strip's register arrivals 70 ps later and left 193 ps of
  hold misses after the tree. The top keeps those root buffers.

Release 1.3 at 82aad06
----------------------

A fresh clone with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--record``: both levels rebuilt to GDS and hand-off views,
every own check, and both sign-off runs: 21 steps passed, 0 failed. The
steps' lines::

    PASS tile_handoff (65 s)
    PASS tile_signoff (2095 s): SIGNOFF PASS cor_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS top_handoff (334 s)
    PASS tile_floorplan_check (3 s)
    PASS top_floorplan_check (5 s)
    PASS check-bump-sources (3 s)
    PASS check-pairs (4 s)
    PASS check-slvt (2 s)
    PASS check-clock (20 s)
    PASS check-flat (23 s)
    PASS check-handoff (15 s)
    PASS check-abstract (1 s)
    PASS check-scan (5 s)
    PASS check-xprop (1 s)
    PASS check-dropped-count (21 s)
    PASS check-gates (12 s)
    PASS check-gates-xprop (3 s)
    PASS check-markers-selftest (1 s)
    PASS check-floorplan-selftest (32 s)
    PASS check-selftest (208 s)
    PASS top_signoff (4058 s): SIGNOFF PASS chabahar_cor: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    21 passed, 0 failed

The clone lay beside the project's usual folder, so both lock checks
compared the locked files. The routed DEFs and GDS files of both levels
equal, byte for byte, those of the build on which the tries and the
pictures were made, and the own checks printed the same figures. The
sign-off figures that the run wrote to runs/signoff.csv::

    cor_tile      power_mw=4.5546 setup_slack_ns=0.037218 hold_slack_ns=0.008681 cell_area_um2=1609.7 synth_cells=9728 wire_length_um=24457
    chabahar_cor  power_mw=92.142 setup_slack_ns=0.10924 hold_slack_ns=0.012129 cell_area_um2=3139.8 synth_cells=14080 wire_length_um=1.6478e+05

The goals: ``power_mw`` 92.142 against at most 101.8, and
``hold_slack_func_FF_ns`` +0.0121 (top) and +0.0087 (tile) against at
least 0.0075 (sign-off ``goals``, 4 of 4 and 2 of 2 passed).

Release runs
~~~~~~~~~~~~

Each level was then given ``signoff run signoff/LEVEL.toml --release
--out build/signoff/LEVEL.release`` at 82aad06 on the build of the clean
run (the top's with ``-D outline=1.1`` and 8 jobs): the tile's while the
top's whole run went on, the top's after it, once its figures were in
runs/signoff.csv. A release runs every check, compares the figures with
runs/signoff.csv (record) and counts only the design's own bench:

==============  =============================================================
level           verdict
==============  =============================================================
cor_tile        SIGNOFF PASS cor_tile: 28 passed; not applicable: frozen,
                macros, antenna, rebuilt, levels, faults (release; record
                16 of 16; mutants 30 of 30 and 20 of 20; lines and
                branches 100%)
chabahar_cor    SIGNOFF PASS chabahar_cor: 30 passed; not applicable:
                frozen, antenna, rebuilt, faults (release; record 17 of
                17; mutants 27 of 30 and 20 of 20, survivors 0, 13 and
                20 listed; lines 99.5%, branches 98.9%)
==============  =============================================================

Both release reports say ``"release": true``.

Power by group after the change (``make power-groups`` against the 1.2
runs above):

===============================  ============  =========  ===========  ========  =========
cor_tile group                   cells before  mW before  cells after  mW after  change mW
===============================  ============  =========  ===========  ========  =========
combinational logic                     6,541      1.474        7,251     1.319     -0.155
clock network                             145      1.066          175     0.883     -0.183
shadow registers                        1,024      1.038        1,024     1.039     +0.001
sum registers (both parts)                960      1.453          --        --      -1.453
low sum bits (both parts)                 --         --           320     0.649     +0.649
high sum bits (both parts)                --         --           640     0.163     +0.163
X tap registers                           160      0.312          160     0.303     -0.009
repair buffers and logic                  235      0.055          404     0.081     +0.026
hold buffers                              226      0.035          320     0.042     +0.007
other registers                            40      0.079           40     0.076     -0.003
total                                              5.512                  4.555     -0.958
===============================  ============  =========  ===========  ========  =========

=====================================  ============  =========  ===========  ========  =========
chabahar_cor group                     cells before  mW before  cells after  mW after  change mW
=====================================  ============  =========  ===========  ========  =========
16 tiles                                         16     88.192           16    72.880    -15.312
four SRAMs                                        4     23.990            4    13.765    -10.225
clock network                                   559      2.342          820     2.174     -0.168
level counter segments                        1,600      2.065        1,600     0.251     -1.814
combinational logic                           9,390      0.497        9,252     0.522     +0.024
hold buffers                                  5,367      0.452        4,474     0.410     -0.042
repair buffers and logic                      2,084      0.340        1,700     0.306     -0.034
other registers                               2,790      1.848        2,790     1.839     -0.009
total                                                  119.738                 92.149    -27.589
=====================================  ============  =========  ===========  ========  =========

The top's groups add up to 92.149 mW against sign-off's 92.142 mW (each
tile counted at its run's 4.5546 mW, rounded to 4.555 in the script);
the rows are rounded to the microwatt, so their sums may differ from the
totals by a few of them.
Duty of the new gated clocks over the workload (pulses a cycle):

================================  =====  ======================
gate                              count  duty (mean, range)
================================  =====  ======================
lag shadow gates (as 1.2)            32  0.489 each
lag high sum bits, real              32  0.137 (0.129 to 0.242)
lag high sum bits, imaginary         32  0.130 (0.001 to 0.139)
SRAM clocks                           4  0.109, 0.109, 0.102,
                                         0.102
level counter segments              192  0.085 (0.002 to 0.424)
level counter snapshots (as 1.2)     24  0.0001
================================  =====  ======================

The SRAMs save 10.2 mW as predicted. The 16 tiles save 15.3 mW (0.96 mW
each): the sums' clocks 0.64 mW, the tile's clock tree 0.18 mW (a third
of its root buffers gone) and the logic 0.16 mW. The level counters save
1.8 mW against 1.7 predicted. The clock network of the top gains 261
cells (the counters' 192 gates and their root buffers) and still draws
0.17 mW less, because the gated branches switch so rarely.

Before and after
----------------

1.2 figures are from its clean run at c894714 (runs record "Release 1.2:
ECO 1, dropped integrations and the overrun interrupt") and, for power by
group, from the rebuild above; 1.3 figures from the clean run at 82aad06.
Slack in ps. Figures marked *estimate* rest on the SRAM's typical-only
view.

======================================  ======================  ======================
figure                                  1.2 (c894714)           1.3 (82aad06)
======================================  ======================  ======================
top power, workload (TT), *estimate*    119.74 mW               92.14 mW (goal 101.8)
tile power, workload (TT)               5.512 mW                4.555 mW
tile clock network power                1.066 mW                0.883 mW
top clock network power (own)           2.342 mW                2.174 mW
top setup SS / TT / FF                  +130.6 / +233.2 /       +109.2 / +208.3 /
                                        +290.0                  +264.7
top hold SS / TT / FF                   +34.3 / +21.4 / +11.7   +25.8 / +16.8 / +12.1
tile setup SS / TT / FF                 +28.3 / +289.7 /        +37.2 / +170.6 /
                                        +429.7                  +205.6
tile hold SS / TT / FF                  +27.5 / +16.4 / +9.2    +20.9 / +14.7 / +8.7
tile cells synthesized, cell area       8,760, 1,533.7 um2      9,728, 1,609.7 um2
tile utilization, routed                78.7%                   82.6%
top cells synthesized, own cell area    14,439, 3,145.3 um2     14,080, 3,139.8 um2
tile repair and hold buffers            235 and 226             274 (and 130 repair
(power groups)                                                  gates) and 320
top repair and hold buffers             1,363 (and 721 repair   1,300 (and 400 repair
(power groups)                          gates) and 5,367        gates) and 4,474
tile / top clock network cells          145 / 559               175 / 820
wirelength, tile / top                  23,282 / 172,672 um     24,457 / 164,778 um
static drop, tile VDD / VSS             0.220% / 0.246%         0.236% / 0.236%
static drop, top VDD / VSS, *estimate*  1.318% / 2.008%         1.197% / 1.441%
core_clk skew SS / FF                   41.7 / 30.1 ps          73.8 / 40.6 ps
insertion core / axi, SS                436.8 / 442.2 ps        451.2 / 455.8 ps
SRAM clock lead, SS                     25.1 ps                 44.9 ps
tile clock slew at a register, TT       --                      59.7 ps (limit 60)
flat worst setup SS, hold FF            +119.9, +21.5 ps        +111.6, +31.8 ps
model error, setup / hold               -3.2 to +0.1 /          -3.3 to -1.0 /
                                        -14.7 to -3.8 ps        -21.8 to -3.4 ps
scan chains 4 to 7                      1,410, 1,425, 1,410,    1,415, 1,415, 1,415,
                                        139                     139
SLVT share                              6.53%                   2.29%
coverage lines, branches (top)          99.5%, 98.9%            99.5%, 98.9%
coverage lines, branches (tile)         100%, 100%              100%, 100%
mutants, top (all, control)             30/30, 20/20            27/30, 20/20 (bars 26
                                                                and 14)
mutants, tile (all, control)            30/30, 20/20 (15/20     30/30, 20/20 (at a release
                                                                too)
                                        at a release)
top drc windows checked                 129 of 644              129 of 644
======================================  ======================  ======================

Most of the tile's saving is in the sums (-0.64 mW) and the tile's own
clock tree (-0.18 mW). The tile's synthesized cells grow 11% and its
routed utilization from 78.7% to 82.6% with the 64 sum gates and the
carry logic of the split. Its worst setup path at SS now runs from the
Y registers through a product and the low bits into a high sum bit
(``y_local[5]`` to ``g_lag[13].u_lag.high_re[9]``, +37.2 ps); at TT and
FF the worst paths are the output ports (``y_out``, ``ctl_out``,
``x_out``), whose budgets count from the tile's mean clock arrival, now
15 to 23 ps later than 1.2's. The top's worst setup path at SS, as in
1.2, is a scan-in port into a tile (``u_tile_0_0/scan_in[0]``), whose
budget also counts from the mean arrival. Hold stays above the goal at
both levels. The top's static drop falls with its power. The skew of
``core_clk`` grows from 41.7 to 73.8 ps at SS: the SRAM pins now lead
the registers by 44.9 ps instead of 25.1 (nearer the 50 ps aim), and
the level counters' registers behind their gates are the latest sinks
(451.2 ps). The SLVT share falls from 6.53% to 2.29%.

What failed or went unchecked
-----------------------------

- The SRAM has a typical view only, so the top's power, its static drop
  and its paths through the SRAMs are estimates, as in every release.
  Each SRAM counts with the 3 mW that the specification adds whatever
  its activity; the gates save only the Liberty clock-pin energy.
- The power comes from activity without cell delays, so glitch power is
  left out at both levels.
- The SRAM saving rests on the workload's short integrations (duty about
  0.1). At nine windows or more the duty is about 0.26 and the four SRAMs
  save about 8.4 mW instead of 10.2 (review R5-5); the block would then
  draw about 94 mW, still under the goal. This was computed, not run.
- The shadow registers (1.04 mW a tile) were left as they were: the
  tile's figure comes from row 0's tile, which shifts every byte of its
  column, so gating the northern rows' shifts would not show in it.
- At the top the root buffers behind the level counters' gates stay
  (their removal left 193 ps of hold misses); the top's clock network
  therefore keeps 192 such buffers.
- The tile's slowest clock edge, at a sum flop driven straight from its
  gate, is 59.7 ps at TT against the kit's limit of 60 ps: sign-off
  passes it, with 0.3 ps to spare.
- The top's slow timing model carries a ``minimum_period`` of 985.2 ps
  on ``clk`` (1.2: 943.3 ps), which the project has not traced; the
  timer's own minimum period on the slow hand-off views is 745.7 ps
  between registers and 831.3 ps with port paths (doc/integration.rst).
- Three of the top's 30 drawn mutants survive the main bench, at a
  release too (27 of 30 against the bar of 26): the last segment's gate
  enable of one level counter (counter 50's carry stuck at 0), and two
  changes to a last segment's increment. The main bench never counts
  2^18 samples in an integration, so no test of the top reaches them.
  The level counter bench (``make check-gates``, run ``carry_18_bits``)
  takes all 64 counters past 2^18 and fails on copies of the RTL made by
  hand with each of the three changes (the two increment changes put on
  counter 50, since sign-off's list does not name their counter), for
  example ``COUNT of stream 6 re code 2 segment 2: 5, not 1``; sign-off's
  mutant runs cannot
  use it, since it builds the counters alone while the mutants live in
  the top's flattened design. The clean run at 82aad06 still listed the
  SRAM gate and level counter benches as extra benches of the top, where
  they caught none of these and took most of the mutant runs' time; the
  next commit removed them from the top's configuration (they stay in
  ``make check-gates``).
- Sign-off's drc again ran on 129 of the top's 644 windows; the other
  windows were not checked by it. The router's own final check leaves
  272 end-of-line markers where the notch-edge pins meet the notch, as
  in 1.1 and 1.2; sign-off's routing check passes.
- Release 1.2 was rebuilt here only to its layouts and sign-off's power
  check (5.5121 and 31.545 mW, its release run's figures); 1.0 and 1.1
  were not rebuilt in this release. ``OUTLINE=1.0`` at head, which puts
  1.3's RTL into 1.0's outline, was not tried.
