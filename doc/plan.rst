====================================
XCOR correlator chip: specification
====================================

XCOR is the complete correlator of a small-satellite aperture-synthesis
radiometer. It takes 32 one-bit receivers at 100 MS/s, delays each receiver by
its own number of samples, and counts the I-I and I-Q agreements of all 496
receiver pairs. Every receiver carries a real IF at a quarter of the sample
rate, which makes the next sample of a receiver its quadrature tap. The product
of two one-bit samples is their agreement (an XNOR). Agreements are counted in
short prescalers beside each product and swept into 32-bit integrators, and
you read the integrators through a single SPI port (3.6-GHz 0.2-mW/ch/GHz
65-nm Cross-Correlator for Synthetic Aperture Radiometry, sections II and III).

The chip is built in the IHP SG13G2 PDK with the approved cell list only. It is
a pad ring with top logic and one hardened partition placed four times. You
find the behaviour at the ports and registers, cycle by cycle, in the XCOR
interface specification. This document gives the structure, the floorplan and
clocking, and the derivation of the main sizes and margins.


Levels
======

=============  ======================  ===============================================
Module         Instances               Contents
=============  ======================  ===============================================
``xcor_chip``  top level               pad ring, capture register and FIFO, delay
                                       unit, crossbar, transport registers, SPI port
                                       and registers, frame timer, four tiles
``xcor_tile``  ``u_tile0`` to          128 cells with 256 prescalers, the sweep, two
               ``u_tile3``             integrator SRAMs, the readout port
=============  ======================  ===============================================

The tiles are direct children of ``xcor_chip`` and are instantiated without
parameter overrides. Their static ``fold`` input is tied to 0 for tiles 0 and
1 (squares) and to 1 for tiles 2 and 3 (folded triangles). SRAMs, clock gates
and synchronizers sit behind the wrappers ``xcor_sram_256x32``,
``xcor_sram_256x16``, ``xcor_clock_gate`` (around ``sg13g2_slgcp_1``) and
``xcor_sync``.


Clocks and modes
================

==============  ========================  =======  ===============  =================================
Clock           Source                    Period   Setup / hold     Logic
                                                   uncertainty
==============  ========================  =======  ===============  =================================
``clk_core``    north pad, tile ``clk``   7.5 ns   0.25 / 0.05 ns   core and tiles
``clk_sample``  south-west corner pad     10 ns    0.3 / 0.05 ns    capture register, FIFO write side
``spi_sck``     north pad                 40 ns    1.0 / 0.05 ns    SPI bit counter, shift and
                                                                    holding registers
==============  ========================  =======  ===============  =================================

The three clocks are mutually asynchronous. Every crossing goes through a
two-flop synchronizer or a Gray-coded pointer and is constrained with
``set_max_delay`` of at most 7.5 ns. The tile's constraints name its clock
``clk_core`` on port ``clk``, and the same limits apply at both levels.

There are two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In
``shift``, both are 1 and the tester drives all three clock pins with one
25 MHz clock. The shift constraints time the three clocks as one, with 1.0 ns
setup uncertainty everywhere. The pins may differ by up to 1 ns (see Test).


Data path and latency
=====================

Samples are captured on ``clk_sample`` and written into an asynchronous FIFO of
8 words of 32 bits. The core reads a word in every cycle in which the FIFO is
not empty. At 100 MS/s into 133.3 MHz this is 0.75 words per core cycle (750
samples per 1,000 core cycles), and no stage stalls. The frame timer issues its
marks (``sweep_start``, ``frame_start`` and ``running``) at the core input, and
they travel with the samples.

==========  ==================================================  =====================  =========
Stage       Register                                            Place                  Cycle
==========  ==================================================  =====================  =========
capture     ``sample_in`` on ``clk_sample``, then the FIFO       south-west corner      sample
core input  FIFO read register with ``valid``, marks issued     band, south            t - D
R           delay-reader output ``tap_i``, ``tap_q``, marks      delay unit             t
X           crossbar output, 128 bits and marks                  north of delay unit    t+1
T           transport register, one per tile                    band east edge         t+2
P           tile input register                                 tile west edge         t+3
A           agreement register, one I-I and one I-Q bit a cell  each cell              t+4
C           prescaler count register                            each cell              t+5
==========  ==================================================  =====================  =========

R to C is five core cycles (37.5 ns) for every receiver and tap, the
specification's limit. The cycle in which T holds a value is the tile's port
cycle. The depth D from the core input to R is fixed by the delay unit and
equal for every receiver. Because the marks travel with the data, D does not
appear in any result. From the pin to the core input a sample spends one
``clk_sample`` cycle in the capture register and three or four core cycles in
the FIFO (write, pointer synchronizer, read register), as given in the
interface specification, Start.


Delay unit
==========

Bank b (0 to 3) is one two-port ``RM_IHPSG13_2P_256x16_c2_bm_bist`` and
serves receivers 8b to 8b+7. Port B writes and port A reads. Receiver r owns
the 32 words starting at 32(r mod 8), a circular history of 512 samples in
words of 16. A write register assembles each receiver's next word. Receiver j
of a bank starts its words at sample phase 2j+1, so exactly one receiver of the
bank completes a word on every even sample, and that word is written in the
next cycle. The unit picks the I tap x[n-B-d] and the Q tap x[n-B-d+1] with a
two-stage barrel shift, where d is ``DELAY[r]`` (0 to 480) and B = 40 is the
base latency common to all receivers. SRAM read data are registered at the
macro pins. The unit is D = 6 core cycles deep, and the marks travel with the
data through the same six stages.

