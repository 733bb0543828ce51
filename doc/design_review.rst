Design review
=============

The architecture plan was reviewed before design work by reviewers who had
no part in it and were given only the requirements and the plan. Each
finding below came with a failing case, and the plan was changed to carry
every fix. The last column names the bench run (``+test=...``) or the
flow and sign-off step that covers the finding. The status of each of
those runs is kept in the README and in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - 16 dumps per integration: the counts were copied at the boundary,
       but the buffer flipped about 520 cycles later, so counts read in
       that gap belonged to the next integration. A strobe inside the
       window overwrote the snapshot the same way.
     - medium
     - The fate of an integration is decided at its boundary. Without a
       release the snapshot is not copied, the flip is skipped and
       OVERRUN is set, so buffer and counts stay matched (interface
       specification, "Buffers, release and overrun").
     - bench ``+test=dr1`` (counts read after the next boundary and
       before the next flip) and ``+test=dr1_strobe`` (the same with a
       strobe inside that window)
   * - DR-2
     - Core reset alone 600 cycles after a dump: the tiles kept their
       sums and lag taps, and the next dump entered the first buffer as
       the first dump of an integration. A dump that waited for the
       enable could wrap the 16-bit sums, and a strobe in the first
       cycle after reset was lost in the control hold.
     - high
     - The dump timer runs whenever the core is out of reset, the first
       window after a reset is never used, and a strobe inside the hold
       is applied at its end.
     - bench ``+test=dr2`` with its variants (strobe in the first cycle
       after reset, enable written 3,000 cycles after reset); the
       four-state reset simulation ``make check-xprop``
   * - DR-3
     - An AXI clock divided inside the block and held in reset left
       every AXI register without a clock edge at power-up, so RVALID,
       BVALID and irq kept power-up values.
     - high
     - ``axi_clk`` is a clock input divided by the chip, running
       through every reset. There is no divider in the block.
     - bench ``+test=dr3`` (both resets low for 20 cycles, each release
       order, protocol checker); the four-state reset simulation of the
       control outputs, ``make check-xprop``
   * - DR-4
     - N = 4 and a strobe every 4,096 cycles: each strobe abandoned the
       integration it should have ended, so no buffer ever flipped.
     - high
     - A strobe that names the scheduled end of the running integration
       changes nothing. Only a strobe that moves the phase abandons it.
     - bench ``+test=dr4`` (strobes every N x 1,024 cycles, N = 1 and
       4) and ``+test=dr4_offset`` (one strobe a cycle early, one a
       cycle late)
   * - DR-5
     - N = 1 flips every 1,024 core cycles, but a full read takes 1,088
       AXI reads, so every pass was torn.
     - medium
     - On overrun the flip is skipped, so the buffer being read stays
       whole at any N. The specification states the read rate and the
       shortest integration (N = 9) that delivers every result.
     - bench ``+test=dr5`` (N = 1 and N = 2 with the master at its
       stated rate)
   * - DR-6
     - With no cells in the channels, the nearest buffer to the clock
       pin of a row 3 tile was in the strip, about 200 um away on M7,
       giving about 100 ps of slew against the kit's 60 ps limit.
     - high
     - Reserved 10 x 10 um clock buffer sites at the channel crossings.
       The channels hold no other cells.
     - floorplan check in CI (distance from a legal buffer site to each
       tile clock pin); top sign-off timing after the clock tree
       (clock_slew_ps, clock_latency_ns)
   * - DR-7
     - irq and the AXI ready signals driven from core registers missed
       the 940 ps output budget by 27 ps before clock-to-output.
     - medium
     - Every AXI port and irq is driven and sampled only by ``axi_clk``
       registers in the AXI slave.
     - top sign-off timing in ``func`` at the slow corner on the irq and
       ready paths
   * - DR-8
     - Without stated supply sources the top's IR share rested on an
       unstated bump pitch. A mirrored SRAM pair at about 2.5 W/mm2
       reads 2.1% with pad-area sources and 4.3% with point sources.
     - medium
     - Bumps at a 50 um pitch per rail, VDD and VSS alternating,
       modelled as points spread over each pad. The 3% limit is split
       0.5% tile and 2.5% top.
     - top sign-off ``ir`` with ``power.sources`` at those bumps and
       3 mW on each SRAM; the bump model in the integration notes
   * - DR-9
     - fakeram_256x64 has every signal pin on its west 42 um side, so a
       pin-side check written from the plan would fail on the kit's LEF.
     - low
     - The macros stand upright, mirrored in pairs, pin sides facing
       each other across the LTA logic, with room for hold buffers.
     - floorplan check in CI of macro orientation and pin sides against
       the kit's LEF

