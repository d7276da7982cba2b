=================================
XCOR interface specification
=================================

This document specifies what you see at the ports of ``xcor_chip`` and
``xcor_tile`` and in the registers, to the cycle. A host configures the chip
and reads the integrators through the SPI port. The samples of the 32
receivers arrive on ``sample_in`` with their forwarded clock. Times are given
in core cycles of ``clk_core`` (7.5 ns) unless another clock is named.


Chip ports
==========

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. The pad
instances are named ``u_pad_<port>`` with the bit appended for buses (for
example ``u_pad_sample_in_0``). Supply pads are kept in the netlist with their
power pins unconnected in the RTL.

=====================  =====  ===========  ==================================================
Port                   Dir    Side         Function
=====================  =====  ===========  ==================================================
``sample_in[31:0]``    in     west, south  Bit r is receiver r, captured on rising
                                           ``clk_sample``. Bits 15:0 west, 31:16 south.
``clk_sample``         in     south        Forwarded sample clock, 100 MHz ±500 ppm with at
                                           most 40 ps of cycle jitter, slot next to the
                                           south-west corner
``clk_core``           in     north        Core clock, 133.3 MHz ±500 ppm with at most 40 ps
                                           of cycle jitter
``rst_n``              in     north        Chip reset, active low
``spi_sck``            in     north        SPI clock, at most 25 MHz, high and low for at
                                           least 20 ns each, low between transactions
                                           (mode 0). It may pause low inside a transaction.
``spi_cs_n``           in     north        SPI select, active low
``spi_mosi``           in     north        SPI data to the chip
``spi_miso``           out    north        SPI data from the chip, always driven
``test_mode``          in     north        1 bypasses the reset synchronizers (test only)
``scan_en``            in     north        Scan shift enable
``scan_in[7:0]``       in     north        Scan chain inputs
``scan_out[7:0]``      out    east         Scan chain outputs, tied low in the RTL
=====================  =====  ===========  ==================================================

============================  ======  ===================================================
Pin timing                    Mode    Value at the pins
============================  ======  ===================================================
``sample_in``                 func    changes 1.0 ns (min) to 4.5 ns (max) after rising
                                      ``clk_sample``
``spi_cs_n``, ``spi_mosi``    func    change 0 ns (min) to 18 ns (max) after rising
                                      ``spi_sck``
``spi_miso``                  func    valid 0 ns (min) to 20 ns (max) after the launching
                                      rising edge, into 10 pF
``scan_in``, ``scan_out``     shift   0 ns (min) to 16 ns (max) after the 25 MHz test
                                      clock, 10 pF on outputs
============================  ======  ===================================================

In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift``, both are 1 and
all three clock pins carry one 25 MHz clock, whose edges may differ between the
pins by up to 1 ns.


Tile ports
==========

All inputs except ``rst_n`` are sampled on the rising edge of ``clk``. The
values that are on the inputs in port cycle u are registered into P at the end
of cycle u.

=====================  =====  ================================================
Port                   Dir    Function
=====================  =====  ================================================
``clk``                in     Core clock (``clk_core``)
``rst_n``              in     Reset, asserted asynchronously, released
                              synchronously by the chip
``fold``               in     Static. 0 square, 1 folded triangle.
``row_tap[15:0]``      in     Row lanes
``col_tap_i[7:0]``     in     Column lanes, I taps
``col_tap_q[7:0]``     in     Column lanes, Q taps
``tap_valid``          in     The lanes of this cycle hold a sample
``sweep_start``        in     First cycle of a sweep
``frame_start``        in     First cycle of a frame, always with
                              ``sweep_start``
``rd_en``              in     Read request for word ``rd_addr``
``rd_addr[7:0]``       in     Word address of the request
``rd_data[31:0]``      out    Read data, ``RD_LATENCY`` = 6
``scan_en``            in     Scan shift enable
``scan_in[1:0]``       in     Scan chain inputs
``scan_out[1:0]``      out    Scan chain outputs, tied low in the RTL
=====================  =====  ================================================

``PRESCALE_BITS`` (default 10, legal 10 to 12) sets the prescaler width and
changes no result.


Registers
=========

Addresses are 16-bit word addresses and data words are 32 bits.

