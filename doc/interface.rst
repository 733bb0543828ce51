Chabahar-COR interface specification
=====================================

Chabahar-COR correlates four X antenna streams against four Y antenna
streams at every lag of a 32-lag window. Each sample component is
requantized to four levels, each of the sixteen (X, Y) pairs is correlated
by its own tile, and the lag sums are accumulated over an integration of
1 to 16,384 dumps of 1,024 cycles into a double-buffered store that
software reads over AXI4-Lite. Everything a user sees at the ports and
registers is defined here. The floorplan, clocking and budgets are in
the implementation plan.

Parameters
----------

========  =====  ==============================================
name      value  meaning
========  =====  ==============================================
LAGS      32     lags per tile (``cor_pkg::LAGS``, 24 to 32)
DUMP      1024   cycles in one dump window
HOLD      16     samples ignored after a core reset
STROBE    32     latency from a strobe to the dump that it names
READOUT   515    chain cycles per dump, 16 * LAGS + 3
========  =====  ==============================================

Ports
-----

=================  ===  ======  ========  ===========================================
port               dir  width   clock     function
=================  ===  ======  ========  ===========================================
``clk``            in   1       --        core clock, 1.0625 GHz
``rst_n``          in   1       async     core reset, active low
``axi_clk``        in   1       --        AXI clock, ``clk`` / 2, rising edges aligned
``axi_rst_n``      in   1       async     AXI reset, active low
``x_valid``        in   4       core_clk  X stream valid, one bit a stream
``x_re``           in   32      core_clk  X real parts, stream i in bits [8i+7:8i]
``x_im``           in   32      core_clk  X imaginary parts
``y_valid``        in   4       core_clk  Y stream valid
``y_re``           in   32      core_clk  Y real parts
``y_im``           in   32      core_clk  Y imaginary parts
``integ_strobe``   in   1       core_clk  integration strobe, rising edge
``s_axi_aw*``      in   13+1    axi_clk   ``awaddr[12:0]``, ``awvalid``; out ``awready``
``s_axi_w*``       in   32+4+1  axi_clk   ``wdata``, ``wstrb``, ``wvalid``; out ``wready``
``s_axi_b*``       out  2+1     axi_clk   ``bresp``, ``bvalid``; in ``bready``
``s_axi_ar*``      in   13+1    axi_clk   ``araddr[12:0]``, ``arvalid``; out ``arready``
``s_axi_r*``       out  32+2+1  axi_clk   ``rdata``, ``rresp``, ``rvalid``; in ``rready``
``irq``            out  1       axi_clk   result ready or data lost, active high level
``scan_en``        in   1       static    scan shift enable, low in functional mode
``test_mode``      in   1       static    bypasses the reset synchronizers, low in functional mode
``scan_in``        in   8       shift     scan chain inputs
``scan_out``       out  8       shift     scan chain outputs
=================  ===  ======  ========  ===========================================

Samples are 8-bit two's complement. Sample inputs have no backpressure.
``wstrb`` is ignored and every write is a full 32-bit write.

Cycles and sample indices
-------------------------

Core clock edges are counted from the first edge at which the core is out
of reset, which is edge 0. With ``test_mode`` low, ``rst_n`` is sampled by
a two-stage synchronizer and then by the core's reset register, so if
``rst_n`` rises between edges a - 1 and a, edge 0 is edge a + 3.

A sample captured by the input registers at edge e has index e. A sample
is valid when its ``x_valid`` or ``y_valid`` bit was high at capture and
e >= HOLD. Samples presented while the core is in reset are ignored.

Requantization
--------------

Each component v of a sample of stream i is compared with that stream's
threshold T (register ``THRESH[i]``, 8 bits, unsigned). The result is one
of four levels, coded in two bits {sign, magnitude}:

===================  =====  ====
condition            level  code
===================  =====  ====
v >= T               +3     01
0 <= v < T           +1     00
-T <= v < 0          -1     10
v < -T               -3     11
===================  =====  ====

With T = 0 only +3 and -3 occur, and with T >= 128 only +1 and -1 occur.
Streams 0 to 3 are X0 to X3 and streams 4 to 7 are Y0 to Y3.