Later findings
--------------

These came from the bench, the sign-off command and the project's own
checks during implementation, not from a review. Each changed the
specification or the RTL, and none has had an outside review like the
plan's.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L-1
     - A BUFFER read needs an SRAM access in the core clock domain, one
       ``axi_clk`` cycle more than the specification first allowed, so a
       full read took 4,288 cycles against the stated 3,264.
     - low
     - The specification gives BUFFER reads four cycles and states the
       shortest integration read whole at the full rate as N = 9.
     - bench ``+test=workload`` and ``+test=dr5`` (full-rate read check)
   * - L-2
     - The core reset synchronizer's output reached the AXI slave's
       ready flops untimed, so an asynchronous core reset could make them
       metastable (sign-off crossing check on the placed top).
     - medium
     - The slave takes the core reset through a synchronizer of its own
       clock.
     - sign-off ``crossings`` on the top; bench ``+test=resets``
   * - L-3
     - Synthesis built the reset synchronizers' test bypass with a
       redundant term, so ``rst_n`` reached every synchronously reset
       register with ``test_mode`` low.
     - medium
     - The bypass select is built from kit cells (an inverter and an
       AO22).
     - sign-off ``crossings`` on the top
   * - L-4
     - The AXI write response's error bit had no reset and was unknown
       after reset until the first write.
     - low
     - The bit is reset with the AXI reset.
     - ``make check-xprop``

Second review of the plan
-------------------------

Five cases were raised by a second reading of the plan and the
requirements, without running anything. Each was checked against the
design as it stood by a directed bench case; the outcome column says
whether the design changed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - id
     - case
     - outcome
     - resolution
     - covered by
   * - R2-1
     - A strobe about 100 cycles after a kept integration's end moves a
       dump into the readout of that integration's last window; if the
       dump overwrote the shadow registers, the kept result would lose
       most of its last window.
     - already handled
     - A dump that lands inside a readout restarts the tile sums but
       neither reloads the shadow registers nor starts a readout, so the
       kept result stays whole and flips; only the integration that
       started at the end is abandoned. The specification now says so
       for this case.
     - bench ``+test=dr4_offset`` (strobe 100 cycles after a kept end,
       whole 1,024-word read against the model)
   * - R2-2
     - The reset synchronizers' outputs fell asynchronously and fed
       synchronously reset registers, and through them logic of the
       other domain, so a reset edge close to a clock edge could leave
       registers metastable or reset on different edges.
     - fixed
     - Each reset pin is sampled as data by two-stage synchronizers of
       each clock that it resets, so every internal reset changes on its
       own clock edge. The specification gives the latencies and a
       minimum pulse of 16 core cycles.
     - sign-off ``crossings`` (synchronizer scheme on both pins); bench
       ``+test=resets``, ``+test=dr2``, ``+test=dr3``
   * - R2-3
     - One-cycle events between the clocks could be lost or seen twice
       depending on the phase of ``axi_clk`` at the core's edge 0.
     - already handled
     - Every core-to-AXI signal is a held level (READY drives ``irq``),
       and every AXI-to-core request is edge-detected in the core. The
       specification now states the rule. The bench releases the core
       reset on both ``axi_clk`` phases and moves the timer by odd
       amounts, and checks ``irq``, RELEASE and the results.
     - bench ``+test=dr2`` (reset released on the other phase, strobe in
       the hold, result delivered), ``+test=dr4_offset`` (timer moved by
       one cycle each way), ``+test=resets``
   * - R2-4
     - A core reset alone could assert between an accepted read and its
       data, and ``arready``, a register, was still high at the next
       ``axi_clk`` edge, so a second read could be accepted while the
       core was in reset.
     - fixed
     - The slave drops its readies when ``rst_n`` falls, finishes every
       accepted access that needs the core, and only then lets the core
       enter reset (``core_quiet``); an accepted read returns the value
       from before the reset. The specification lists the order.
     - bench ``+test=resets`` (back-to-back reads of SEQ while ``rst_n``
       falls, on both phases; seen to fail with the core entering reset
       at once) and the bench's protocol checker
   * - R2-5
     - A strobe seen inside the reset hold was applied at the end of the
       hold, so a chip whose reset had just ended named a later boundary
       than the others that saw the same strobe.
     - fixed
     - A strobe names e + STROBE wherever e lies, the hold included
       (e + STROBE always lies after the hold).
     - bench ``+test=dr2`` (strobe at edge 7 inside the hold; result
       starts at 7 + STROBE)