=================  ===================  ======  ============  =====================================
Address            Name                 Access  Reset         Bits
=================  ===================  ======  ============  =====================================
0x0000             ``ID``               RO      0x58434F52    "XCOR" in ASCII
0x0001             ``CTRL``             RW      0             [0] ``RUN``
0x0002             ``STATUS``           RO      0             see below
0x0003             ``FRAME_LEN``        RW      1024          [22:0] sweeps per frame
0x0100 + r         ``DELAY[r]``         RW      0             [8:0] delay of receiver r in samples,
                                                              r = 0 to 31
0x0200 + 16t + i   ``ROW_SEL[t][i]``    RW      see below     [6] ``ONE`` (from release 1.2),
                                                              [5] tap (0 I, 1 Q), [4:0] receiver,
                                                              tile t, row i
0x0300 + 8t + j    ``COL_SEL[t][j]``    RW      see below     [4:0] receiver, tile t, column j
0x1000 + 256t + a  tile word            RO      undefined     integrator word a of tile t's
                                                              readout bank
=================  ===================  ======  ============  =====================================

The select reset values give all 496 baselines, with ``ONE`` at 0:

=====  ===================================  ===================================  ==============
Tile   ``ROW_SEL`` i = 0 to 7               ``ROW_SEL`` i = 8 to 15              ``COL_SEL`` j
=====  ===================================  ===================================  ==============
0      i                                    i                                    16 + j
1      i                                    i                                    24 + j
2      i                                    0x20 + (i - 8)                       8 + j
3      16 + i                               0x20 + (i + 8)                       24 + j
=====  ===================================  ===================================  ==============

A write stores only the bits listed. ``FRAME_LEN`` ignores bits 31:23 and
stores a resulting 0 as 1. ``DELAY`` ignores bits 31:9 and stores a value above
480 as 480. Reads return the stored (pending) value with every other bit 0.
Writes to read-only and unmapped addresses are ignored, and unmapped addresses
read 0. No read has a side effect.

=======  =================  ================================================================
Bits     Field              Meaning
=======  =================  ================================================================
15:0     ``FRAME_COUNT``    Bank swaps since reset, wrapping at 2^16
16       ``RUNNING``        The frame timer is not in IDLE
17       ``CHANGED``        A ``DELAY``, ``ROW_SEL`` or ``COL_SEL`` write was copied at the
                            load point of the frame in the readout bank
18       ``FIRST``          The frame in the readout bank is frame 0 of a run
19       ``OVERFLOW``       A sample was dropped at a full FIFO. Sticky until ``rst_n``.
20       ``VALID``          The readout bank holds a complete frame
31:21    \-                 0
=======  =================  ================================================================

A write counts for ``CHANGED`` whatever its value. ``OVERFLOW`` cannot be set
while both clocks run at their specified periods.


SPI transactions
================

The SPI port works in mode 0. A transaction starts when ``spi_cs_n`` falls and
ends when it rises. All fields are sent MSB first and every bit is sampled on a
rising edge of ``spi_sck``. Rising edges are numbered from 1 within the
transaction. A transaction is a command byte (0x02 write, 0x03 read), a 16-bit
address and then data words. A burst continues with the next word at the next
address, wrapping from 0xFFFF to 0x0000. Any other command is ignored to the end of
its transaction.

.. list-table::
   :header-rows: 1
   :widths: 18 20 42 20

   * - Rising edge
     - ``spi_mosi``
     - Chip action
     - ``spi_miso`` after the edge
   * - 1 to 8
     - command, bit 7 to 0
     -
     - 0
   * - 9 to 24
     - address A, bit 15 to 0
     - read: edge 24 requests word 0 at A
     - 0
   * - 25+32k to 56+32k
     - write: word k, bit 31 to 0
     - write: edge 56+32k copies word k and its address A+k into the holding
       register and flips the request toggle
     - 0
   * - 25 to 31
     - read: ignored
     -
     - 0
   * - 32+32k
     - read: ignored
     - read: launches bit 31 of word k and requests word k+1 at A+k+1
     - word k, bit 31
   * - 32+32k+i, i = 1 to 31
     - read: ignored
     - read: launches bit 31-i of word k
     - word k, bit 31-i

You sample bit 31 of read word k at edge 33+32k and bit 0 at edge 64+32k.
Word 0 has 8 ``spi_sck`` periods (320 ns, 42 core cycles) to be fetched and
every later word 32 periods. The chip sends zeros for a word whose fetch has
not finished by its launch edge, which happens only while the core is held in
reset or has not yet accepted requests. ``spi_miso`` is 0 outside read data and
while ``spi_cs_n`` is high. ``spi_cs_n`` must stay high for at least 20 ns
between transactions.