A THRESH write applies from the sample captured at the core edge at which
its ``bvalid`` rises, and the clear by ``axi_rst_n`` from the sample
captured at its third ``axi_clk`` edge (see Resets). The lag sums of an
integration from s to its end e pair its Y samples with X samples from
s - LAGS - 2 to e + 2 (see Correlation), so a threshold that is to hold
for a whole integration is written at least LAGS + 3 samples before it
starts.

Correlation
-----------

Tile (r, c) correlates X antenna r with Y antenna c. Its lag slot k
(0 to LAGS - 1) measures lag l = k + c - r, so the tile covers lags
c - r to c - r + LAGS - 1. For a Y sample index n, its product is

    p(n) = X_r[n - l] * conj(Y_c[n])

where X and Y are the requantized complex levels (re + j im). The real
part is x.re * y.re + x.im * y.im and the imaginary part is
x.im * y.re - x.re * y.im, each within -18 to 18. A product counts only
when both samples are valid.

Dump windows
------------

Boundaries are Y sample indices. After a core reset the boundaries are
1024, 2048, 3072 and so on. A window runs from one boundary up to the
next, and its sums are the sums of p(n) over its Y indices, kept as 16-bit
signed values in the tiles. Every boundary dumps every tile, whether an
integration is running or not, so no tile sum can wrap within a window.
The window that ends at the first boundary after a reset holds stale sums,
which may have wrapped since the tiles have no reset, and is never used.

Integration
-----------

An integration starts at a boundary s and takes the next N complete
windows, where N = ``DUMPS`` + 1 is read when it starts. It ends at its
scheduled end s + N * 1024. Its result for each tile and lag slot is the
32-bit two's complement sum of its N window sums, real and imaginary
apart. Its level counts are, for each stream, component and level, the
number of valid samples whose index lies in [s, end).

The following rules are applied at every boundary b, in this order.
The boundary b uses CTRL, DUMPS and ``STATUS.READY`` as they stand after
core edge b.

1. If an integration is in progress and an AXI reset reached it (see
   Resets), it is abandoned, whatever b is.
2. If an integration is in progress and b is its scheduled end, it
   completes. Its fate is decided now: if ``STATUS.READY`` is low (the
   finished buffer has been released), it is kept, otherwise it is
   dropped and ``STATUS.OVERRUN`` is set.
3. If an integration is in progress and did not complete at b, it is
   abandoned when b was named by a strobe or ``CTRL.ENABLE`` is low.
4. If no integration is in progress after steps 1 to 3 and
   ``CTRL.ENABLE`` is high, a new one starts at b when ``CTRL.ALIGN`` is
   low, when b was named by a strobe, or when an integration completed at
   b.

An abandoned integration sets ``STATUS.ABANDONED``, and its partial sums
and counts are never delivered.

Software therefore enables the core and the first integration starts at
the next boundary, or with ``CTRL.ALIGN`` set at the next strobe's
boundary, and integrations then follow back to back.

Buffers, release and overrun
----------------------------

Two buffers hold integration results: the active one, which the
accumulator writes, and the finished one, which AXI reads. When an
integration is kept, the level counts are copied to the ``COUNT``
registers at core edge b + 3 of its end b, all bits of all 64 words at
once, and when its last window has been written into the
active buffer (within 600 cycles after the end) the buffers flip. At the
flip ``SEQ`` increments and ``STATUS.READY`` is set, which raises
``irq`` when ``CTRL.IRQ_EN`` is set. Software reads the buffer and the
counts, then writes ``RELEASE``, which clears ``STATUS.READY``.

Each dropped integration sets ``STATUS.OVERRUN`` and adds one to
``DROPPED``, whether OVERRUN was already set or not. Both change at core
edge b + 1 for the boundary b that decides the fate, as do BUSY and
ABANDONED. The count stops at
0xFFFF. With ``CTRL.OVERRUN_IRQ_EN`` set, OVERRUN also raises ``irq``, so
that software learns of a loss at once and reads from ``DROPPED`` how many
integrations were lost. ``irq`` is the level (READY and IRQ_EN) or
(OVERRUN and OVERRUN_IRQ_EN), registered on ``axi_clk``: it follows a
change of any of the four at the next ``axi_clk`` edge. ``DROPPED`` and
``CTRL.OVERRUN_IRQ_EN`` come with release 1.2.