Findings on the closure and the hand-off
----------------------------------------

These were raised on what had landed, before the closure at one commit
and the hand-off. Each has a check that runs in ``make signoff`` or CI.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - id
     - case
     - outcome
     - resolution
     - covered by
   * - H-1
     - The top's abstract blocked each used layer over the die's
       bounding box, notch included, so the filter bank could not be
       placed in the notch and its 136 sample pins could not be reached.
     - fixed
     - The top's abstract gives its obstructions as the die's polygon
       cut into rectangles, with the notch left free; the integration
       notes give the notch's coordinates.
     - ``make check-abstract`` (fails on any shape in the notch; seen to
       fail on the bloated abstract, 20 of 318 shapes) and its self-test
   * - H-2
     - The flow's final check left out every router marker at the
       notch-edge pins, of any type, so a real short there would pass.
     - fixed
     - Only Short and Lef58SpacingEndOfLine markers count apart, one of
       each a notch-edge pin, on that pin's edge, layer and span.
     - ``make check-markers-selftest`` (a marker of another type, one
       moved off the edge, a second short and a port off the notch each
       fail the stage)
   * - H-3
     - The top's figures that rest on the SRAM's typical-only view (its
       timing through the macros, power and drop) were given as if
       measured at every corner.
     - fixed
     - README, run records and integration notes mark them as estimates.
     - no check; stated where each figure is given
   * - H-4
     - Mutant survivors argued equivalent without proof: at the top, a
       discarded readout written into the active buffer (5); at the tile,
       a lag's shadow clock gate enabled in every cycle (92, 94, 98, 107,
       108). Both waste power that the plan means to save.
     - better tests
     - The plan states the SRAM traffic and the shadow clocking. The
       bench counts each macro's writes a readout; a second build of it
       counts the shadow clock pulses cycle by cycle.
     - bench (SRAM writes, all runs); the tile's sign-off bench with
       SHADOW_COUNT (``+test=workload``, ``+test=dr4_offset``); each
       survivor caught in the mutant runs
   * - H-5
     - CI's tool check named the team's tools outside tools/.
     - fixed
     - The presence check stands in tools/ and CI calls it.
     - CI
   * - H-6
     - The shift clock was given as 10 MHz in the comments of both shift
       constraints and in the scan sections of the interface
       specification and the integration notes (874 us to load the longest
       chain). The constraints time shift at a 10,000 ps period, which is
       100 MHz, so a test engineer would shift ten times slower than the
       design allows.
     - fixed
     - The text says 100 MHz, and the longest chain loads in 87.4 us. No
       constraint changed.
     - sign-off's timing of the shift mode at 10,000 ps (``shift`` mode at
       every corner)

Review of the denser outline (release 1.1)
------------------------------------------

