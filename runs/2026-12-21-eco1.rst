Release 1.2: ECO 1, dropped integrations and the overrun interrupt
==================================================================

Release 1.2 adds ``DROPPED`` (0x018) and ``CTRL.OVERRUN_IRQ_EN`` as a
functional ECO on the routed top of release 1.1. The RTL, constraints and
flow of 1.1 are untouched: the change is eco/rtl.patch and eco/bench.patch
on a copy of the sources, and the ECO level ``chabahar_cor_eco1``
(flow/eco.tcl, flow/eco_final.tcl, scripts/eco_patch.py) on a copy of the
routed top. The implementation plan ("ECO 1") gives the method and the
targets, the specification the register and the interrupt, and the design
review the fresh review's findings R4-1 to R4-12.

Commits: the ECO level, the specification and the plan 254560c; the
bench, the review and the ECO's own checks 2719ed5; the closure (hold
chains, the ECO's hold margin) c894714, at which the clean run below was
made; the CI step's check list 4b9d386 (CI only).

Finding the patch
-----------------

The netlists are compared by simulation on random patterns of every
register, port and macro output. At 512 uniform patterns the comparison
found only ``irq`` changed: the new read word of ``s_axi_rdata`` shows only
when ``read_addr`` is 6, one pattern in 2,048. At 65,536 patterns, a
quarter of them with one bit in eight high and a quarter with one in eight
low, it found all 17 changed registers (``irq``, ``s_axi_rdata[15:0]``)
and the 17 new ones. On 1.1's own netlist against its routed top it finds
none, and on the ECO's final netlist against the resynthesized one none.

The first layout failed sign-off's equivalence on ``dropped[15:0]``::

    FAIL  equiv        5 of 6 items passed, 173 s
            fail registers: 16 of 4390 registers' next states differ from the synthesised netlist: u_integration_ctrl.dropped[0], ...

The counter's enable (a boundary, a drop and a count below 0xFFFF) is 0 on
every pattern, and it had been matched to a net of the routed top that is
0 on every pattern too. Constant nets now match only a net driven by the
same function of matching inputs, and otherwise their cone is copied. A
try that refused every net with fewer than 256 ones or zeros copied 170
cells instead of 163 and left the read paths 409 ps short at SS before
repair, so only constant nets are held back. Equivalence has passed on
every layout since.

The next layout failed sign-off's electrical check::

    FAIL  electrical   12 of 13 items passed, 389 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axi_wdata[3]

A copied gate of the enable's write logic read the port's own net. An
input port's net now comes last among the nets with its values.

Hold buffers
------------

The old read mux carried hold buffers on the paths from the SRAM read
register into ``s_axi_rdata``, and the sweep took them with it. The
copied read mux sits on paths that cross from ``core_clk`` to ``axi_clk``
with one core period and are tight on setup and on hold at once. With the
top's hold margin of 6 ps the final stage's repair added 176 to 192 hold
buffers for 16 endpoints that missed by under 1 ps, after its setup repair
had swapped cells on the same paths to faster flavours, and cells added
came to 378 against the goal of 360. The kit's hold cells, freed for the
ECO's repair alone, made it worse (294 cells). Two changes brought it to
254: the copied cones read the end of a hold chain that fed the old cones
(and of an input port's chain), so those chains keep their loads, and the
ECO's timing repair keeps 2 ps of hold in hand. Sign-off's hold at FF on
that layout was +11.7 ps, on the same worst path as 1.1's
(``write_data[57]`` to ``write_data[53]`` in the accumulator).

The clean run
-------------

``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone at c894714
with an empty build folder rebuilt the tile, release 1.1's top and the
ECO's top to GDS and hand-off views and ran every step: 29 passed, 0
failed. The steps' last lines::

    PASS tile_signoff (1549 s): SIGNOFF PASS cor_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    PASS eco_check-eco-start (1 s)
    PASS eco_check-eco-frozen (3 s)
    PASS eco_check-eco-count (14 s)
    PASS top_signoff (2958 s): SIGNOFF PASS chabahar_cor: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS eco_signoff (3017 s): SIGNOFF PASS chabahar_cor_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    29 passed, 0 failed

The tile's lock check had nothing to compare in that clone, which lay
outside the project's usual folder; the release runs below, from the same
clone with the lock in place, checked it. The tile's DEF, 1.1's top's
DEF and its routed netlist equal those of 1.1's clean run at 138c2d5
(``check-eco-start``), and the ECO's final DEF equals that of the trial
run that set the goals' figures, so the flow repeats exactly.

The release run of each configuration at the same commit, from the same
clone and build, with record, lock and mutants compared against the bars
(the tile's five shadow-gate mutants survive at a release, as in 1.1)::

    SIGNOFF PASS cor_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS chabahar_cor: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS chabahar_cor_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The ECO's own figures (sign-off ``frozen`` and ``goals``, and
``scripts/eco_layers.py`` on the two DEFs)::

    PASS  frozen       7 of 7 items passed, 116 s
            note: placement: frozen.except allows 176 changes
            note: clock_tree: frozen.except allows 17 changes
    PASS  goals        5 of 5 items passed, 0 s
    nets routed again or new: 1418, nets removed: 166
    metal layers of their wires: M1 (1418 nets), M2 (1418 nets), M3 (1402 nets), M4 (1178 nets), M5 (865 nets), M6 (666 nets), M7 (446 nets)
    cells added 254, removed 166, resized 68 (fill, taps and decaps left out)

M1 appears only as the first layer of the vias onto the cells' pins;
signal wires run on M2 to M7, and M8, M9 and the supply grid are
untouched. Of the 254 added cells, 163 are the copied cones, 17 the new
flops and 74 the timing ECO's (73 hold buffers and one buffer of the
design repair). The new cells
sit in the south strip between the second and third SRAM, by the AXI
slave (doc/figures/chabahar_cor_eco1_cells.png).