Each receiver has one window slot for each of two delay sets, the active set
and the next set. A slot holds, indexed by word parity, the word that contains
the next sample's position and the word after it, four words per receiver in
all. A slot requests a read whenever one of its two words is missing. A
round-robin arbiter over the bank's 16 slots grants one read per core cycle,
and the word lands three cycles later. At the load point the next set's slots
are cleared and start tracking the new delays, so their windows are full when
the frame mark switches the sets at R. With at most 3 valid samples in any 4
core cycles a request is granted within 16 cycles, and no word is needed
sooner than 20 cycles after its request.

At d = 480 the I tap is B + 480 = 520 samples behind the newest sample. The
newest word that the reader fetches was completed at least 9 samples earlier,
so no bypass from the write register is needed for B = 40, and the oldest word
it fetches is read before the write that overwrites it.

The read port carries one read per receiver per 16 samples for each tracked
position. At 100 MS/s, 16 samples last 160 ns or 21.3 core cycles, so the
active positions use 8 of them and about 13 are left for the next positions.
A single-port bank would have to carry the writes as well: 24 accesses in 21.3
cycles while both positions are tracked, which is why the bank is a two-port
macro (design review, finding 10). The next delays reach the unit at least 128
core cycles before the frame mark reaches R.


Crossbar
========

Each tile has 16 one-bit row inputs and 8 two-bit column inputs (I and Q), 96
inputs and 128 bits over the four tiles. Each row bit is a 64:1 multiplexer of
the 64 tap bits, each column bit a 32:1 multiplexer of the I or the Q taps, and
all are registered in X. A row select names a receiver and a tap (6 bits), a
column select names a receiver (5 bits). The reset values of the selects give
all 496 baselines, and the chip correlates without any configuration.

====  ========  ==============  ==============  ===========  ===================================
Tile  ``fold``  Rows 0-7        Rows 8-15       Columns      Baselines
====  ========  ==============  ==============  ===========  ===================================
0     0         I of 0-7        I of 8-15       16-23        128 (0-15 with 16-23)
1     0         I of 0-7        I of 8-15       24-31        128 (0-15 with 24-31)
2     1         I of 0-7        Q of 0-7        8-15         120 (64 + 28 + 28), 8 self terms
3     1         I of 16-23      Q of 16-23      24-31        120 (64 + 28 + 28), 8 self terms
====  ========  ==============  ==============  ===========  ===================================

Tiles 0 and 1 hold the 16 x 16 = 256 pairs between receivers 0-15 and 16-31.
Tiles 2 and 3 hold the 16 x 15 / 2 = 120 pairs within each half. That is
496 = 32 x 31 / 2 in all.


Tile array and fold mapping
===========================

Cell (r, c), with row r = 0 to 15 and column c = 0 to 7, holds two prescalers,
type 0 for I-I and type 1 for I-Q. With ``fold`` at 0 every cell correlates
row r with column c. With ``fold`` at 1 the upper half (rows 0 to 7) is
unchanged and gives the 64 pairs of row and column receivers. The lower half
folds two triangles into one square, with i = r - 8 and j = c:

* j < i pairs column receivers i and j (28 pairs),
* j > i pairs the receivers on rows j and i and takes Q from row lane r
  (28 pairs),
* j = i counts the self terms of the receiver on row i, and its I-I prescaler
  counts valid samples.

Each cell gets the three lane bits it needs. The interface specification gives
them in its section Cell operands.


Prescalers and sweep
====================

A prescaler is ``PRESCALE_BITS`` wide, a parameter of ``xcor_tile`` with
default 10 (10 to 12 allowed). Prescaler a, with a = 32c + 2r + type, is
captured once per sweep at a fixed cycle, and in that cycle it loads the
current agreement bit, so no count is lost. A sweep lasts 512 cycles and
captures the 256 prescalers two cycles apart. At most 512 agreements fall
between two captures, and the 513 values 0 to 512 need 10 bits, which is the
floor. A wider prescaler adds cells and changes no result or throughput. The
width is chosen after the first synthesis to bring the chip nearest to 84,000
placed cells.

The sweep mux is pipelined and spread through each column, with a mux level
beside each pair of cells and another for each group of eight. Two group
registers, 20 bits a column, reach the east end instead of 320 (16 cells x 2 prescalers x 10
bits). Wiring all 2,560 prescaler bits of a tile to its east end would need
that many horizontal tracks across a 525 um cut. Metal3 and Metal5 offer
2 x 525 / 0.42 = 2,500, and about 2,350 once the Metal5 straps are taken out,
because each 1.6 um strap with its spacing blocks about five tracks in every
18.9 um.


Clock gating
============

The tile clocks a register only in the cycles in which it can change. In
release 1.0 every one of the tile's 3,945 flops was clocked in every core
cycle, and the clock pins and the leaf buffers that drive them drew about two
thirds of the tile's power (run power_1). The prescalers, the sweep registers
and the group registers hold 3,360 of those flops, and on sky noise each of
them changes in fewer than two cycles in five. They now sit behind 672 clock
gates.

Every gate is an ``xcor_clock_gate`` (``sg13g2_slgcp_1``) with ``scan_en`` on
its test enable, so in ``shift`` every gate passes the clock and every chain
shifts as before. Every enable also includes ``rst_n`` low, so that the gates
are open during a reset and the first clock edge in reset reaches every flop
whatever the gate held before. A gate drives five flops, within the kit's
fanout limit of 8, so that no gated net needs a buffer.

==========================  ======  =====  ==========================================  ===========
Registers (tile totals)     Flops   Gates  Enable (any of)                             Open cycles
==========================  ======  =====  ==========================================  ===========
prescalers, bits 4 to 0     1,280   256    agreement bit, capture strobe               about 0.38
prescalers, bits 9 to 5     1,280   256    capture strobe, agreement bit with bits     about 0.014
                                           4 to 0 all ones (carry)