The changed plan (the tile at 75%, channels of 7.776 um, the strip sized
by its cells, the supply straps and bumps kept clear of the notch) was
given with the requirements alone to a reviewer who had not seen the
design. The reviewer worked the cases below through it and recomputed the
outline tables, and every figure of those tables was found to follow from
the stated rules. Findings R3-2, R3-5 and R3-7 were answered without a
change to the design, with the reason given. H-7 and H-8 were found while
the integration notes were measured from the routed 1.1 top.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - id
     - case
     - outcome
     - resolution
     - covered by
   * - R3-1
     - The plan put each M5 supply pair "midway between the pin fields of
       neighbouring columns". Read that way, the pair half way across the
       27 um between two fields repeats every 5.4 um and lands at 23.4 um
       in every tile, in the middle of the pin field (21.36 to 25.51 um).
     - fixed (text)
     - The flow centres each pair in the 1.25 um of its pitch that the
       field leaves free (centres at 26.136 um from a tile's west edge,
       less whole pitches), 0.47 um clear of the field. The plan now says
       so. Release 1.0's layout has 30 strap pieces across pin fields,
       which routed clean in its 10 um channels.
     - ``make check-floorplan`` on the top (fails on any M5 supply strap
       within 0.2 um of a pin field across the array; its self-test moves
       one strap into column 1's field); the top's routing
   * - R3-2
     - The row pitch (54.486 um) is no multiple of the 2.16 um row grid or
       the M4 track pitch, so the X pins of rows 1 to 3 stand 6 to 18 nm
       off the top's M4 tracks. Channels of 7.29 um between rows would
       give a 54.0 um row pitch.
     - no change
     - Release 1.0's row pitch (61.84 um) was off the grid in the same way.
       The top's track script gives each pair of partner pins a track of
       its own, so the hops run straight. Equal channels are kept.
     - ``make check-pairs`` (264 of 264 pairs at 0 dbu); the top's
       routing
   * - R3-3
     - With the bump grid centred, a VSS bump stood at (47.78, 40.23) um,
       2.2 um above the notch, so its 14 um pad reached over the filter
       bank.
     - fixed
     - The grid moves by the least half micron that keeps every bus of
       straps, with its pads, 1 um clear of the notch's edges and inside
       the die (9.0 um in x, 6.5 um in y). The floorplan stage stops if
       no such place exists.
     - the top's floorplan run (prints the grid's origin); sign-off's
       ``ir`` on the bumps so placed
   * - R3-4
     - The drop was said to be judged at the SRAM slots, at about
       2.5 W/mm2. The same tile on 2,159 um2 draws about that much too.
     - fixed (text)
     - The plan states the tiles' power density and that sign-off's drop
       analysis covers the whole die, each tile at its own power.
     - the top's sign-off ``ir``
   * - R3-5
     - The notch pin pitches (0.770 and 0.504 um in the plan then) are no whole number of
       tracks.
     - no change
     - The pitch spreads the pins. The pin placer snaps each one to a
       track, and the integration notes give the placed coordinates read
       from the routed top.
     - ``make check-floorplan`` (pin sides and layers); the top's routing
   * - R3-6
     - The requirements start the tiles at 60% utilization, and 1.1's
       default outline floorplans them at 75%.
     - clarified
     - Release 1.0 started at 60%. The plan derives the 75% of release
       1.1 from the routed 1.0 tile, and 1.0's outline still builds with
       ``OUTLINE=1.0``.
     - ``make check-floorplan`` (the plan's utilization for each outline)
   * - R3-7
     - In 1.0's outline the rings around the array are 10.368 um (west)
       and 10.80 um (south), over 10 um.
     - no change
     - The requirement bounds the channels between the tiles, which the
       floorplan check holds to 10 um. The rings come from rounding to
       the origin grids. In 1.1 they are 7.776 and 9.45 um.
     - ``make check-floorplan``
   * - R3-8
     - Figures in the plan: the tiles take 82.7% of the 1.1 width (not
       84%), the 1.1 core is 1,963 um2 in whole sites and rows (not
       1,962), and the pin field's centre (23.44 um) is near the middle of
       the edge, not in it.
     - fixed (text)
     - The plan's figures are corrected.
     - no check; recomputed by the reviewer
   * - R3-9
     - Chains 4 to 7 hold 4,367 scan flops, but the plan gave the top
       4,303 flops.
     - fixed (text)
     - 4,303 was the first synthesis's count. The plan now also gives the
       routed top's 4,373 flops (4,367 scan flops and six synchronizer
       flops).
     - ``make check-scan`` (chain lengths)
   * - H-7
     - On the routed 1.1 top a VSS strap on M7, and the M6 straps drawn on
       to it, stood 0.078 um from the notch's east edge, and an M5 strap
       0.49 um, where 1.0 kept every supply shape 1.0 um off the notch.
       A strap that fits in the die's margin beside the notch is laid
       there.
     - fixed
     - The first M7 strap east of the notch is centred 1.45 um from it, so
       the one before crosses the edge and is not laid. The notch's east
       edge moves by whole sites (55.89 to 55.35 um) until no M5 strap is
       within 1 um of it. Every layer now keeps 1.03 um or more.
     - the top's routed DEF, measured for the integration notes
       ("Placement beside the filter bank"); the router's check against
       the notch
   * - H-8
     - The top's sign-off configuration held the supply feed points of
       1.0's bumps, written in by hand. On the 1.1 die ten of them lay
       off the die, and the others on straps of their rail but not where
       the 1.1 bumps stand, so the drop analysis would have fed the grid
       at the wrong places.
     - fixed
     - Each outline has a generated list of feed points (``make
       bump-sources``), and the configuration includes the one of the
       outline built.
     - ``make check-bump-sources`` in ``make signoff`` (fails when the
       committed list is not the build's bumps; seen to fail on a moved
       and on a dropped point)

Review of ECO 1 (release 1.2)
-----------------------------