The core synchronizes the request toggle on ``clk_core`` and then performs the
write or read. A completed write reaches its register within 40 core cycles of
its last edge. Writes other than ``CTRL`` are held while the frame timer is
near a load point (16 cycles either side of it in RUN, samples 505 to 537 in
FILL), so a write can take up to 52 core cycles in FILL. Any two core accesses are at least 8 ``spi_sck`` periods (about
42 core cycles) apart. A read in a later transaction comes at least 24 periods
after the last edge of a write and returns the written value.


Operation
=========

Start
-----

Writing ``CTRL.RUN`` = 1 while the frame timer is in IDLE moves it to FILL and
sets ``RUNNING``. The sample domain then leaves its own reset through its
two-flop synchronizer. Sample index n = 0 is the value on ``sample_in`` at the
first rising ``clk_sample`` edge after that release, and each following edge
gives the next n. The FIFO read register takes a sample on the third or fourth
rising ``clk_core`` edge after the ``clk_sample`` edge that writes it into the
FIFO (the edge after its capture). Samples enter the delay unit in order, one
per core-input cycle with ``valid``. The exact edge of n = 0 depends on the
phase of the two clocks. A testbench that needs it keeps the samples constant
around the release or finds it from the self-term counts.

When sample 521 (B + 481, with the base latency B = 40) enters, the load
point for frame 0 takes place. In the core-input cycle in which sample 649 (B + 481 + 128) enters, the timer
issues the frame 0 mark (``sweep_start``, ``frame_start`` and ``running`` = 1
from this cycle) and enters RUN. Call that core-input cycle M0.

Sweeps, frames and load points
------------------------------

A sweep mark is issued every 512 core cycles from M0, whether or not the cycle
holds a sample. Let M_f be the core-input cycle of frame f's mark and FL_f the
``FRAME_LEN`` taken at frame f's load point. Then M_(f+1) = M_f + 512 x FL_f.
The load point for frame f+1 is the core-input cycle M_(f+1) - 160, which is
sweep cycle 352 of frame f's last sweep. At a load point every pending
``DELAY``, ``ROW_SEL``, ``COL_SEL`` and ``FRAME_LEN`` value is copied, and
frame f+1 uses these values.

Because marks travel with the samples, every rule below holds in core-input
cycles.
The configuration of frame f applies to every sample that enters in a cycle from
M_f up to M_(f+1) - 1. The delays switch at R in the cycle that carries the
frame mark, and the crossbar switches as that cycle passes from R to X.

Taps, lanes and results
-----------------------

For a sample n that enters in a cycle with ``running`` = 1, the taps are:

* ``tap_i[r]`` = x_r[n - 40 - d_r]
* ``tap_q[r]`` = x_r[n - 39 - d_r]

where x_r is the sample stream of receiver r and d_r is the frame's
``DELAY[r]``. Tile t then receives ``row_tap[i]`` as the tap named by
``ROW_SEL[t][i]``, and ``col_tap_i[j]``, ``col_tap_q[j]`` as ``tap_i`` and
``tap_q`` of receiver ``COL_SEL[t][j]``. ``tap_valid`` is 1 for exactly these
samples.

While the frame's ``ROW_SEL[t][i]`` has ``ONE`` set, ``row_tap[i]`` is a
constant 1 in place of the selected tap, and ``tap_valid`` is unchanged. The
rule holds per agreement word, over the word's own window: a word whose two
operands (a and b_i for I-I, a and b_q for I-Q, see Cell operands) include one
constant row counts the ones of the other operand, a word with both operands
constant counts every valid sample, and a word without a constant operand is
unchanged. In a square tile, cell (i, c) counts the ones of ``col_tap_i[c]`` in
its I-I word and of ``col_tap_q[c]`` in its I-Q word. In a folded tile with row
k (0 to 7) constant, these words change:

=====================================  ================================  ================================
Cell                                   I-I word counts                   I-Q word counts
=====================================  ================================  ================================
(k+8, c), c > k                        ones of ``row_tap[c]``            unchanged
(k+8, k), the diagonal                 every valid sample, as before     ones of ``row_tap[k+8]``
(r, k), r = 8 to k+7                   ones of ``row_tap[r-8]``          ones of ``row_tap[r]``
(k, c), upper half                     ones of ``col_tap_i[c]``          ones of ``col_tap_q[c]``
=====================================  ================================  ================================