A clear of OVERRUN acts at the first core edge that sees its request
(see the crossings below). When that is the edge of a drop, OVERRUN stays
set. When it is the core edge after a drop, the clear wins and OVERRUN
ends low, although the drop is counted, and with edge 0 on one phase of
``axi_clk`` ``irq`` never shows that drop. Which of the two happens for a
clear written near a boundary depends on the phase, so the order is
free. Software that clears OVERRUN therefore reads DROPPED after the
clear, and a count above the one it last read means drops that the clear
may have hidden.

A dropped integration changes neither buffer, ``COUNT`` nor ``SEQ``, and
the next integration overwrites the active buffer. The finished buffer
and ``COUNT`` therefore always belong to the same integration, the one
named by ``SEQ``, until software releases them, whatever N is.

Before the first flip after a core reset the finished buffer and
``COUNT`` hold no result and may read any value, and ``STATUS.READY`` is
low.

Integration strobe
------------------

``integ_strobe`` is sampled at every core edge. A rising edge is seen at
edge e when the sample at e is high and the one before is low (taken as
low at edge 0). It names the boundary b = e + STROBE, inside the reset
hold too, so that every chip that sees the same strobe edge names the same
sample, whenever its own reset ended. Since b >= STROBE > HOLD, the named
boundary always lies after the hold.

* If b is already a boundary, the boundaries stay where they are.
* If it is not, the boundaries move: b becomes a boundary and the
  following ones are at b + 1024, b + 2048 and so on. The window that
  ends at b is shorter than 1,024 cycles and is discarded.

The rules of the integration section then apply at b: a strobe that
names the scheduled end of the running integration changes nothing, so a
strobe that repeats every N * 1024 cycles costs nothing. Any other
strobe abandons the running integration and starts a new one at b.

A rising edge seen after an earlier strobe's edge e and before its
boundary e + STROBE is ignored, and one seen at that boundary names a
boundary of its own. A moved boundary that falls inside the chain readout
of the previous window leaves that readout whole. In particular a strobe
soon after a kept integration's end (its boundary inside the readout of
that integration's last window) leaves the kept result whole: it flips as
usual, and only the integration that started at the end is abandoned.

Registers
---------

Byte addresses are 13 bits. Bits [1:0] of an address are ignored. Every
read answers OKAY, and reads of unlisted addresses return 0. Writes to
read-only or unlisted addresses answer SLVERR and change nothing.

=============  =======  ======  ===========================================
address        name     access  contents
=============  =======  ======  ===========================================
0x000          ID       RO      0x434F0000 + LAGS
0x004          CTRL     RW      bit 0 ENABLE, bit 1 ALIGN, bit 2 IRQ_EN,
                                bit 3 OVERRUN_IRQ_EN (from release 1.2)
0x008          DUMPS    RW      bits [13:0]: dumps per integration minus 1
0x00C          STATUS   RO/W1C  bit 0 READY, bit 1 OVERRUN, bit 2 ABANDONED,
                                bit 3 BUSY
0x010          RELEASE  WO      writing bit 0 high releases the finished
                                buffer; reads 0
0x014          SEQ      RO      flips since the core reset, 32 bits
0x018          DROPPED  RO      bits [15:0]: integrations dropped since the
                                core reset, held at 0xFFFF; bits [31:16]
                                read 0 (from release 1.2)
0x020 - 0x03C  THRESH   RW      bits [7:0]: threshold of stream 0 to 7
0x100 - 0x1FC  COUNT    RO      level counts of the finished integration
0x1000 -       BUFFER   RO      the finished buffer, 1,024 words
0x1FFC
=============  =======  ======  ===========================================