64 sweep registers          640     128    next value nonzero, present value nonzero   8 in 512
16 group registers          160     32     next value nonzero, present value nonzero   32 in 512
==========================  ======  =====  ==========================================  ===========

Each sweep and group register has two gates, one for each half of its bits.

The open cycles are for random sky noise with ``tap_valid`` three cycles in
four, where an agreement bit is 1 in 3/8 of the cycles. With ``PRESCALE_BITS``
above 10 the low half takes ``PRESCALE_BITS`` / 2 bits and the high half the
rest.

No enable loses an update, for these reasons:

* A prescaler's next value differs from its present value only when its
  agreement bit is 1 (count up) or its capture strobe is 1 (restart from the
  agreement bit). A capture therefore opens both gates whatever the agreement,
  and the clear-and-increment stays in one cycle. A capture in a cycle without
  ``tap_valid`` or without agreement loads 0, because the agreement register
  is qualified by ``tap_valid``.
* The high half changes only on a capture (to 0) or on a carry out of the low
  half, which needs an agreement with the low half at all ones.
* A sweep or group register loads the OR of its captured inputs, which is
  zero in every cycle without a capture. It changes only when the next value
  or the present value is nonzero, so it is clocked in a capture cycle of a
  nonzero count and in the cycle after, when it returns to zero before the
  pair's next capture two cycles later. A zero count needs no clock, since the
  register already reads zero.

The gated registers keep the logic of release 1.0 behind their gates (the
count adds the agreement bit, the sweep register loads the OR), so with every
gate open the tile behaves as before. The enables only choose the cycles in
which the clock reaches the flops.

The agreement registers, the port registers, the capture strobes and sweep
control, and the integrator pipeline stay on the free clock. The agreement
register changes with the data in most valid cycles, and an enable on
``tap_valid`` would count a held agreement twice. The strobes are one-hot
shift patterns that change every cycle, and the integrator pipeline is busy in
every cycle of a running sweep.

The gate is ``sg13g2_slgcp_1``, which the Liberty marks ``dont_use``. The
generated cell list approves it as the clock gate, because only latches
outside clock gates are removed, and it stands only inside
``xcor_clock_gate``. It has no other drive, and no flow step sizes, clones or
buffers it.

The clock tree takes each gate as one sink of the ``clk_core`` tree. The tree
above the gates then drives 672 gates, 585 free flops and the two SRAM clock
pins instead of 3,945 flops and the two pins, in leaf clusters of at most 8.
A gate sits beside its five flops in the cell's area, and its gated net is
routed as a short clock net. The gate's enable is timed as a clock-gating
setup check at the gate's clock pin, one gate delay ahead of its flops. The
latest enable term is ``rst_n``, which reaches the tile pin 3.0 ns after the
mean clock arrival and then fans out to all 672 gates. It is followed by the
group registers' nonzero test and by the capture strobes, which cross the
array. The data-derived enables of the sweep and group registers cost more
logic than windows decoded from the strobes would, but they follow from the
registers' own function and need no second copy of the sweep schedule. In
the tile's sign-off the path from ``rst_n`` to a sweep register's gate is the
worst setup path, with +0.170 ns at the slow corner, and the tile draws
28.16 mW in its power window against 50.60 mW without the gates (runs
signoff_5 and power_1).

The delay unit in the top gates the same way, through two more gates in each
of its 64 window slots. A slot's registers change only at these events:

* At a grant to the slot, the tag of the fetched parity loads the needed word
  address, that parity's valid flag is set, and the claim bit records the
  parity. The bank forms the read address from the claim bit and the claimed
  tag in the cycle after the grant, and the claim bit then keeps its value
  until the slot's next grant, since nothing else reads it.
* At a clear (a new delay set), both valid flags fall.

A word is missing when its valid flag is clear or its tag differs from the
needed word address, so the flags mean "fetched since the last clear" and
never change when the position moves on. The first gate (enable: grant or
clear) clocks the claim bit, the even tag and both valid flags, seven flops.
The second (enable: grant) clocks the four bits of the odd tag. The grant comes
from the bank's round-robin arbiter over the slots' registered requests in the
same cycle, so it is the latest enable term of these gates.


Integrator banks and readout
============================

Each tile has two ``RM_IHPSG13_1P_256x32_c2_bm_bist``, one per bank. The
integrator does a read-add-write of each captured prescaler into the active
bank, 256 reads and 256 writes per sweep, alternating, and no macro sees more
than one access per cycle. The first sweep of a frame writes without reading.
The banks swap at every ``frame_start``. Every integrator access carries its
own bank bit, because the last writes of a frame land in the first cycles of
the next frame's first sweep. The readout bank flips 16 cycles after
``frame_start``, once those writes are done. Host reads use the read slots,
which the first sweep leaves free, and never meet an integrator access on one
macro.

A word counts at most 512 agreements per sweep, and ``FRAME_LEN`` is at most
2^23 - 1 = 8,388,607 sweeps. A word therefore reaches at most
8,388,607 x 512 = 4,294,966,784, below 2^32 = 4,294,967,296, and no
integrator can wrap.

SRAM read data are registered at the macro pins, because their clock-to-output
is 5.1 to 5.4 ns at the slow corner. That path keeps about
7.5 - 0.25 - 5.4 - 0.45 = 1.4 ns of slack, with 0.45 ns for setup and wire.
``rd_data`` is registered near the SRAMs, crosses the tile to its west edge in
one cycle and is captured by a chip register beside the T registers.