With row m = k+8 constant, the I-Q word of cell (m, c), c >= k, counts the ones
of ``row_tap[c]`` and its I-I word is unchanged. Release 1.1 ignores ``ONE``
and reads it back as 0, which tells host software whether a chip has the bit.
A write of ``ONE`` counts for ``CHANGED`` like any other ``ROW_SEL`` write, so
probe for the bit while the frame timer is in IDLE.

Word a = 32c + 2r + type of tile t in frame f counts the agreements of cell
(r, c) (I-I for type 0, I-Q for type 1, see Tile behaviour) over the samples
that enter with ``running`` = 1 in the core-input cycles from M_f - 512 + 2a to
M_(f+1) - 513 + 2a. A frame thus spans 512 x FL_f cycles for every word, shifted
by 2a. Its first 512 - 2a cycles still use the previous frame's configuration,
which is why a changed frame is flagged. Frame 0 counts nothing before M0.

STATUS
------

Every frame mark except the frame 0 mark of a run ends a complete frame and
swaps the banks. When such a mark passes R (R cycle t), ``STATUS`` changes in
cycle t+1. ``FRAME_COUNT`` increments, ``CHANGED`` and ``FIRST`` take the flags
of the frame that has just ended, and ``VALID`` is set. The tiles flip their
readout bank 18 core cycles after the mark passes R (``U_f`` + 16 below). The
frame 0 mark of a run swaps nothing, and ``STATUS`` keeps its value. After
reset, ``FRAME_COUNT``, ``CHANGED``, ``FIRST`` and ``VALID`` therefore stay 0
until frame 1's mark brings frame 0.

Stop and restart
----------------

While in RUN the timer looks at ``CTRL.RUN`` in the core-input cycle before each
frame mark. If it is 0, that mark becomes the stop mark. It is issued with
``sweep_start`` and ``frame_start`` and with ``running`` = 0 from that cycle. It
ends the last frame and begins a frame that is never completed. The timer
runs that one sweep of 512 cycles, enters IDLE and holds the sample domain
(capture register and FIFO) in reset. The last frame is in the readout bank
from 18 cycles after the stop mark passes R, and ``STATUS`` describes it with
``VALID`` = 1.

A new ``CTRL.RUN`` = 1 starts FILL again from n = 0. The last frame of the
stopped run and its ``STATUS`` stay as they are through the stop sweep, IDLE,
FILL and the whole of the new run's frame 0, because the new frame 0 mark swaps
nothing. Frame 1's mark brings frame 0 of the new run with ``FIRST`` = 1. The
frame that the stop mark began is never readable. To read a short frame
completely, you stop the timer after it.


Tile behaviour
==============

Cell operands
-------------

Cell (r, c), r = 0 to 15, c = 0 to 7, takes three lane bits a, b_i and b_q of
port cycle u:

==================================  ====================  ====================  ====================
Cell                                a                     b_i                   b_q
==================================  ====================  ====================  ====================
``fold`` = 0, or r < 8              ``row_tap[r]``        ``col_tap_i[c]``      ``col_tap_q[c]``
``fold`` = 1, r >= 8, c < r-8       ``col_tap_i[r-8]``    ``col_tap_i[c]``      ``col_tap_q[c]``
``fold`` = 1, r >= 8, c > r-8       ``row_tap[c]``        ``row_tap[r-8]``      ``row_tap[r]``
``fold`` = 1, r >= 8, c = r-8       ``row_tap[c]``        ``row_tap[c]``        ``row_tap[r]``
==================================  ====================  ====================  ====================

The agreements are ii = ``tap_valid`` AND NOT (a XOR b_i) and iq = ``tap_valid``
AND NOT (a XOR b_q). The agreement register A holds those of port cycle u in
cycle u+2, and they are counted into the prescalers at the end of cycle u+2.
On the diagonal of a folded tile, ii counts the valid cycles.

Sweeps and prescalers
---------------------

Prescaler a = 32c + 2r + type (``{c[2:0], r[3:0], type}``) is the I-I (type 0)
or I-Q (type 1) count of cell (r, c). Let U_n be the port cycle that carries
``sweep_start`` of sweep n. Sweep n captures prescaler a at the end of the
cycle in which A holds port cycle U_n + 2a. The captured count covers the port
cycles from U_n - 512 + 2a to U_n + 2a - 1, and the agreement of port cycle
U_n + 2a is the first of the next count, so no agreement is lost. Before the
first capture after reset the prescalers count from 0.