CTRL, DUMPS and THRESH reset to 0 with ``axi_rst_n``. READY is set at a
flip and cleared by RELEASE. OVERRUN and ABANDONED are sticky and cleared
by writing 1 to their bit. BUSY is high while an integration is in
progress. Setting wins over clearing in the same cycle. STATUS, SEQ and
DROPPED reset with ``rst_n``. Clearing OVERRUN leaves DROPPED as it is,
and DROPPED has no clear of its own.

Bits that a register does not list read 0, and writes to them are
ignored.

COUNT word i = 8 * stream + 4 * part + code holds the 25-bit count of
level ``code`` (table above) of component ``part`` (0 real, 1 imaginary)
of stream ``stream``.

BUFFER word w = 64 * (4r + c) + 2k + part holds the 32-bit sum of tile
(r, c), lag slot k, real part (part 0) or imaginary part (part 1). Lag
slots at or above LAGS read 0.

AXI4-Lite behaviour
-------------------

The slave handles one transfer at a time. A write needs ``awvalid`` and
``wvalid`` together and is accepted by ``awready`` and ``wready`` in the
same cycle. An idle slave holds ``arready`` high. When it sees
``awvalid`` and ``wvalid`` high and ``arvalid`` low, it raises
``awready`` and ``wready`` in the next cycle in place of ``arready``, so
a write on an idle bus is accepted one cycle after it is offered, and a
read that arrives in that cycle is accepted after the write. A read
valid in the same cycle as a write that the slave has not yet let in is
accepted first.

* A read of a register or of COUNT: ``rvalid`` rises two ``axi_clk``
  cycles after the AR handshake, and ``arready`` rises again in the cycle
  after the R handshake. The data is the register's value in the cycle
  after the handshake, taken at the ``axi_clk`` edge that ends that cycle
  (its data edge). With ``rready`` held high, the slave completes
  one such read every three cycles.
* A read of BUFFER takes one cycle more, for the SRAM access in the core
  clock domain: ``rvalid`` rises three cycles after the AR handshake, one
  read every four cycles.
* A write: ``bvalid`` rises one cycle after the AW and W handshake, and
  the register changes at the same edge. ``awready`` and ``wready`` rise
  again in the cycle after the B handshake when another write is waiting
  and no read is, so back-to-back writes take two cycles each. A write
  that waits while a read completes is accepted two cycles after the R
  handshake.

A full read of one result is 1,088 reads (1,024 buffer words and 64
counts), 4,288 ``axi_clk`` cycles or 8,576 core cycles at the full rate.
With a flip up to 600 cycles after the end and a few cycles for the
interrupt and the release write, software that reads at the full rate
keeps every integration of N >= 9 dumps. Shorter integrations still give
whole, matched results, and the ones that end while software is reading
are dropped, which sets OVERRUN and counts them in DROPPED.

Resets
------

Each reset pin is asynchronous and is sampled, as data, by two-stage
synchronizers of the clocks that it resets, so that the logic enters and
leaves reset only on its own clock's edges. ``test_mode`` bypasses the
synchronizers. Each pin must stay low for at least 16 core cycles
(8 ``axi_clk`` cycles); a shorter pulse may be ignored.

``rst_n`` alone resets the core: the sample pipeline, the dump timer, the
integration state, the accumulator, the level counters, READY, OVERRUN,
ABANDONED, BUSY, SEQ, DROPPED and the buffer selection. CTRL, DUMPS and
THRESH are kept. The tiles have no reset and keep their sums; the hold and
the discarded first window flush them. While the core is in reset and for
HOLD cycles after, the sample inputs are ignored. The strobe is ignored
while the core is in reset and seen from edge 0 on, inside the hold too
(it names e + STROBE, as stated above).

