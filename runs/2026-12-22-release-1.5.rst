Release 1.5: COUNT at one edge and the AXI reset
================================================

Release 1.5 repairs two defects of release 1.4's top and lays the top out
again from its RTL. The tile is unchanged. Both defects sit in the top's
own logic.

COUNT was copied over three core edges. ``level_counters`` cut each
25-bit counter into segments of 9, 9 and 7 bits with registered carries,
so the bank took bits 8:0 at core edge b + 3, 17:9 at b + 4 and 24:18 at
b + 5. A read whose data edge fell between them returned new low bits
beside old high bits (the bench saw 0x530 where the counts were 0x400 and
0x130). Each segment now counts in the sample's own cycle when the
segments below it hold all ones, so a counter steps at one edge, and one
clock gate a stream copies all 25 bits of its eight counters at b + 3.
The 128 carry flops and the four stage flops went, and the snapshot gates
went from 24 to 8.

An AXI reset inside the last window of an integration delivered it with
the samples after the reset requantized at THRESH 0, because the fate
logic decided completion ahead of abandonment. The integration control
now takes the AXI slave's synchronized reset. An integration in progress
at any core edge at which the slave is held in reset, its start and end
boundaries included, is abandoned at its next boundary, scheduled end or
not. The hold starts two core edges before THRESH clears, which covers
the X samples up to b + 2 that the lags pair with the last Y samples.

A new layout was run rather than a metal-only change, because the
counter rewrite touches 1,600 counter flops' enables and removes 132
flops, far beyond the 714 spares. No ECO script or patch was written.

Commits: RTL and benches 54e7494, specification 61351e7, figures d2b0f05.

Tests
-----

Each new test fails on 1.4's RTL (the three changed files taken from
ec07e74) and passes now, with seeds 1 to 3:

==================  ==================================================  ===========================================
test                on 1.4's RTL                                        now
==================  ==================================================  ===========================================
``count_copy``      COUNT[1] read 0x530 at data edge b + 4, expected     old count whole to data edge b + 3, new
                    0x130 (old 0x400)                                    from b + 4, both phases
``axi_reset_fate``  SEQ read 2 and STATUS 0x1 after the reset in the    not delivered; kept when the hold starts
                    last window (expected 1 and 0x4)                     at b + 1 or later, and its data matches
``resets``          DROPPED 2 and STATUS 0x3 where the integration      abandoned, DROPPED unchanged
                    through the AXI reset is now abandoned
==================  ==================================================  ===========================================

Sign-off allows 12 bench runs, so the bench takes a list: ``resets,
axi_reset_fate`` and ``regs,count_copy`` run in one simulation each,
each test from both resets. The level counter bench follows the new
timing and checks every COUNT word each cycle against the last snapshot
or the one before, whole; on 1.4's counters it fails with mixed words
(for example 3 where the snapshot was 515 and the load before 414).

Clean run
---------

``make signoff SIGNOFF_FLAGS=--record`` at 61351e7 in a fresh clone with
an empty build::

    PASS tile_signoff (625 s): SIGNOFF PASS cor_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS check-selftest (156 s)
    PASS top_signoff (1550 s): SIGNOFF PASS chabahar_cor: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    21 passed, 0 failed

Own checks in that run::

    PASS check-clock slow: core_clk insertion 449.7 ps (limit 595), skew 87.1 ps (limit 100); axi_clk insertion 463.9 ps (limit 714), skew 12.4 ps (limit 100)
    PASS check-handoff slow: ... minimum period tile clk 913.2/941 ps, top clk 909.2/941 ps, top axi_clk 1713.1/1882 ps
    PASS check-scan: 8 of 8 chains shift, lengths 8736, 8736, 8736, 8736, 1371, 1371, 1372, 139
    PASS check-slvt: SLVT 1.68% of 194214 cells (16 x 10700 in the tiles, 23014 at the top), limit 28%

The core_clk skew at SS rose from 53.9 to 87.1 ps. It is set by one SRAM
clock pin (362.6 ps) against the latest register, a level counter flop
(449.7 ps); the top's registers alone span 42.9 ps. It is within the
100 ps limit and sign-off's hold holds, so it was left.

Release runs
~~~~~~~~~~~~

``signoff run signoff/cor_tile.toml --release`` at 61351e7 on that build:
``SIGNOFF PASS cor_tile: 28 passed``. The top's release run, started
beside the tile's, failed ``levels`` (no run of the tile had judged its
GDS while the tile's release run was writing) and ``record`` (it compared
with runs/signoff.csv before the recorded figures were committed). It
was run again alone at d2b0f05, the same layout; its verdict is in the
README. Mutants at a release, main bench only: 28 of 30 and 20 of 20;
the two survivors are in the level counters' top segment (a stuck step
into segment 2, and bit 2 of its increment), which only the level count
bench reaches.

Before and after
----------------

Slack in ps, SS setup and FF hold. *Estimate*: the SRAM has a typical
view only.

==============================  ==================  ==================
figure                          1.4 (ec07e74)       1.5 (61351e7)
==============================  ==================  ==================
top setup / hold                +142.8 / +10.9      +125.1 / +9.6
top power                       93.46 mW *est.*     93.16 mW *est.*
top's own cells                 5.71 mW             5.42 mW
top cells synthesized           14,080              13,942
top cell area                   3,333.0 um2         3,292.4 um2
wirelength, top                 171,155 um          166,094 um
drop VDD / VSS, top             0.900 / 1.228%      0.899 / 1.237%
top model min period, SS        876.5 ps            909.2 ps
register clock slew, top        33.2 / 23.9 / 20.0  31.3 / 25.9 / 24.5
  SS / TT / FF
core_clk skew, SS               53.9 ps             87.1 ps
chains 4 to 7                   1,415 x 3, 139      1,371, 1,371, 1,372, 139
mutants, make signoff           30/30, 20/20        30/30, 20/20
==============================  ==================  ==================

The worst setup path at SS now runs from ``scan_in[4]`` to the new
``u_integration_ctrl.reset_seen``'s scan input, the worst hold at FF
along the snapshot bank's scan path. The tile's figures equal 1.4's.

Not done: the flow's own timing of the new counter enables was read only
through sign-off's slack; drc ran on 129 of the top's 644 windows.