The changed specification (``DROPPED`` and ``CTRL.OVERRUN_IRQ_EN``) and
the ECO's plan were given with the requirements alone to a reviewer who
had not seen the design, the bench or the layout. The reviewer worked the
cases below through them cycle by cycle, on both phases of ``axi_clk``
against the core's edge 0, and found none of high severity. The cases
found sound are listed after the table. No finding changed the RTL: the
design already did what the sharper text now says, and the bench of the
ECO checks each case.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - id
     - case
     - outcome
     - resolution
     - covered by
   * - R4-1
     - A clear of OVERRUN acts at the first core edge that sees its
       request, a mid-cycle edge of ``axi_clk``. With edge 0 on one phase
       a drop at an ``axi_clk`` edge d is followed by the clear at d + 1:
       OVERRUN ends low and ``irq`` never shows that drop, though it is
       counted. On the other phase the two meet in one cycle and OVERRUN
       stays set.
     - medium; specified
     - The specification states both outcomes, says that which one
       happens near a boundary depends on the phase, so the order is
       free, and has software read DROPPED after a clear, since a higher
       count shows a drop that the clear may have hidden.
     - bench ``+test=dr5``: five clears from 5 cycles before to 4 after a
       drop, on both phases; every drop counted, OVERRUN set where the
       clear met the drop
   * - R4-2
     - ``axi_rst_n`` alone inside the last window of an integration of
       N = 1 with READY set. "Resets" said the running integration is
       abandoned at the next boundary; rule 1 completes it there and
       drops it.
     - medium; RTL and text fixed
     - An AXI reset clears THRESH while the core runs, so the integration
       that it reaches is abandoned at its next boundary, scheduled end
       or not (the first integration rule, and "Resets"). The RTL decides
       this ahead of completion.
     - bench ``+test=resets`` (the AXI reset over a scheduled end) and
       ``+test=axi_reset_fate`` (the edges of the rule)
   * - R4-3
     - "At the boundary" had no core edge, and a read had no sampling
       edge, so a bench could not judge a read of DROPPED near a drop or
       the time of ``irq``.
     - medium; text fixed
     - OVERRUN and DROPPED change together at core edge b + 1. A register
       read takes its value at the ``axi_clk`` edge that ends the cycle
       after its AR handshake (its data edge), and a read of DROPPED
       returns the old count when that edge is at or before b + 1.
     - bench ``+test=regs``: back-to-back reads of DROPPED across a drop,
       each against its data edge
   * - R4-4
     - The end of an AXI reset had no edge, so "an access in the first
       cycle after the reset" and "``irq`` stays low after the reset"
       could not be checked.
     - medium; text fixed
     - The slave leaves reset at the third ``axi_clk`` edge after
       ``axi_rst_n`` rises, when ``arready`` rises again, as it enters
       reset at the third edge after the pin falls.
     - bench ``+test=resets`` (the edge at which ``arready`` rises)
   * - R4-5
     - The row for a CTRL write of the enable, or a clear of OVERRUN while
       it is enabled, said that ``irq`` changes. With READY and IRQ_EN set
       it stays high.
     - low; text fixed
     - ``irq`` takes the value of its expression one ``axi_clk`` cycle
       after the write's ``bvalid`` rises.
     - bench ``+test=regs``: every pair of enables under each pair of
       sources, each change checked one cycle after ``bvalid``
   * - R4-6
     - "DROPPED changes only at a boundary" missed the core reset, which
       clears it.
     - low; text fixed
     - The crossing text adds the core reset, during which no read is
       accepted.
     - bench ``+test=resets`` (``rst_n`` alone in mid-count)
   * - R4-7
     - "AXI4-Lite behaviour" said that drops are counted in OVERRUN, a
       sticky bit.
     - low; text fixed
     - Drops set OVERRUN and are counted in DROPPED.
     - the specification's text
   * - R4-8
     - The plan locked every start cell while the timing ECO legalizes,
       and its exception list is written from the same run, so the target
       on moved cells could never fail.
     - low; target added
     - The timing ECO resizes start cells in place (no move) or shifts
       them by a site or two; each moved or removed start cell is listed
       by ``make eco-frozen`` and held to the layout by ``make
       check-eco-frozen``, and a goal bounds the moved cells at 20.
     - sign-off ``frozen`` and ``goals`` (``cells_moved``); ``make
       check-eco-frozen``, seen to fail on a list with a cell left out
       and with a name added
   * - R4-9
     - "Cells added" was not defined: counted by name over the DEFs it
       would take in the new fill, and counted over the patch alone it
       would miss the timing ECO's buffers.
     - low; text fixed
     - The plan defines it as the sign-off's count of instances that the
       routed top lacks, fill, taps and decaps left out, the timing ECO's
       buffers in and the swept cells not subtracted.
     - sign-off ``goals`` (``cells_added`` at most 360)
   * - R4-10
     - A new flop put into a chain before the follower of its sibling
       leaves the hold buffers of that hop in front of it, and its own hop
       to the follower, between leaves, could miss hold in shift mode.
     - low; answered
     - The flow's constraints leave ``scan_en`` free, so the final
       stage's hold repair times the new hops as data paths. Sign-off
       times shift mode at both corners.
     - sign-off ``slack`` in shift mode at FF
   * - R4-11
     - "A register of the same module on the same clock" could name a
       synchronizer flop, which is on no chain, or a flop behind a clock
       gate.
     - low; text fixed
     - A sibling is a scan flop whose clock pin the resynthesized netlist
       puts on the same clock net, gated or not, as the new flop's; the
       ECO script already chose so.
     - ``make check-scan`` on the ECO's top; sign-off ``crossings``
   * - R4-12
     - The plan gave no chain lengths after the ECO.
     - low; text fixed
     - The plan gives chains 4 to 7 after the ECO: 1,410, 1,425, 1,410
       and 139 flops.
     - ``make check-scan`` on the ECO's top (lengths 8,736 x 4, 1,410,
       1,425, 1,410, 139)