``axi_rst_n`` alone resets the AXI slave, CTRL, DUMPS and THRESH, from
the third ``axi_clk`` edge after it falls, and releases them from the
third edge after it rises, when ``arready`` (or ``awready`` and
``wready`` when a write alone is waiting) rises again. The slave is held
in reset from the second ``axi_clk`` edge after the fall up to the second
after the rise. The core keeps running. An integration that is in
progress at any core edge at which the slave is held in reset, counting
the edges of its start and end boundaries, is abandoned at its next
boundary, whatever that boundary is (rule 1 of the integration rules),
because its samples from the third edge on are requantized with THRESH
at 0 and its lag sums use X samples up to two after its end. An
integration that ends before the slave is held in reset is decided as
usual. With ENABLE low no integration starts until software sets it
again, after writing THRESH and DUMPS. ``rvalid``, ``bvalid``, ``irq``,
``arready``, ``awready`` and ``wready`` are low from that third edge
until the reset ends. OVERRUN and DROPPED are kept, so with OVERRUN set
``irq`` stays low after the reset until software sets
``CTRL.OVERRUN_IRQ_EN`` again. As AXI resets master and slave together,
a transfer accepted at that edge, or still open there, is lost.

The core enters reset in order, so that no transfer is accepted while the
core behind it is in reset and none is left without its response:

1. From the third ``axi_clk`` edge after ``rst_n`` falls, ``arready``,
   ``awready`` and ``wready`` are low, so no new transfer is accepted.
2. A transfer accepted at or before that edge completes normally, with its
   response at the usual time; a read returns the register or word as it
   stood before the core reset.
3. Once no accepted transfer still needs the core (a read's data is
   taken, a write has acted), the core enters reset, at the latest six
   ``axi_clk`` cycles after ``rst_n`` falls. STATUS, SEQ and DROPPED then read 0,
   and the finished buffer holds no result (see above).
4. When ``rst_n`` rises the core leaves reset as stated under cycles and
   sample indices, and the readies (``arready``, or ``awready`` and
   ``wready`` when a write alone is waiting) rise again at the first
   ``axi_clk`` edge after the core's edge 0.

Crossings between the clocks
----------------------------

``axi_clk`` is ``clk`` / 2 with rising edges aligned, and the core's edge 0
may fall on either phase of ``axi_clk``. Every signal that crosses between
the two clocks is therefore a level or a request that the receiver takes
once, so that no event depends on the phase:

* Core to AXI: READY, OVERRUN, ABANDONED, BUSY, SEQ, DROPPED, the counts
  and the buffer word are registers that hold their value for many
  cycles. DROPPED changes only at edge b + 1 of a boundary b, at most once
  in 1,024 core cycles, or when the core enters reset, when no read is
  accepted. COUNT changes only at edge b + 3 of the end b of a kept
  integration. All bits of DROPPED, SEQ and each COUNT word change at the
  same core edge, so a read returns either the old or the new value.
  ``irq`` is registered on ``axi_clk`` from READY and OVERRUN, levels
  that last until software clears them, and from the two enables, which
  are AXI registers.
* AXI to core: CTRL, DUMPS, THRESH and the slave's reset hold are levels.
  RELEASE, the STATUS clears and a BUFFER read are requests one
  ``axi_clk`` cycle long, which the core sees on two of its edges and
  acts on once, at the first.

Requests that meet
------------------

===============================================  ============================================
case                                             outcome
===============================================  ============================================
AXI read of BUFFER at a flip or of COUNT at      the word of either the old or the new
its copy                                         result, whole: COUNT is new from data
                                                 edge b + 4
RELEASE written at the boundary that decides     the integration is kept when the RELEASE
an integration's fate                            write's ``bvalid`` rises before core edge b,
                                                 else dropped, which sets OVERRUN and counts
                                                 in DROPPED
AXI read of DROPPED at the boundary that drops   the old count when the read's data edge is
                                                 at or before edge b + 1, else the new one;
                                                 with the phase unknown, the order is free
STATUS W1C of OVERRUN acting at the core edge    OVERRUN stays set and the drop is counted
of a drop
STATUS W1C of OVERRUN acting one core edge       OVERRUN is cleared and the drop is counted
after a drop                                     in DROPPED only (see above)
write to DROPPED                                 SLVERR; DROPPED is unchanged
CTRL write of OVERRUN_IRQ_EN while OVERRUN is    ``irq`` takes the value of its expression one
set, or W1C of OVERRUN while it is enabled       ``axi_clk`` cycle after the write's
                                                 ``bvalid`` rises