A full readout over SPI moves 1,024 words of 32 bits, which takes
1,024 x 32 x 40 ns = 1.31 ms at 25 MHz. A sweep lasts 512 x 7.5 ns = 3.84 us.
With the ``STATUS`` reads around the burst and the poll that finds the new
count, a full readout can be confirmed within one frame only from 344 sweeps
(1.321 ms, interface specification, Reading a frame). You read shorter frames
in parts. One tile's burst of 256 words takes 0.33 ms and is confirmed within
one frame from 88 sweeps (0.338 ms).


Frame timer, start and stop
===========================

The frame timer sits at the core input. It has the states IDLE (after reset),
FILL, RUN and a final stop sweep. In RUN it issues ``sweep_start`` every 512
core cycles and ``frame_start`` with every ``FRAME_LEN``-th sweep. You write
``DELAY``, ``ROW_SEL``, ``COL_SEL`` and ``FRAME_LEN`` into pending registers.
At a load point before each frame mark the pending values become the next
values, and each user switches to them when the frame mark reaches its
stage. The delay reader switches its output at the mark at R, the crossbar as
the mark passes from R to X, and the frame timer takes ``FRAME_LEN`` at the
load point. The active copies sit beside their users and are reached by a
narrow register bus from the SPI block.

The load point for frame 0 comes as sample B + 481 = 521 enters the delay
unit. From then on every tap at every delay up to 480 holds a sample of the run
(521 - 520 = 1). Frame 0 starts 128 samples later, with sample 649. No sample enters faster than
one per core cycle, which gives the refill its 128 core cycles. For every later
frame the load point comes 160 core cycles before the next frame mark at the
core input (sweep cycle 512 - 160 = 352 of the frame's last sweep), which is
the refill time of 128 cycles and 32 cycles of margin. The mark then needs D
more cycles to reach R.

Clearing ``CTRL.RUN`` takes effect at the next frame boundary. That mark is
still issued, ends the last frame and begins one that is never completed. The
timer then runs one more sweep, in which the tiles flush their pipelines and
clear their prescalers, and returns to IDLE. In IDLE the capture register and
the FIFO are held in reset. Frame 0 of every run is flagged in ``STATUS``, and
so is every frame whose delays or selects changed at its start, because its
windows mix two configurations.


Resets
======

``rst_n`` asserts asynchronously and is released through two-flop reset
synchronizers in ``clk_core`` (the core and every tile) and in ``clk_sample``.
The sample domain also has its own reset, which holds the capture register and
the FIFO while the frame timer is in IDLE. ``spi_cs_n`` high resets only the
SPI bit counter and command state. ``spi_sck`` does not run between
transactions, and after its reset the core therefore ignores SPI requests until
it has seen the SPI side idle for four cycles. With ``test_mode`` at 1 every
reset comes straight from the pad. The interface specification gives the host's
idle time after reset and the outcome of each reset alone in its section Resets.

Timing leaves the preset and clear arcs out, so the hold of ``spi_cs_n``
through the SPI flops that it clears is timed apart. ``make clear-arcs`` times
it with the arcs enabled on every routed chip, at both corners, and fails on a
negative slack. The margin is measured, not given by construction: in run
signoff_3 the worst was +0.376 ns at the fast corner and +1.077 ns at the slow
one. Hold repair keeps the arcs off. With them enabled in the chip's hold repair
after the tree (run arcs_1), the resizer found 663 endpoints, inserted 7 buffers
where it had inserted 1,308, and stopped with -1.588 ns left at the capture
register's data input (RSZ-0064). The arcs also turn every reset net into a
data path, and those paths miss setup by up to 20.9 ns (TNS -10,581 ns at the
slow corner), so the resizer undid each hold buffer that lay in a reset net's
fan-out, which is where most hold endpoints are.


Test
====

There are eight scan chains. Chain k enters at ``scan_in[k]`` (north), runs
through a segment of the top logic in the band, then through chain k mod 2 of
tile k/2 (tile pins ``scan_in[1:0]`` on the west edge, ``scan_out[1:0]`` on
the east edge) and leaves at ``scan_out[k]`` (east). No chain ends on the first
stage of a synchronizer. Latches outside clock gates are not approved, and
there are no lockup latches. Clock gates take ``scan_en`` on their test enable.
The scan ports exist in the RTL with outputs tied low, and the chains are
stitched in the flow.

The three clock pins may differ by up to 1 ns in ``shift``, either way. The
``spi_sck`` and ``clk_sample`` trees are small and the ``clk_core`` tree spans
the four tiles, so a link from either into ``clk_core`` cannot be ordered with
the later clock first, and hold buffers would cover only the skew that they
were sized for. Each top segment therefore takes its flops clock by clock, the
slower clocks first and ``clk_core`` last, and every change of clock gets a
retiming flop (``sg13g2_dfrbpq_1``, reset tied inactive) on the falling edge of
the launching clock, behind one ``sg13g2_inv_2`` a clock. A link then has about
half of the 40 ns period as hold margin, and the retiming flop adds no shift
cycle. ``make scan-links`` checks every such link with the 1 ns skew applied
both ways.

A tile has 3,945 flops (see Sizes and margins), in chains of 1,973 and 1,972.
The top's flops give eight segments of 1,044 to 1,045 (run signoff_3), so a
chain is about 3,017 flops long and shifts in about 3,017 x 40 ns = 121 us at
25 MHz.


Floorplan
=========

The die is square, 3,181 um on a side at the first placement, with
``sg13g2_Corner`` cells of 180 x 180 um, I/O cells of 80 x 180 um and
70 x 70 um bond pads. Inputs use ``sg13g2_IOPadIn`` and
outputs ``sg13g2_IOPadOut16mA``.

=====  ======================================================  =======  =============================
Side   Signal pads                                             Signals  Supply pads (minimum)
=====  ======================================================  =======  =============================
west   ``sample_in[15:0]``                                     16       2 VDD, 2 VSS, IOVDD, IOVSS
south  ``clk_sample`` (slot next to the south-west corner),    17       2 VDD, 2 VSS, IOVDD, IOVSS
       ``sample_in[31:16]``
north  ``clk_core``, ``rst_n``, ``spi_sck``, ``spi_cs_n``,     16       2 VDD, 2 VSS, IOVDD, IOVSS
       ``spi_mosi``, ``spi_miso``, ``test_mode``,
       ``scan_en``, ``scan_in[7:0]``, near the west end
east   ``scan_out[7:0]``                                       8        2 VDD, 2 VSS, IOVDD, IOVSS
=====  ======================================================  =======  =============================

The east side keeps 14 free slots next to the tiles, which draw most of the
core current. The chip's IR-drop analysis confirms the number of core supply
pads.

The four tiles stand in one column against the east side of the core,
``u_tile0`` at the south, each 1,802.40 x 525.42 um with 30 um channels
between them, in orientations alternating R0 and MX. Every tile signal pin except
``scan_out`` is on the west edge, centred, facing the band. The top logic
fills a band 722 um wide on the west side, laid out along the data flow from
south to north:

* the capture flops and the FIFO at the south-west corner beside ``clk_sample``,
* the delay unit in the south half, with its four SRAMs in one column along the
  band's west edge as two facing pairs (MX under R0) that share a channel of
  about 60 um,
* the crossbar just north of the delay unit,
* the SPI block and registers at the north end,
* the T registers and the ``rd_data`` capture registers at the band's east edge,
  beside each tile's pin group.

The east half of the band stays free of SRAMs as the route for the 128
crossbar nets, which may also cross the SRAMs on Metal5 and TopMetal1. Every
channel, between tiles and between the band and the tile column, is at most
30 um wide.

Inside a tile, each of the 8 columns is a strip of 16 cells along the long
axis, and the rows cross the strips. The input registers stand at the west
edge, the array fills about 1,000 um of the length, and the two SRAMs stand at
the east end as a facing pair (MX under R0). Their shared channel holds the
sweep adder and the bank control.


Power and routing
=================

=============  ==================  ===========================================  ======================
Level          Signal layers       Power grid                                   Pins
=============  ==================  ===========================================  ======================
``xcor_tile``  Metal1 to Metal5    Metal1 rails, Metal5 and TopMetal1 straps,   signals on Metal2 to
                                   Metal5 over the SRAMs                        Metal4, supplies on
                                                                                TopMetal1
``xcor_chip``  Metal1 to           TopMetal1 and TopMetal2 in the band,         I/O cells
               TopMetal1           TopMetal2 over the tiles, joined to the
                                   tile pins by a macro grid
=============  ==================  ===========================================  ======================

In the tile, each Metal5 strap is 1.6 um wide and lies over a Metal1 rail of
its own net, one strap of each net every 37.8 um, so the via stacks from the
rails to the TopMetal1 straps (2.2 um every 37.8 um) pass through it.

The static IR drop of 3% per rail (36 mV at 1.2 V) is shared out between the
levels, because their drops add. The chip takes 2% (24 mV) from the pads to
every cell and tile pin, and the tile takes 1% (12 mV) from its pins to its
cells. The chip is filled to the density rules of the PDK.

The metal fill is drawn into the GDS only, so the flow's extraction and the
sign-off command time the chip without it. The tiles carry no fill of their
own, and the chip's fill covers them too. The Metal1 to Metal5 fill keeps 1 um
clear of the wires of the clock network and of every net with less than 1 ns of
setup slack at the slow corner in either mode, and 0.5 um beyond them on the
metal above and below. Over the tiles it keeps the same clearance from the
tile's clock network and from the tile's nets under 1 ns against the tile's
own constraints, the tile timed alone at the slow corner; the chip's fill step
places that keep-out on each of the four instances. Nets under 0.25 ns keep a
wider halo: 2 um on their own layer, 1 um on the metals above and below and
0.5 um on the metals two away. ``make fill-timing`` reads the fill back from
the final GDS, ties it to VSS, which gives each wire the most capacitance that
the fill can add, extracts the chip and each tile with it, and times both
modes at both corners, each tile alone and the flat chip. It fails on any
negative slack. With fill that ignored timing, func setup at the slow corner
fell from +0.249 to -0.281 ns (run fill_timing_1), and with the keep-out of
the chip's nets it was +0.077 ns (fill_timing_2). Over the tiles, fill that
ignored the tile's timing took each tile alone from +0.072 to -0.155 ns
(signoff_7), the tile's keep-out with the plain halo left -0.006 ns
(fill_timing_3), and the wider halo +0.028 ns (fill_timing_4). The kit's
TopMetal1 fill is not timing-aware, and the Activ and GatPoly fill is not in
the extraction rules and is left out.

The chip's drop is set by the tiles. Sign-off draws each tile's power (50.55
mW in its own run) at the centres of the tile's 47 TopMetal1 supply pins, and
the four tiles take 202 of the chip's 246 mW. The worst VDD node is therefore
u_tile0's pin centre, at 10.9 mV (run ir_1). Only the east and west pads are
tied to the core ring, and only two of the eleven straps over u_tile0 reach the
east ring, because VSS pad stubs take the other crossings. Tying the north and
south pads to the ring brought u_tile0 to 9.5 mV in a trial on a copy of the
database, which was not checked against the DRC deck and is not in the flow.


Sizes and margins
=================

The first syntheses replaced the estimates with counts. The figures below are
from run clean_place_1 (runs/clean_place_1.rst) unless stated. Flop areas use the scan
flops, because every flop becomes a scan flop.

==========================  =================================  =================================
Item                        Plan estimate                      Measured
==========================  =================================  =================================
tile cells                  about 16,500                       14,916 synthesized, 17,716 placed
                                                               (signoff_1); with the clock gates
                                                               17,327 synthesized (signoff_5)
tile flops                  about 3,500                        3,945, and 672 clock gates
tile cell area              0.37 mm2                           0.38 mm2 placed, 0.42 mm2 after
                                                               the clock tree; with the gates
                                                               0.42 mm2 placed, 0.44 mm2 routed
                                                               (signoff_5)
tile SRAM area              2 x 49,489 um2 = 0.099 mm2         the same
tile outline                1,600 x 525 um at 56 %             1,802.40 x 525.42 um (frozen),
                                                               56.1 % routed (signoff_1); with
                                                               the gates 56.0 % placed and
                                                               58.5 % routed (signoff_5)
top cells                   about 17,500                       29,536 synthesized, 37,101 placed
                                                               (release_1_1)
top flops                   about 4,400                        8,352 (release_1_1)
top SRAM area               4 x 28,127 um2 = 0.113 mm2         4 x 419.95 x 136.97 um = 0.230 mm2
                                                               (two-port banks)
band                        540 um at about 60 %               719.6 um wide (719.0 x 2,517.5 um
                                                               of rows), 60.7 % placed, 68.9 %
                                                               routed (release_1_1)
chip as placed              about 84,000 cells, 12 SRAMs       119,081 cells placed and 130,325
                                                               routed, pad ring included, SRAMs,
                                                               tiles and filler not counted
                                                               (release_1_1), 12 SRAMs
core                        about 2.2 x 2.2 mm                 2,522 um square (release_1_1;
                                                               2,520 um through release 1.0)
die                         about 2.65 mm                      3,222 um square (release_1_1;
                                                               3,220 um through release 1.0)
==========================  =================================  =================================

The outline of the tile follows from its synthesized area, the growth of the
scan swap and an allowance of 15 % for repair and the clock tree, at 56 %. The
band follows from the top's synthesized area, its scan growth and a 7 %
placement allowance, at 60 %, and the core is square. The die adds 350 um on
each side: 70 um of seal-ring offset, the 70 um bond pads, the 180 um I/O cells
and 30 um for the core ring.

``PRESCALE_BITS`` is 10, its floor: each further bit adds about 1,325 cells a
tile, and the placed total is already above 84,000. The top is larger than
planned because the delay unit keeps two four-word windows a receiver (one for
each delay set) in 17,800 cells, and the crossbar keeps every select three
times (pending, next, active).

====================  ==============================================================
Item                  Derivation
====================  ==============================================================
R to C latency        5 cycles, 37.5 ns, equal for every receiver and tap
delay history         B + 480 = 520 samples, within the 512 samples of the SRAM
                      plus the word that is being written
SRAM schedule         one read per tracked position per 16 samples on port A, 16
                      reads per 21.3 core cycles at most, and the writes on port B
load point lead       160 cycles against 128 needed
prescaler floor       513 values per sweep, 10 bits
integrator            (2^23 - 1) x 512 = 4,294,966,784 < 2^32
readout per frame     1.31 ms, confirmed in one frame from 344 sweeps
SRAM read register    1.33 ns of slack at the slow corner in the placed tile
scan chains           tile: 1,973 and 1,972 flops; chip: eight top segments of
                      1,044 to 1,045 flops (signoff_3), so chain k holds about
                      3,017 flops and a load takes about 121 us at 25 MHz
====================  ==============================================================

Utilization is the placed standard-cell area (fill, decap and tap cells
excluded) plus the SRAM area over the core area (over the band at the chip),
measured by the project's script at both levels. The outlines are fixed at RTL
freeze from the measured areas.


Tile port budgets
=================

The tile's port budgets follow from the chip pipeline. Every tile input is
driven by a T register at the band's east edge, about 30 um from the tile pins,
and is captured by the P register at the tile's west edge. ``rd_data`` is
launched by a register near the SRAMs at the tile's east end, crosses the tile
in one cycle and is captured by a chip register beside the T registers. Budgets
count from the mean clock arrival at the tile's registers, and both levels
balance their trees to the same mean, so the budget is what the chip side
takes of the period. The lanes are ``row_tap``, ``col_tap_i``, ``col_tap_q``,
``tap_valid``, ``sweep_start``, ``frame_start``, ``rd_en``, ``rd_addr``,
``scan_en`` and the static ``fold``.

=====================  ================================================  ==============
Tile ports             Chip side                                         Budget (ns)
                                                                         min / max
=====================  ================================================  ==============
lanes                  T clock-to-output 0.45, wire and driver 0.25,     input
                       skew 0.1, margin 0.7                              0.05 / 1.5
``rst_n``              core reset synchronizer across up to 1 mm of      input
                       the band                                          0.05 / 3.0
``rd_data``            wire 0.4, setup 0.15, skew 0.1, margin 0.85       output
                                                                         -0.15 / 1.5
``scan_in`` (shift)    last flop of the band's chain segment             input
                                                                         0.05 / 4.0
``scan_out`` (shift)   output pad into the tester's 16 ns window         output
                                                                         -0.15 / 20.0
=====================  ================================================  ==============

Inputs and the clock are driven by ``sg13g2_buf_4`` and outputs see 20 fF. In
``func``, ``scan_en`` is held at 0 by case analysis, and in ``shift`` at 1.
The same budgets stand in signoff/xcor_tile.toml and the tile's SDC.


Functional ECO 1: constant row select
=====================================

Release 1.2 adds bit 6 (``ONE``) to every ``ROW_SEL`` register as an ECO on
the routed chip that ``make chip-gds`` builds from release 1.1's RTL. While a frame's configuration has it set, the row
carries a constant 1 in place of its selected tap, so each cell that takes the
row as an operand counts the ones of its other operand over the frame's valid
samples. That is each receiver's fraction of ones, which the usual correction of
a normalized one-bit correlation for comparator offsets needs. The tile is not
changed, and the chip's tile views are used. The released RTL, model, bench
and cases stay as they are. The change is a set of patches in eco/, which
``make eco1-sources`` applies to a copy in build/xcor_chip_eco1/, and a flow
of its own in flow/eco1/ that runs on the routed chip database
(build/xcor_chip/6_final.odb).

Logic change
------------

Each of the 64 rows gains three one-bit registers beside its 6-bit select:
``row_one_pending``, ``row_one_next`` and ``row_one_active``. They take the same
gated clocks and enables as the select (a bus write to the row's address, the
load point and the frame mark), and they reset to 0. The row output register
``row_x`` takes ``one_select | taps[select]``, with ``one_select`` formed from
the next or active bit exactly as ``select`` is formed from the next or active
select, so the constant follows the select's timing to the cycle. The read
data of a row address gains bit 6 from the pending bit. Every existing register
keeps its name and width.

================================  ===========================================
Register change                   Cells in the routed chip
================================  ===========================================
192 select bits                   new scan flops on the select register's
                                  gated clocks
read data bit 6 of the crossbar   new scan flop on ``clk_core`` (release 1.1
                                  had no flop for the constant 0)
64 row output registers           ``sg13g2_mux2_1`` and ``sg13g2_or2_1`` ahead
                                  of the D pin
``read_data[6]``                  new next-state cone, the old one removed
================================  ===========================================

Netlist edit
------------

No tool computes a functional patch, so the edit is derived from the patched
RTL. The patched RTL is synthesized with the release's script and settings.
Its netlist holds the release's 8,352 registers under the same names and 193
new ones. ``flow/eco1/cones.py`` finds every register whose next state reads a
new register: the 64 row output registers and ``read_data[6]``. The edit
script (``flow/eco1/edit.tcl``) then works on the routed database:

#. It creates the 193 new registers as scan flops (``sg13g2_sdfrbpq_1``).
#. It copies the fan-in cones of the new registers and of ``read_data[6]``
   from the new netlist, up to registers, pads and macros. Register names
   match in both netlists, so each cone input is found by the name of the
   register that drives it.
#. It removes the old next-state logic of ``read_data[6]`` once it drives
   nothing.
#. It puts the mux and the OR ahead of each row output register, with the
   mux's select on the frame mark (the net on the D pin of the crossbar's
   registered frame mark). A copy of the 64:1 multiplexer per row would have
   added about 4,000 cells.