Found sound by the same review: a drop with OVERRUN already set is
counted and leaves OVERRUN set; at 0xFFFF further drops still set OVERRUN
and the count holds; ``rst_n`` alone in mid-count clears DROPPED and keeps
CTRL; ``axi_rst_n`` alone with OVERRUN set keeps OVERRUN and DROPPED and
clears the enable; the four pairs of enables follow the expression;
RELEASE at the fate boundary has exactly the two stated outcomes; no read
of DROPPED can be torn, since all its bits change at one core edge on a
timed path of one core period; DROPPED changes at most once in 1,024
core cycles; a write to 0x018 answers SLVERR as before; no chain mixes
the clocks; scan capture is unchanged; the plan's arithmetic (163 + 17,
2 x 180) holds; software at the full read rate still keeps every
integration of N >= 9 dumps. The count's hold at 0xFFFF needs 65,535
drops, too many for the top's bench, and is covered by ``make
check-eco-count``, a bench of the patched integration control alone (``make
check-dropped-count`` on the RTL since release 1.3).

Review of the power plan (release 1.3)
--------------------------------------

The power plan (the plan's "Clock gates" and "Power recovery in release
1.3") was given with the requirements and the specification alone to a
reviewer who had not seen the RTL, the benches or the layout. The
reviewer worked the cases below through them and recomputed the plan's
figures, and found none of high severity. No finding changed the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - id
     - case
     - outcome
     - resolution
     - covered by
   * - R5-1
     - The plan said the SRAM gate takes the place of a buffer and keeps
       a 50 ps lead, while the clocking section had the macro on a tree
       net up to a buffer's delay off its target (25 ps in 1.1). A gate
       in series moves the macro's edge later by its delay, which eats
       the lead that gives the SRAM inputs their hold.
     - medium; flow and text fixed
     - The gate (sized to ICGx5, since the pin takes 25 fF) stands beside
       the pin, and the tree step measures its delay (about 55 ps at SS)
       and picks the net one gate delay earlier. The routed lead is
       reported in the runs record.
     - the clock tree step's report (lead at SS and FF); sign-off
       ``slack``, ``clocks``; ``make check-clock``
   * - R5-2
     - A stray SRAM clock pulse changes no result, since the macro's
       chip enable gates it inside, so a gate stuck open would survive
       the main bench. Likewise a counter gate without its reset term
       changes nothing seen at the ports, since every integration
       restarts the counters.
     - medium; tests added
     - An SRAM gate bench counts every macro clock pulse against the
       chip enable, and a level counter bench every segment's and every
       snapshot gate's pulses, resets the counters in mid-count, then
       snapshots them, and takes every counter past 2^18 samples.
       ``make check-selftest`` runs both benches on copies with an SRAM
       gate held open, a segment gate without its reset term and a
       snapshot gate opened on a restart, and sees each fail. Sign-off's
       mutants, drawn in the top's flattened design, cannot reach these
       benches, which build one module each: a first configuration that
       listed them as extra benches of the top caught no mutant with
       them. Three mutants in the counters' last segments survive the
       main bench, which never counts 2^18 samples in an integration;
       the level counter bench fails on copies made by hand with the
       same changes (runs record).
     - ``make check-gates`` (in CI and ``make signoff``);
       ``make check-selftest``
   * - R5-3
     - The strip takes 196 new gates in a fixed outline whose denser
       trials in 1.1 left hold misses.
     - low; text fixed
     - The plan gives the strip's cells (about 2,520 um2, 41% of its
       rows). Hold repair closes on the routed top (runs record).
     - sign-off ``slack`` at FF; ``make check-flat``
   * - R5-4
     - By the plan's own clock counts five low bits (6.4 clocks a cycle)
       beat four (7.0), twelve times the margin claimed.
     - low; fixed
     - The claim is withdrawn. A low flop also switches its data in
       nearly every cycle, so the tile with five low bits was built and
       measured: 4.555 mW against 4.680 with four (runs record), and
       five are kept. The sum gate bench runs with five.
     - the runs record's try with five low bits
   * - R5-5
     - The SRAM saving holds only for the workload's short integrations:
       at nine or more windows the duty is about 0.26 and the saving
       about 8.4 mW.
     - low; text fixed
     - The plan gives the saving at long integrations too.
     - recomputed by the reviewer
   * - R5-6
     - The SRAM figures disagreed: 3 mW each is the specification's
       addition, and Liberty adds 3.0 mW of its own.
     - low; text fixed
     - The plan names both parts.
     - sign-off ``power`` (instances.tsv), ``make power-groups``
   * - R5-7
     - The root buffers behind the sum gates were given as measured in
       1.2, which had no sum gates.
     - low; text fixed
     - They are the first 1.3 try's finding, and the plan says so.
     - runs record
   * - R5-8
     - The counter saving could not be recomputed without the segments'
       widths and the gates' own power.
     - low; text fixed
     - The plan gives the widths (9, 9, 7) and the measured saving.
     - ``make power-groups``
   * - R5-9
     - Tile sums can wrap across a core reset (the tiles have no reset),
       though the specification said no tile sum can wrap.
     - low; text fixed
     - The specification limits the statement to a window, and says the
       window after a reset may hold wrapped, stale sums.
     - the tile gates bench's wrap run
   * - R5-10
     - The plan read the tile's density trials as falling from 80%,
       though 80% gave more slack (+11.1 ps) than 70%.
     - low; text fixed
     - The plan says the slack does not fall steadily and gives 1.3's
       fixed core and its bound.
     - ``make check-floorplan``, ``make check-slvt``