strobe during a chain readout                    the readout stays whole; the shortened
                                                 window is discarded
strobe inside the reset hold                     names e + STROBE like any other
register write at a boundary                     the boundary b uses CTRL and DUMPS as they
                                                 stand after core edge b: a write whose
                                                 ``bvalid`` rises at or before edge b counts
AXI read and write valid in the same idle cycle  the read is accepted first, unless ``awready``
                                                 and ``wready`` are already high in that
                                                 cycle; then the write is
``axi_rst_n`` in the last window of an           the integration is abandoned at its end
integration
STATUS W1C in the cycle that sets the bit        the bit stays set
===============================================  ============================================

Tile interface
--------------

Every tile (``cor_tile``) is clocked by ``clk`` and has no reset. Each
stream and the control pass through it registered exactly once, so tile
(r, c) sees X one cycle after tile (r, c - 1) and Y and the control one
cycle after tile (r - 1, c).

=============  ===  =====  ==================================================
pin            dir  width  function
=============  ===  =====  ==================================================
``clk``        in   1      core clock
``x_in``       in   5      {valid, re code, im code} from the west
``x_out``      out  5      ``x_in`` registered once, to the east
``y_in``       in   5      {valid, re code, im code} from the south
``y_out``      out  5      ``y_in`` registered once, to the north
``ctl_in``     in   2      {shift, dump} from the south, travelling with Y
``ctl_out``    out  2      ``ctl_in`` registered once, to the north
``chain_in``   in   8      dump chain byte from the tile to the north
``chain_out``  out  8      dump chain byte to the south
``scan_en``    in   1      scan shift enable and clock gate test enable
``scan_in``    in   2      segment 0 from the south, segment 1 from the north
``scan_out``   out  2      segment 0 to the north, segment 1 to the south
=============  ===  =====  ==================================================

The top injects the control with the requantized Y sample, so a dump bit
travels with the Y sample that starts the new window. On a dump each lag
copies its sums into its shadow registers and restarts from the product of
that Y sample. Lag slot k multiplies the Y sample on ``y_in`` by the X
sample that was on ``x_in`` k cycles earlier. A dump on ``ctl_in``, taken
at the same edge as its Y sample, loads the shadow registers at the second
clock edge after that one, and ``chain_out`` shows slot 0's re[15:8] in
the cycle that follows. A dump that arrives while ``shift`` is high
restarts the sums but leaves the shadow registers alone, because a readout
is in progress (this is how a strobe inside a readout leaves it whole).

``shift`` is a level of READOUT cycles that starts in the cycle after the
dump. While it is high the 4 * LAGS shadow bytes of each tile shift one
place towards ``chain_out`` every cycle, and ``chain_in`` enters at the
far end. A tile sends its lag slots in order from 0, each as re[15:8],
re[7:0], im[15:8], im[7:0]. Each row dumps and starts shifting one
cycle after the row below it, so at every tile boundary the row below
first takes in the byte that the tile above held before its dump. That
byte is a bubble with no meaning. The column therefore delivers, at the
bottom of row 0:

========================  ===========================
bytes                     contents
========================  ===========================
0 to 4L - 1               row 0, lag slots 0 to L - 1
4L                        bubble (skipped)
4L + 1 to 8L              row 1
8L + 1                    bubble
8L + 2 to 12L + 1         row 2
12L + 2                   bubble
12L + 3 to 16L + 2        row 3
========================  ===========================

with L = LAGS, 16 * LAGS + 3 bytes in all. The top ties ``chain_in`` of
row 3 low.

Scan
----

In shift mode ``scan_en`` is high and both clocks run at 100 MHz (a 10 ns
period) or slower. Chains 0 to 3 run through the tile columns 0 to 3 (up
segment 0 of rows 0 to 3, down segment 1 of rows 3 to 0). Chains 4 to 7
hold the top's own registers, chain 7 those on ``axi_clk``. Chain lengths
are in the implementation plan. In functional mode ``scan_en`` and
``test_mode`` are held low.