#. It joins every new load on a release net to that net's buffer tree, at the
   nearest net with room under the fanout limit of 8. Where no net within
   200 um has room, the shallowest full net within reach is split by a new
   ``sg13g2_buf_4`` that takes half its loads.
#. The new flops' resets are the exception: they get a tree of their own. The
   193 ``RESET_B`` pins are halved across their wider spread until no group
   holds more than 8, each group gets an ``sg13g2_buf_2`` at its centre, the
   buffers are grouped so in turn under ``sg13g2_buf_4``, and one branch
   ``sg13g2_buf_4`` beside the reset tree's root driver takes the last level
   (37 buffers, and 7 link buffers on the links over 400 um). The release
   reset tree so gains one load, on its root net, and none of its deeper nets
   gains any. Joined at the release tree's nets near its root, the new resets
   had slowed a release path from the core reset synchronizer through 13 of
   the tree's buffers to the crossbar's clock gate enable to -0.053 ns with
   metal fill (run eco1_3); joined at its deepest nets with room, to
   -0.162 ns without fill, since those nets lie on the same chain.
#. It buffers each new net over the fanout limit. The resynthesized netlist
   has no buffers, and ten of its nets drive 9 to 16 loads. Their loads are
   halved across their wider spread until no group holds more than 8, and
   each group gets an ``sg13g2_buf_2`` at its centre, so that the repair
   stage finds no fanout to mend in the crowded crossbar.