Found sound by the same review: a dump with a carry, with a borrow and
with neither leaves the high bits right, and +9 at low bits 15 and -9 at
low bits 0 carry and borrow by one; the split wraps at the 15-bit limits
exactly as the whole adder did; a dump inside a readout restarts the sums
and leaves the shadow gates open to the window's end; every row shifts
the whole window, which costs only power; each reset alone leaves every
new enable known, the tiles' sum enables from their first dump; in scan
shift every gate is open and the chain lengths are unchanged, and in
capture every enable comes from scan flops; an SRAM read, write and
back-to-back access see exactly the enable the macro samples; no enable
path can be shown to fail at 941 ps; the drop can only fall. Its total,
about 96 mW against the 101.8 mW goal, leaves room for its low findings.

Review of the spare cells, clock slew and timing models (release 1.4)
----------------------------------------------------------------------

The plan's "Spare cells", "Clocking" and "Resets and test", the model step
(``flow/views.tcl``) and the trace of the slow model's minimum period
were given with the requirements and the specification alone to a
reviewer who had not seen the RTL or the benches. The reviewer worked the
cases below on the first candidate layouts of 1.4 (20 strip sets of 18
spares at the top), with queries of their DEFs and spare lists, and a
trial mapping of the strip's own control logic onto the spare gate types.
The top's drop was not yet run then.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - id
     - case
     - outcome
     - resolution
     - covered by
   * - R6-1
     - ECO 1 rebuilt from the spares alone. The strip's own control logic
       (about 1,900 cells) took 3,240 gates of the six spare types, 1.7
       to 2.3 a cell, so ECO 1's 163 cells take 280 to 380 gates and its
       flops up to 34 more. The strip held 240.
     - high; flow and plan changed
     - The strip takes 30 sets of 21 spares, 450 gates with more NAND2,
       NOR2 and OAI22, and the plan sizes them from the mapping.
     - ``make spares`` (counts by type and set); the sets' placement in
       the place stage's log
   * - R6-2
     - Every spare flop at the top was on ``core_clk``, while ECO 1 added
       an ``axi_clk`` register.
     - high; flow changed
     - Two sets stand at the AXI slave with their four flops on
       ``axi_clk``.
     - ``make spares``; sign-off ``clocks`` (every clock pin on a tree)
   * - R6-3
     - Reach: from the integration control the 163rd nearest gate was
       82 um of wire away and the last strip gate 139 um, about 250 ps
       out and back at SS, and the read paths to ``s_axi_rdata`` have
       little setup in the router's timing.
     - medium; flow changed, open for a change near the read mux
     - Sets stand at the AXI slave's and the integration control's
       registers, and 30 sets halve the strip's spacing. A change on the
       read mux must keep its logic beside it and be timed at SS.
     - the metal-only ECO's own sign-off (not run in 1.4)
   * - R6-4
     - The plan said that the kit's flops have no reset, but the kit has
       a non-scan flop with asynchronous set and reset.
     - low; text fixed
     - The plan says that the scan flops have none, and what a used
       spare flop takes for its reset.
     - plan
   * - R6-5
     - A used spare flop is not scanned, and the loss was not stated.
     - low; text fixed
     - The plan states it (17 flops for an ECO of ECO 1's size, beside
       4,384 scan flops).
     - ``make check-scan`` lists the spare flops off the chains
   * - R6-6
     - The tile's core is at 85.2% after routing, while the plan still
       gave 1.3's 82.6%, and the bound holds after placement only.
     - low; text fixed
     - The plan gives both figures and the growth after placement.
     - ``make check-floorplan``; tile sign-off ``placement``
   * - R6-7
     - A model's minimum_period covers paths within one clock only. The
       top's tightest path in the router's timing runs from core_clk to
       axi_clk (level counters to ``s_axi_rdata``) and is in neither
       figure.
     - medium; noted
     - The integration notes state that the figures cover each clock's
       own paths, and give the crossing paths' slack from sign-off.
     - ``make check-handoff``; doc/integration.rst
   * - R6-8
     - The figures quoted to the review were older than the candidate
       build's, and the models come from the router's timing, which is
       more pessimistic than sign-off's (about 754 ps for the top's
       core_clk paths in a plain timing at SS).
     - low; text fixed
     - The runs record and the integration notes take the figures from
       the release build and say which timer makes the models. The
       fast top figure is set by the SRAM read, an estimate.
     - ``make check-handoff`` at the release commit
   * - R6-9
     - The model step disables every arc that a constant holds off
       through a side input, anywhere in the level, so a later gate of
       that kind would be dropped without notice. The models are for
       the functional mode only.
     - low; flow changed
     - The step stops when the arcs differ from those listed in the
       level's settings (``VIEW_HELD_ARCS``, the top's three reset
       selects). The integration notes say the models are functional.
     - the views stage
   * - R6-10
     - The 60 ps in the clock budget is sign-off's bar at TT, not the
       kit's limit (320 ps in its Liberty), and the 54 ps target named
       no corner.
     - low; text fixed
     - The budget table names sign-off's bar and TT for both figures.
     - sign-off ``clocks``
   * - R6-11
     - The tile's reach was a straight-line distance, while the spare
       query measures wire length.
     - low; text and report fixed
     - The plan and ``make spares`` give wire lengths (14.7 um at most
       to a set's centre).
     - ``make spares``
   * - R6-12
     - "Every register but the synchronizer flops is a scan flop" left
       out the spare flops.
     - low; text fixed
     - "Every functional register".
     - plan
   * - R6-13
     - The top's drop had not been run with the spares. The spares and
       ties draw about 60 uW, so no change is expected.
     - low
     - The release run's ``ir`` gives it.
     - top sign-off ``ir``

Found sound by the same review: every spare flop is on an ungated leaf,
and at FF its clock arrives within 33 ps (top) and 24 ps (tile) of the
earliest register within 20 um, so a path through one gate holds; no tie
net is shared between spares, every spare input is tied, and cutting one
spare's ties touches no other; an unused spare's outputs sit at a fixed
level; the local density around the tile's sets (93 to 99%) matches the
rest of its core (median 91%), the tightest global route cell next to a
set (59%) has no overflow, and the tile routes without a violation; the
tile's drop is 0.21% on VDD and 0.25% on VSS, its worst spare sees 0.8 mV
against 1.5 to 1.75 mV at the tile's worst cells, and the tile's spares
draw 11 uW; the set tables add up; the gated flops' clock pin slew with
``ICGx2`` is 33.3 ps at TT and 51.3 ps at SS; insertion is 452 ps at SS
against 595 ps and skew 41 ps (62 ps with the SRAM clock pins) against
100 ps.