While frames run, ``sweep_start`` comes exactly every 512 port cycles. When none
comes at U_n + 512, no capture follows sweep n. A new run starts with
``frame_start``. The chip keeps ``tap_valid`` at 0 from the last
``sweep_start`` of a run until the first of the next, and a tile testbench must
do the same. That last sweep flushes the counts and leaves the
prescalers at 0, and no prescaler holds more than 512.

Frames and integrators
----------------------

A frame begins with the sweep that carries ``frame_start`` and ends when the
next ``frame_start`` arrives. The tile does not need ``FRAME_LEN``. For a
frame of sweeps n0 to n0+FL-1, integrator word a is the sum of the frame's
captures of prescaler a, which is the agreements of port cycles
U_n0 - 512 + 2a to U_(n0+FL) - 513 + 2a. The first sweep of a frame writes its
captures without reading, and later sweeps read, add and write.

A frame is written to the write bank and read from the readout bank, and the
two always differ. A ``frame_start`` that comes exactly 512 port cycles after
the previous ``sweep_start`` ends a complete frame and swaps the banks. The
last writes of that frame, in the first cycles of the next frame, still go to
its bank. A ``frame_start`` after a gap (the first of a run, after reset or
after the stop sweep) begins its frame in the current write bank without a
swap, so the readout bank keeps the last complete frame. Reset makes bank 0
the write bank and bank 1 the readout bank.

Readout
-------

``rd_en`` high in port cycle u requests word ``rd_addr``. Requests are at least
4 cycles apart. ``rd_data`` shows the word from port cycle u+6 and holds it
until the next request's word replaces it at u'+6. Every request is served
with this latency, because host reads use the integrator's read slots on the
other macro or the read slots that a first sweep leaves free.

Let U_f be the port cycle that carries the ``frame_start`` that ends frame f
and swaps the banks. A request with u >= U_f + 16 reads frame f. A request
with u < U_f + 16 reads the bank that was the readout bank before, which holds
the complete frame before frame f. The exception is words a < 8 requested in
U_f to U_f + 15, which may already hold frame f+1's first capture (the order
is free for those).

While ``rst_n`` is low the tile ignores its inputs, and it clears the
prescalers, the sweep state and ``rd_data`` (to 0) and resets the bank bits.
It does not clear the SRAMs, and read data are undefined until 16 cycles after
the first swap. A request in the first cycle after ``rst_n`` is released is
served normally.


Reading a frame
===============

To read a complete frame you proceed as follows:

#. Poll ``STATUS`` until ``FRAME_COUNT`` changes, and keep the new count c1
   and the flags.
#. Read the 1,024 words from 0x1000 to 0x13FF in one burst.
#. Read ``STATUS`` again for its count c2.

If c2 equals c1, every word comes from the frame that the flags of step 1
describe. The bank flips 17 core cycles after ``FRAME_COUNT`` changes, and any
two core accesses are at least 42 core cycles apart. A word can therefore come
from the older bank only if the count changed after step 1, which step 3 shows.
If c2 differs, read again. Use a frame only if ``VALID`` is 1. A frame with
``FIRST`` counted nothing before its mark, and one with ``CHANGED`` mixes two
configurations. A full burst takes 1.31 ms. With the shortest gaps that the
pin timing allows, the ``STATUS`` request of step 3 comes 1,314.6 us after that
of step 1, and step 1 sees a new count up to 2.56 us (one poll) after it
changes. At 25 MHz the procedure therefore confirms a full readout from
``FRAME_LEN`` = 344 (1.321 ms).


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 22 30 34

   * - Domain
     - Reset by
     - Cleared
     - First access after
   * - core and tiles (``clk_core``)
     - ``rst_n``, released by a two-flop synchronizer
     - every register to its reset value, timer IDLE, ``STATUS`` 0, the tiles
       as in Readout. The SRAMs keep their data.
     - SPI requests are ignored until the core has seen the SPI side idle
       for four consecutive cycles. The SPI side is idle from ``spi_cs_n``
       high until the first ``spi_sck`` edge of the next transaction, and
       ``rst_n`` does not make it idle. A transaction whose first ``spi_sck``
       edge comes 60 ns or more after ``rst_n`` rises is served if ``spi_cs_n``
       was high from that rise until the transaction starts. A transaction
       that ``rst_n`` interrupted has no effect, and the next one is served.
   * - sample (``clk_sample``)
     - ``rst_n`` through its own synchronizer, and the frame timer in IDLE
     - capture register, both FIFO pointers, overflow detector
     - ``sample_in`` is ignored while in reset. n = 0 is taken at the first
       edge after the release.
   * - SPI (``spi_sck``)
     - ``spi_cs_n`` high or ``rst_n`` low
     - bit counter and command state
     - The next transaction starts at edge 1.
   * - SPI holding register
     - ``rst_n`` only
     - holding register and request toggle
     - A completed word is still performed after ``spi_cs_n`` rises.