#. It buffers each long link, as the Scan section below describes. The row
   mux sits near the row's next and active bits and the OR beside the row
   output register, up to 1.4 mm away, so 31 of the 64 select nets take such
   a chain (81 buffers).
#. It sizes the cone logic to its loads. The resynthesized cone has
   single-drive cells, and its placement spreads them between the crossbar's
   rows and the register block: ``read_data[6]``'s path had nets of 250 to
   670 um and loads up to 131 fF, and missed setup by 0.026 ns with metal
   fill (run eco1_3). Each cone cell's load is estimated at the targets as
   4 fF a pin and 0.2 fF per um of the net's half-perimeter. A cell whose
   load exceeds what its drive serves (30 fF for drive 1, 60 fF for drive 2,
   120 fF for drive 4) takes the next drive of its kind in the cell list, and
   a cell with no larger drive gets an ``sg13g2_buf_4`` beside it above
   45 fF. The edit sizes up 74 cells (56 of them the pending registers'
   write muxes) and adds 3 such buffers.

Clock nets, reset nets and the scan enable are found the same way: by the
name of the register's clock and reset nets in the new netlist, and behind the
``scan_en`` pad. The script stops when a sibling flop's net is not on the tree
it found.

Placement
---------

Each new flop is placed beside bit 0 of its row's select register of the same
stage, and the read bit beside read bit 5. Each OR goes beside its row output
register and each row mux between the row's next and active bits. Cone logic
starts at the mean of its neighbours and is moved, round by round, to the mean
of the cells and release drivers on its nets. Cells are then placed in turn on
the free sites nearest their targets: flops first, then logic. A free site is
one that holds fill. The fill cells under a new cell are removed, and the
gaps beside it are filled again at the end under names of their own
(``ECO1_FILL_*``). A new cell keeps one free site on each side within its
free run, which gives the router room at its pins. No legalizer runs, so no release cell can move, which the
``[frozen]`` placement item and the cells-moved target of 0 check.