Release 1.1 against release 1.2, both from this run:

======================================  ==================  ==================
figure                                  1.1 (chabahar_cor)  1.2 (ECO 1)
======================================  ==================  ==================
cells added, removed, resized, moved    --                  254, 166, 68, 10
                                                            (goals 360 and 20)
nets routed again (sign-off)            --                  1,576
layers touched                          --                  base layers under
                                                            the new cells, M2
                                                            to M7
synthesized cells, registers            14,305, 4,373       14,439, 4,390
placed cells, cell area                 21,865, 3,132.3     21,953, 3,145.3
                                        um2                 um2
setup SS / TT / FF, ps                  +160.6 / +251.8 /   +130.6 / +233.2 /
                                        +292.3              +290.0
hold SS / TT / FF, ps                   +34.8 / +21.1 /     +34.3 / +21.4 /
                                        +11.6               +11.7
setup through the new logic, SS         --                  +347.4 (an AXI
                                                            write into the
                                                            enable), +357.2
                                                            (DROPPED into the
                                                            read data)
power over the workload, *estimate*     119.69 mW           119.74 mW
static drop VDD / VSS, *estimate*       1.316% / 2.005%     1.318% / 2.008%
wirelength                              166,729 um          172,672 um
vias                                    196,900             204,790
scan chains 4 to 7                      1,409, 1,410,       1,410, 1,425,
                                        1,410, 138          1,410, 139
core_clk skew SS / FF                   39.7 / 28.5 ps      41.7 / 30.1 ps
insertion core / axi, SS                434.1 / 435.8 ps    436.8 / 442.2 ps
flat worst setup SS, hold FF            +173.5, +21.1 ps    +119.9, +21.5 ps
SLVT share                              6.54%               6.53%
coverage lines, branches                99.5%, 98.8%        99.5%, 98.9%
mutants                                 30/30, 20/20        30/30, 20/20
======================================  ==================  ==================

The worst setup path at SS in both is a scan-in port into the level
counters (``scan_in[4]`` to ``count[555]``), whose budget counts from the
register nearest the mean clock arrival. The 17 new flops moved that mean
and its reference register, which took 30 ps from this path; the new
logic's own paths have over 340 ps. The flat check's tile-to-top setup
falls from +173.5 to +119.9 ps for the same reason. Hold at FF is set by
the same kind of path as in 1.1 (``write_data[57]`` to ``write_data[53]``
in the accumulator), +11.7 ps against the ECO's goal of +7.5 ps.
Wirelength grows 3.6%, since the copied read mux sits away from some of
its sources and the hold buffers add their own wires.

What failed or went unchecked
-----------------------------

- Simulation proposes the patch and equivalence proves it. The
  comparison can miss a change that shows on no pattern; such a miss
  would fail sign-off's equivalence, as the first constant match did.
- The count's hold at 0xFFFF is checked only by the bench of the
  integration control alone (``make check-eco-count``); the top's bench
  cannot reach 65,535 drops, and sign-off's mutants drew none of the new
  lines.
- A clear of OVERRUN one core edge after a drop ends with OVERRUN low and
  the drop counted (review R4-1). The specification states it and tells
  software to read DROPPED after a clear; the design was not changed.
- The ECO adds no spare cells, so a later ECO again changes the base
  layers.
- Sign-off's drc again ran on part of the top's windows; the SRAM's
  typical-only view makes the top's power, drop and paths through the
  SRAMs estimates, as in 1.1.
- The ECO's own checks on the ECO's top ran in the clean run, except
  ``check-slvt``, which was added to them after it and ran by hand on
  that run's DEFs (6.53%).