With ``test_mode`` = 1 every reset comes straight from the pad, and you must
release ``rst_n`` clear of all clock edges.


Where requests meet
===================

=========================================  ===================================================================
Case                                       Outcome
=========================================  ===================================================================
Host read around a bank swap               The tile rule in Readout. At the chip, ``FRAME_COUNT`` before and
                                           after the readout detects every swap inside it.
Host read and integrator access            Never on one macro in one cycle. Every read is served at
                                           ``RD_LATENCY``.
Register write near a load point           Completed 32 core cycles or more before the load point, it takes
                                           effect at the coming mark. Completed after the load point, it
                                           takes effect at the mark after. Between, the order is free and
                                           ``CHANGED`` tells which frame took it.
Two writes between two load points         The later value is used.
Write word cut off by ``spi_cs_n``         No effect. Earlier words of the burst have taken effect. A word
                                           whose edge 56+32k came before ``spi_cs_n`` rose (0 ns or more) takes
                                           effect.
Read cut off by ``spi_cs_n``               No effect.
``rst_n`` released inside a transaction    The whole transaction has no effect. Its ``spi_miso`` bits carry no
                                           meaning.
``rst_n`` asserted in mid-traffic          Every domain stops at once. The frame in progress and the readout
                                           are lost, and read data stay undefined until frame 1's mark of the
                                           next run.
Write to a read-only or unmapped address   Ignored. Unmapped addresses read 0, also within a burst.
``FRAME_LEN`` written 0                    Stored and read back as 1. So is 0x00800000 (bits 31:23 ignored).
``FRAME_LEN`` = 1                          Every sweep is a frame, the load point is in every sweep and the
                                           banks swap every 3.84 us. Single words can be read, but no
                                           readout can be proven within one frame.
``FRAME_LEN`` = 8,388,607 (maximum)        A frame lasts 32.2 s and no word exceeds 4,294,966,784.
``DELAY`` = 0                              Taps x[n-40] and x[n-39].
``DELAY`` = 480, or written above 480      Taps x[n-520] and x[n-519]. Above 480 is stored as 480.
Delays changed in consecutive frames       Each frame uses its delays from its mark at R, also between 0
                                           and 480 and with ``FRAME_LEN`` = 1. No tap comes from a stale word.
First frame after reset or restart         Every tap holds a sample of the run, at every delay up to 480.
``CTRL.RUN`` = 1 in FILL or RUN            No effect.
``CTRL.RUN`` = 0 in FILL                   Back to IDLE at once and the sample domain is reset. No mark is
                                           issued and ``FRAME_COUNT`` keeps its value. A write completed 16
                                           core cycles or more before the frame 0 mark acts in FILL, one
                                           completed after that mark stops the timer at frame 1's mark.
                                           Between, the order is free.
``CTRL.RUN`` = 0 in RUN                    A write completed 16 core cycles or more before a frame mark stops
                                           at that mark, one completed after it at the next mark. Between,
                                           the order is free.
``CTRL.RUN`` 0 and back to 1 in one frame  No stop. ``RUN`` is looked at only at frame boundaries.
``CTRL.RUN`` = 1 during the stop sweep     The sweep ends, IDLE lasts one cycle and resets the sample domain,
                                           and FILL follows.
Host read after a stop, up to frame 1's    The stopped run's last frame, with its ``STATUS``, as in Stop and
mark of the next run                       restart.
``sample_in`` while the timer is in IDLE   Ignored. No word enters the FIFO.
FIFO full                                  The word is dropped and ``OVERFLOW`` is set until ``rst_n``.
``rd_en`` at the tile while in reset       Ignored. A request in the first cycle after release is served.
=========================================  ===================================================================