Clocks
------

The new select bits take the gated clocks of their stage. A leaf net of the
gated trees already drives eight flops, the fanout limit. Each group of up to
eight new flops, taken in order of height, therefore gets a copy of the
nearest leaf buffer of its gate (``sg13g2_buf_16``) on that leaf's parent net,
which had room on every gate. The new flops then sit at the depth of the flops
beside them. The three gated trees gain eight leaf buffers each, and the
``clk_core`` tree one for the read bit.

Scan
----

The 193 new flops go on the chains in the ``clk_core`` part of the eight top
segments, split by height into groups of 25 and 7 x 24, lowest first. Group k
enters segment k ahead of the segment's ``clk_core`` flop nearest to the
group, after the scan link's own hold buffers, and the group is walked nearest
first. The segments grow from 1,044 to 1,045 flops to 1,068 to 1,070, so the
chains stay balanced. The crossbar lies in the band's north third, so the
links of the southern segments run up to 1.6 mm. A link longer than 400 um
gets a chain of ``sg13g2_buf_2``: the first beside the output that drives the
link, so that the functional net keeps its load, and the others spread along
the link's L-shaped path, so that no wire of the link runs further than
400 um.

Routing and repair
------------------

The nets that the edit touched are routed again, by incremental global
routing and detailed routing. The detailed router then lays every net that
has guides again, about 383,000 wires in track assignment, so that each round
on the chip takes 20 minutes or more. Holding the wires of every unchanged net
(``ECO1_ROUTE_SCOPE=changed``: such a net loses its guides) left the router
unable to move them, and the route stage stalled at about 1,200 markers. The incremental global router routes only the
nets whose changes it saw in its own session, and the detailed router skips a
net without guides, so the routing stage reconnects every touched net and
creates each net of the edit again. It stops if a touched net is left without
wires. Each routing round of the ECO (routing, repair and antenna stages) stops
the detailed router after 30 search-and-repair iterations; a marker that stands
then is mended before the next round, up to three rounds: an ECO cell at a
marker moves to free sites clear of every marker so far, and each signal net
at a marker loses its wires and gets new guides. Release cells never move. A
stage that ends with a marker stops. The repair stages hold every cell and every net
that the ECO did not touch, so that design rules (``func``) and hold
(``func``, then ``shift``, both corners) are repaired on the ECO's nets alone,
and each repair buffer goes to free sites like the edit's cells. Setup is not
repaired: the only endpoints under a 0.1 ns margin at the routed ECO are
release paths from ``rst_n`` into the reset tree, whose cells are held, and
the resizer's setup repair stopped on that tree (RSZ-0074). The antenna
stage adds diodes only, on free sites, and frees no cell. The chip's final,
GDS and view steps then run unchanged on the result.

Before the edit, release 1.1's worst setup slack on the crossbar's row paths
(the frame mark and the taps through the row multiplexer into ``row_x``) was
+1.834 ns at the slow corner. Only the OR is in series with the 64:1
multiplexer and takes from that margin. The row mux works beside the select
muxes on a shorter path, and the new select bits reach the row registers as
the release's select bits do. The new logic therefore goes beside the row
registers and the select registers, and the crossbar's placement is kept.

The copied leaf buffers and the split buffers add a load to release clock and
signal nets, and a split buffer adds a stage ahead of the release loads that it
takes. Each copy is placed at the centre of its group of flops and each split
buffer between its loads. These release paths are not repaired, so the
sign-off command's timing of every path in both modes at both corners judges
them.

Verification
------------

The ECO's targets follow from the edit. Cells added: the edit's cells (813)
and up to 49 buffers and diodes from the repair and antenna stages, at most
862. Cells removed: the 8 cells of ``read_data[6]``'s old next-state logic.
Cells moved: none. Nets rerouted: the nets that the edit touches (1,090, new
ones included), the release nets that the router must lay again beside them,
and 58 from the repair and antenna stages, at most 1,790. A new cell's
pins are reached by vias to Metal2, so a release net whose Metal2 wire passes
over one of them is laid again although its pins did not change; after
placement, ``flow/eco1/crossing.py`` counts 642 such nets
(reports/3_place_crossing.txt).

The ECO is judged by its own sign-off configuration,
signoff/xcor_chip_eco1.toml, with the chip's limits unchanged. Its design file
names the patched RTL, testbench, cases and model, so the testbench, gate-level
simulation, coverage and mutants judge the ECO's function. Equivalence proves
the ECO's netlist against the resynthesized patched RTL, and ``rtl`` against
the patched RTL. The ``[frozen]`` table holds ports, pins, pin order, outline
and placement to the routed chip that the ECO starts from, with the fill under the new cells
and the removed next-state cells of ``read_data[6]`` excepted. The ECO's
targets (cells added, cells removed, nets rerouted, and no cell moved) are
goals of that configuration. Every own check of the chip runs on the ECO chip
as well (``make signoff-eco1-scripts``): flat timing, timing with metal fill,
the IR sum, scan shift through every chain, the scan links, the removed-cell
count of each ECO stage, chip-check, the latency check, the four-state
simulation, the cell make-up, the strict antenna deck and the hand-off views.
