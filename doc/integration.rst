======================
XCOR integration notes
======================

``xcor_chip`` correlates 32 one-bit receivers at 100 MS/s and integrates the
I-I and I-Q agreements of all 496 baselines, which a host reads over SPI. The
die holds a pad ring of 81 pads, the top logic in a band along the west side,
and four instances of the hardened array tile ``xcor_tile`` in a column along
the east side. The behaviour at the ports is specified to the cycle in the XCOR
interface specification, and the structure, floorplan and clocking in the XCOR
correlator chip specification (called the chip specification below). Each
figure here names the run record or the section that sets it. These notes
describe release 1.1 (commit 49dff0a) and its release run, release_1_1, which
made the hand-off views.

Release 1.1 adds clock gates to the tile and to the delay unit (chip
specification, Clock gating). It keeps the tile's outline and pins, and the
chip's pin plan and grid. While the array integrates the chip draws
172.60 mW, against 266.78 mW for release 1.0 in the same window (run
power_1), so the VDD current falls from about 222 mA to about 144 mA there.
The die grew from 3,220 to 3,222 um, because the floorplan sizes the band
from the top's synthesized cells, which the delay unit's gates added to. The
signal pads and the east side's pads kept their positions; the supply pads of
the north, south and west sides moved by 1 to 2 um, and the tiles by 1.92 um
to the east. Release 1.0 is commit 3942fed (run release_1_0).


Package and board
=================

Pad ring
--------

Each pad is an I/O cell with the kit's bond pad outside it, toward the die
edge. Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. The
pad instances are named ``u_pad_<port>``, with the bit appended for buses
(``u_pad_sample_in_0``), and the supply pads after their side
(``u_pad_vdd_west_0``, ``u_pad_iovdd_west``).

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Value
     - Source
   * - die
     - 3,222 um square (3,220 um in release 1.0)
     - release_1_1
   * - pads
     - 81, of which 57 signal and 24 supply pads (north 22, east 14, south 23,
       west 22)
     - release_1_1
   * - I/O cell
     - 80 x 180 um, corner cells ``sg13g2_Corner`` of 180 x 180 um
     - chip specification, Floorplan
   * - bond pad
     - ``bondpad_70x70``, 70 x 70 um, opened on TopMetal2
     - chip specification, Floorplan
   * - bond pad position
     - 70 to 140 um from the die edge, between the 70 um seal-ring offset
       and the I/O cell, centred on the cell
     - chip specification, Sizes and margins, and release_1_1
   * - signal pad pitch
     - 80 um
     - release_1_1

The table gives the pad order. A position is the centre of the pad and of its
bond pad along its side, in um from the south-west corner of the die. It is x
on the north and south sides and y on the east and west sides. The positions
were read from the database of release_1_1 with the pad order script of
``make handoff``.

.. list-table::
   :header-rows: 1
   :widths: 10 32 58

   * - Side
     - Position (um)
     - Pads, in order
   * - west
     - 360 to 1,560
     - ``sample_in[0]`` to ``sample_in[15]``, 80 um apart
   * - west
     - 1,709, 1,926, 2,143, 2,360, 2,577, 2,794
     - VDD, VSS, IOVDD, IOVSS, VDD, VSS
   * - south
     - 360
     - ``clk_sample``
   * - south
     - 440 to 1,640
     - ``sample_in[16]`` to ``sample_in[31]``, 80 um apart
   * - south
     - 1,782, 1,986, 2,189, 2,393, 2,597, 2,800
     - VDD, VSS, IOVDD, IOVSS, VDD, VSS
   * - north
     - 360 to 1,560
     - ``clk_core``, ``rst_n``, ``spi_sck``, ``spi_cs_n``, ``spi_mosi``,
       ``spi_miso``, ``test_mode``, ``scan_en``, ``scan_in[0]`` to
       ``scan_in[7]``, 80 um apart
   * - north
     - 1,709, 1,926, 2,143, 2,360, 2,577, 2,794
     - VDD, VSS, IOVDD, IOVSS, VDD, VSS
   * - east
     - 732, 822
     - ``scan_out[0]``, ``scan_out[1]``, beside ``u_tile0``
   * - east
     - 1,010, 1,100
     - VDD, VSS
   * - east
     - 1,288, 1,378
     - ``scan_out[2]``, ``scan_out[3]``, beside ``u_tile1``
   * - east
     - 1,565, 1,655
     - IOVDD, IOVSS
   * - east
     - 1,843, 1,933
     - ``scan_out[4]``, ``scan_out[5]``, beside ``u_tile2``
   * - east
     - 2,121, 2,211
     - VDD, VSS
   * - east
     - 2,398, 2,488
     - ``scan_out[6]``, ``scan_out[7]``, beside ``u_tile3``

Supplies
--------

The core runs from VDD and the pad ring's drivers from IOVDD. Each side has two
VDD, two VSS, one IOVDD and one IOVSS pad, and a ring on TopMetal1 and
TopMetal2 around the core joins the core supply pads.

.. list-table::
   :header-rows: 1
   :widths: 12 10 26 30 22

   * - Rail
     - Pads
     - Voltage
     - Current
     - Source
   * - VDD
     - 8
     - 1.2 V (sign-off corners 1.08 to 1.32 V)
     - 144 mA while the array integrates, about 18 mA a pad if the eight
       pads share it evenly
     - release_1_1, derived below
   * - VSS
     - 8
     - 0 V
     - 144 mA, the return of VDD
     - release_1_1, derived below
   * - IOVDD
     - 4
     - 3.3 V (I/O corners 3.0 to 3.6 V)
     - not reported, about 0.4 mA for each output that toggles at 12.5 MHz
       into 10 pF
     - derived below
   * - IOVSS
     - 4
     - 0 V
     - the return of IOVDD
     -

The sign-off power run of release_1_1 gives 172.60 mW at the typical corner
(1.20 V, 25 °C), with the switching activity of the chip bench's workload at
133.3 MHz and 100 MS/s, over the 184 us in which the array integrates
(11,735 to 196,055 ns of the bench); the readout that follows is not counted.
Its report has no figure per rail. Its IR-drop analysis draws the whole power
from VDD, and 172.60 mW / 1.2 V gives the 144 mA above. The split below is the
sum of the run's power table by instance. Release 1.0 drew 266.78 mW in the
same window (run power_1).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - Power
     - Source
   * - four tiles
     - 4 x 28.16 mW = 112.64 mW
     - release_1_1
   * - top logic, standard cells
     - 56.98 mW
     - release_1_1
   * - four delay SRAMs
     - 2.77 mW
     - release_1_1
   * - pad cells
     - 0.22 mW
     - release_1_1
   * - total
     - 172.60 mW
     - release_1_1
   * - static drop, fed at the supply pads
     - VDD 7.885 mV (0.66 %), VSS 5.060 mV (0.42 %)
     - release_1_1

The IOVDD figure is an estimate from the board load of 10 pF, because the
sign-off run does not analyse that rail. An output that toggles at the full
25 MHz bit rate rises at most 12.5 million times a second and draws
10 pF x 3.3 V x 12.5 MHz = 0.41 mA. That applies to ``spi_miso`` during a read
and to each ``scan_out`` pin in shift.

Board connections
-----------------

In operation you hold ``test_mode``, ``scan_en`` and ``scan_in[7:0]`` low. The
functional constraints assume these levels, and no other level is timed. The
outputs ``spi_miso`` and ``scan_out[7:0]`` are timed into 10 pF each. That load
lies within the delay tables of ``sg13g2_IOPadOut16mA`` but above its
``max_capacitance`` of 2.1 pF at the slow corner, so keep the board load at
10 pF or less. The
scan outputs carry no function in operation. They show the last flop of their
chains and therefore toggle, and you may leave them open.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Pin
     - Board connection
     - Source
   * - ``test_mode``, ``scan_en``
     - low in operation, high in shift
     - interface specification, Chip ports
   * - ``scan_in[7:0]``
     - low in operation
     - chip constraints, func mode
   * - ``spi_miso``, ``scan_out[7:0]``
     - at most 10 pF
     - interface specification, Chip ports


Clocks
======

The chip has three clock inputs, and they are mutually asynchronous. You need
no phase relation between them. Each crossing passes a two-flop synchronizer
or a Gray-coded pointer inside the chip.

.. list-table::
   :header-rows: 1
   :widths: 16 20 14 28 22

   * - Clock
     - Frequency
     - Pad
     - Use
     - Source
   * - ``clk_core``
     - 133.3 MHz (7.5 ns) ±500 ppm, at most 40 ps of cycle jitter
     - north
     - core and the four tiles
     - interface specification, Chip ports
   * - ``clk_sample``
     - 100 MHz (10 ns) ±500 ppm, at most 40 ps of cycle jitter
     - south, next to the south-west corner
     - forwarded by the receivers with ``sample_in``, capture register and
       FIFO write side
     - interface specification, Chip ports
   * - ``spi_sck``
     - at most 25 MHz (40 ns)
     - north
     - SPI port, mode 0, low between transactions
     - interface specification, Chip ports

The windows at the pins are these. Each is measured from the rising edge of the
clock named.

.. list-table::
   :header-rows: 1
   :widths: 28 46 26

   * - Pins
     - Window
     - Source
   * - ``sample_in[31:0]``
     - change 1.0 ns (min) to 4.5 ns (max) after rising ``clk_sample``
     - interface specification, Chip ports
   * - ``spi_cs_n``, ``spi_mosi``
     - change 0 ns (min) to 18 ns (max) after rising ``spi_sck``
     - interface specification, Chip ports
   * - ``spi_miso``
     - valid 0 ns (min) to 20 ns (max) after the launching rising edge, into
       10 pF
     - interface specification, Chip ports
   * - ``spi_cs_n``
     - high for at least 20 ns between transactions
     - interface specification, SPI transactions

Each sample is captured on the ``clk_sample`` edge after the one that launched
it. Your receiver must therefore keep ``sample_in`` stable from 4.5 ns after
one edge until 1.0 ns after the next, which leaves the chip 5.5 ns of setup and
1.0 ns of hold at its pins. On the SPI side your host changes ``spi_cs_n`` and
``spi_mosi`` within 18 ns of a rising ``spi_sck`` edge, and it samples
``spi_miso`` on the next rising edge, which leaves 20 ns for the board and the
host's setup at 25 MHz. The first rising edge of a transaction therefore comes
at least 22 ns after ``spi_cs_n`` falls. ``spi_cs_n`` may rise as early as the
last edge of the transaction (0 ns after it).


Start-up
========

Reset
-----

``rst_n`` clears every register asynchronously. It is released through
two-flop synchronizers, so the core and the tiles leave reset on the second
rising ``clk_core`` edge after ``rst_n`` rises. The SRAMs keep their contents
through a reset. You bring the chip up as follows:

#. Hold ``rst_n`` low with ``test_mode``, ``scan_en`` and ``scan_in`` low,
   ``spi_cs_n`` high and ``spi_sck`` low.
#. Run ``clk_core``, then release ``rst_n``. ``clk_sample`` must run before
   you start the frame timer, because the sample domain leaves its reset
   through a synchronizer of its own.
#. Keep ``spi_sck`` still for at least 60 ns after ``rst_n`` rises, and
   ``spi_cs_n`` high until the first transaction starts. The core serves
   requests once it has seen the SPI side idle for four consecutive core
   cycles.
#. Read ``ID`` to confirm that the core serves requests. A read that the core
   has not yet accepted returns 0.

A transaction that ``rst_n`` interrupts, or inside which ``rst_n`` is released,
has no effect, and the next transaction is served.

.. list-table::
   :header-rows: 1
   :widths: 44 30 26

   * - Event
     - Time
     - Source
   * - core and tiles leave reset
     - second rising ``clk_core`` edge after ``rst_n`` rises
     - interface specification, Resets
   * - first ``spi_sck`` edge after ``rst_n`` rises
     - 60 ns or more, ``spi_cs_n`` high from that rise until the transaction
       starts
     - interface specification, Resets
   * - core accepts requests
     - after four consecutive idle core cycles
     - interface specification, Resets
   * - frame 0 mark after ``CTRL.RUN`` = 1
     - when sample 649 enters, about 6.5 us of samples at 100 MS/s
     - interface specification, Start
   * - first complete frame readable
     - at frame 1's mark, ``FRAME_LEN`` x 3.84 us after the frame 0 mark
     - interface specification, STATUS
   * - tile words defined
     - 16 core cycles after the first bank swap
     - interface specification, Readout

First frame
-----------

Nothing is counted until you write ``CTRL.RUN`` = 1. The frame timer then
fills the delay history and issues the frame 0 mark when sample 649 enters
the core. Frame 0 counts nothing before its mark and is flagged with
``FIRST``. Frame 1's mark ends it, swaps the banks and sets ``VALID``. Before
that mark you read the following:

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Address
     - Read value before the first complete frame
     - Source
   * - ``ID`` (0x0000)
     - 0x58434F52 ("XCOR")
     - interface specification, Registers
   * - ``STATUS`` (0x0002)
     - 0 after reset, 0x00010000 (``RUNNING``) from the ``CTRL.RUN`` write
       until frame 1's mark
     - interface specification, STATUS
   * - RW registers
     - the pending value last written, or the reset value
     - interface specification, Registers
   * - tile words (0x1000 to 0x13FF)
     - undefined, because reset does not clear the SRAMs
     - interface specification, Readout

After a stop and a new start the previous run's last frame and its ``STATUS``
stay readable until frame 1's mark of the new run. They are replaced only by a
complete frame.


Programming
===========

Registers and transactions
--------------------------

A transaction is a command byte (0x02 write, 0x03 read), a 16-bit word address
and then 32-bit data words, all MSB first and sampled on rising ``spi_sck``
edges. A burst goes on to the next address with each word. In a read you
sample the first data bit at edge 33, after eight edges that carry no data.

.. list-table::
   :header-rows: 1
   :widths: 20 16 44 20

   * - Address
     - Register
     - Bits
     - Reset
   * - 0x0000
     - ``ID``
     - "XCOR" in ASCII, read only
     - 0x58434F52
   * - 0x0001
     - ``CTRL``
     - [0] ``RUN``
     - 0
   * - 0x0002
     - ``STATUS``
     - [15:0] ``FRAME_COUNT``, [16] ``RUNNING``, [17] ``CHANGED``,
       [18] ``FIRST``, [19] ``OVERFLOW``, [20] ``VALID``, read only
     - 0
   * - 0x0003
     - ``FRAME_LEN``
     - [22:0] sweeps per frame
     - 1024
   * - 0x0100 + r
     - ``DELAY[r]``
     - [8:0] delay of receiver r in samples
     - 0
   * - 0x0200 + 16t + i
     - ``ROW_SEL[t][i]``
     - [5] tap (0 I, 1 Q), [4:0] receiver, for row i of tile t
     - all 496 baselines
   * - 0x0300 + 8t + j
     - ``COL_SEL[t][j]``
     - [4:0] receiver, for column j of tile t
     - all 496 baselines
   * - 0x1000 + 256t + a
     - tile word
     - integrator word a of tile t's readout bank, read only
     - undefined

The addresses and bits are those of the interface specification, section
Registers, and the transaction format is in its section SPI transactions.

.. list-table::
   :header-rows: 1
   :widths: 36 18 20 26

   * - Transaction
     - ``spi_sck`` edges
     - Time at 25 MHz
     - Source
   * - write of n words
     - 24 + 32n
     - 0.96 us + 1.28 us a word
     - interface specification, SPI transactions
   * - read of n words
     - 32 + 32n
     - 1.28 us + 1.28 us a word
     - interface specification, SPI transactions
   * - completed write reaches its register
     - within 40 core cycles, and up to 52 in FILL
     - 0.39 us in FILL
     - interface specification, SPI transactions
   * - read after a write, in a later transaction
     - 24 periods or more after the write's last edge
     - 0.96 us
     - interface specification, SPI transactions

Delays and selects
------------------

``DELAY[r]`` delays receiver r by 0 to 480 samples, and a value above 480 is
stored as 480. The I tap of receiver r is then x_r[n - 40 - d_r] and the Q tap
x_r[n - 39 - d_r], where d_r is the delay. ``ROW_SEL`` picks the tap that feeds
each of a tile's 16 rows, and ``COL_SEL`` the receiver whose I and Q taps feed
each of its 8 columns. The reset values of the selects already give all 496
baselines, so you change them only for another mapping.

A write goes into a pending register. At the load point, 160 core cycles
before the next frame mark, the pending values become the next frame's. A
write that completes 32 core cycles or more before the load point takes effect
at the coming mark, and one that completes after it at the mark after. In
between, ``CHANGED`` tells you which frame took it. A frame whose delays or
selects were written is flagged with ``CHANGED``, whatever values were written,
because its first cycles still use the old configuration.

Frame length
------------

A frame lasts ``FRAME_LEN`` sweeps of 512 core cycles (3.84 us). At 25 MHz a
full readout of the 1,024 tile words can be confirmed within one frame only
from 344 sweeps. For a shorter frame you read the words in parts over several
frames, or you stop the timer after the frame and read it at leisure.

.. list-table::
   :header-rows: 1
   :widths: 40 34 26

   * - ``FRAME_LEN``
     - Frame
     - Source
   * - 1 to 8,388,607 (0 is stored as 1)
     - 3.84 us to 32.2 s
     - interface specification, Registers
   * - 1024 (reset value)
     - 3.93 ms
     - interface specification, Registers
   * - 344, minimum for a full readout
     - 1.321 ms at 25 MHz
     - interface specification, Reading a frame
   * - 88, minimum for one tile of 256 words
     - 0.338 ms at 25 MHz
     - chip specification, Integrator banks and readout

Starting and stopping
---------------------

You start the timer by writing ``CTRL`` = 1 while ``RUNNING`` is 0. You stop it
by writing ``CTRL`` = 0. The timer looks at ``RUN`` only before each frame mark,
so a write that completes 16 core cycles or more before a mark stops the
timer at that mark, and one that completes after the mark stops it at the
next. The stop mark ends the last frame, swaps the banks and sets ``VALID``.
The timer then runs one more sweep and returns to IDLE, which clears
``RUNNING``. The last frame stays in the readout bank until frame 1's mark of
the next run.

Reading a frame
---------------

The integrators write one bank while you read the other, the readout bank, at
0x1000 + 256t + a. Word a = 32c + 2r + type of tile t counts the I-I (type 0)
or I-Q (type 1) agreements of the cell in row r and column c over the frame. You read a frame as
follows:

#. Poll ``STATUS`` until ``FRAME_COUNT`` changes, and keep the new count c1
   and the flags.
#. Read the 1,024 words from 0x1000 to 0x13FF in one burst.
#. Read ``STATUS`` again for its count c2.

If c2 equals c1, all words come from the frame that the flags of step 1
describe. If not, the banks swapped during the burst and you read again. Use a
frame only if ``VALID`` is 1. A frame with ``FIRST`` counted nothing before
its mark, and one with ``CHANGED`` mixes two configurations. ``OVERFLOW``
stays 0 while both clocks run at their specified frequencies.

Example
-------

The example configures all 32 receivers, writes the selects with their reset
mapping, sets frames of 512 sweeps (1.966 ms), starts the timer and reads the
second frame, which is the first without flags. Each row is one transaction,
with ``spi_cs_n`` high for at least 20 ns between rows. Bytes and words are
given in hex as they appear on ``spi_mosi``.

.. list-table::
   :header-rows: 1
   :widths: 7 35 32 26

   * - Step
     - ``spi_mosi``
     - Data
     - Result
   * - 1
     - 03 0000, then 8 edges without data and 32 for the word
     - none
     - ``spi_miso`` returns 58434F52
   * - 2
     - 02 0100, 32 words
     - ``DELAY[r]`` = 15r, so 00000000, 0000000F, 0000001E and on to 000001D1
     - 1,048 edges, 41.9 us
   * - 3
     - 02 0200, 64 words
     - tile 0 rows 00 to 0F, tile 1 rows 00 to 0F, tile 2 rows 00 to 07 and
       20 to 27, tile 3 rows 10 to 17 and 30 to 37
     - 2,072 edges, 82.9 us
   * - 4
     - 02 0300, 32 words
     - tile 0 columns 10 to 17, tile 1 columns 18 to 1F, tile 2 columns 08
       to 0F, tile 3 columns 18 to 1F
     - 1,048 edges, 41.9 us
   * - 5
     - 02 0003, 1 word
     - 00000200 (512 sweeps)
     - 56 edges
   * - 6
     - 02 0001, 1 word
     - 00000001 (``RUN``)
     - FILL, then the frame 0 mark about 6.5 us later
   * - 7
     - 03 0002, repeated
     - none
     - 00010000 until frame 1's mark, 00170001 (frame 0 with ``VALID``,
       ``FIRST``, ``CHANGED``, count 1) about 1.97 ms after the start, then
       00110002 (frame 1, count 2) about 1.97 ms later
   * - 8
     - 03 1000, then 8 edges without data and 32,768 for 1,024 words
     - none
     - frame 1 of all four tiles, 32,800 edges, 1.312 ms
   * - 9
     - 03 0002
     - none
     - 00110002, so the count is still 2 and the burst holds frame 1

Frame 0 carries ``CHANGED`` because steps 2 to 4 wrote delays and selects
before its load point. In the burst of step 8, the word at 0x10A7 (tile 0,
a = 167, cell r = 3, c = 5, type 1) counts the agreements of the I tap of
receiver 3 with the Q tap of receiver 21. The self-term words on the diagonal
of tiles 2 and 3 count the frame's samples. Word 16 of tile 2 at 0x1210, for
example, reads about 512 x 512 x 0.75 = 196,608 at 100 MS/s and 133.3 MHz,
which gives you a check of the readout.


Test
====

Shift
-----

The chip has eight scan chains, stitched after synthesis. Each chain enters
at ``scan_in[k]`` on the north side, passes a segment of the top logic, runs
through chain k mod 2 of tile k/2 and leaves at ``scan_out[k]`` on the east
side beside that tile. Clock gates take ``scan_en`` on their test enable. For
shift you set ``test_mode`` and ``scan_en`` to 1 and drive one 25 MHz clock on
``clk_core``, ``clk_sample`` and ``spi_sck``.

.. list-table::
   :header-rows: 1
   :widths: 36 38 26

   * - Condition
     - Value
     - Source
   * - ``test_mode``, ``scan_en``
     - 1
     - interface specification, Chip ports
   * - shift clock on all three clock pins
     - 25 MHz (40 ns)
     - interface specification, Chip ports
   * - skew between the three clock pins
     - at most 1 ns, either way
     - interface specification, Chip ports
   * - ``scan_in``
     - change 0 ns (min) to 16 ns (max) after the test clock
     - interface specification, Chip ports
   * - ``sample_in``, ``spi_cs_n``, ``spi_mosi``, ``rst_n``
     - change 0 ns (min) to 16 ns (max) after the test clock
     - chip constraints, shift mode
   * - ``scan_out``
     - valid 0 ns (min) to 16 ns (max) after the test clock, into 10 pF
     - interface specification, Chip ports
   * - ``spi_miso``
     - valid 0 ns (min) to 16 ns (max) after the test clock, into 10 pF
     - chip constraints, shift mode
   * - worst hold at a scan link between clocks, 1 ns of skew
     - +18.954 ns (fast corner)
     - release_1_1

Each top segment takes its flops clock by clock, with ``clk_core`` last. Each
change of clock passes a retiming flop on the falling edge of the launching
clock, which holds the link against the 1 ns of skew and adds no shift cycle.
``rst_n`` reaches every register straight from its pad in test mode, so you
drive it in the same window as the data.

.. list-table::
   :header-rows: 1
   :widths: 9 16 14 16 15 15 15

   * - Chain
     - Ports
     - Top flops
     - Tile chain
     - Tile flops
     - Flops
     - Shift cycles
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - 1,045 (1 retiming)
     - ``u_tile0`` 0
     - 1,973
     - 3,018
     - 3,017
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - 1,044
     - ``u_tile0`` 1
     - 1,972
     - 3,016
     - 3,016
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - 1,044
     - ``u_tile1`` 0
     - 1,973
     - 3,017
     - 3,017
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - 1,044
     - ``u_tile1`` 1
     - 1,972
     - 3,016
     - 3,016
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - 1,044
     - ``u_tile2`` 0
     - 1,973
     - 3,017
     - 3,017
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - 1,045 (1 retiming)
     - ``u_tile2`` 1
     - 1,972
     - 3,017
     - 3,016
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - 1,044
     - ``u_tile3`` 0
     - 1,973
     - 3,017
     - 3,017
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - 1,045 (1 retiming)
     - ``u_tile3`` 1
     - 1,972
     - 3,017
     - 3,016

The lengths are those of release_1_1 (``make chip-check`` and
``make scan-shift-chip`` on the final netlists). The 24,132 scan flops all
lie on the chains, and all eight chains shifted correctly in simulation. A full
load takes 3,017 cycles, 120.7 us at 25 MHz. Only the shift is specified and
checked. The SRAMs are not on the chains.

test_mode left high
-------------------

``test_mode`` = 1 bypasses the reset synchronizers and is meant for the tester
only. If it stays high in operation, every reset comes straight from the pad
and you must release ``rst_n`` clear of all clock edges. ``spi_cs_n`` then no
longer clears the SPI bit counter and command state, so only the first
transaction after ``rst_n`` is framed correctly (run rtl_freeze). The
capture register and the FIFO are no longer held in reset while the timer is
in IDLE either. The functional constraints hold ``test_mode`` at 0, so none of
this is timed.


The tile as a hard macro
========================

Outline and placement
---------------------

``xcor_tile`` is a ``CLASS BLOCK`` macro in its frozen outline. The chip places
it four times in one column against the east side of the core, ``u_tile0`` at
the south. The odd tiles are mirrored, so that all signal pins face the
band.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Item
     - Value
     - Source
   * - outline
     - 1,802.40 x 525.42 um (core 1,792.80 x 517.86 um)
     - rtl_freeze
   * - orientation
     - R0 for ``u_tile0`` and ``u_tile2``, MX for ``u_tile1`` and ``u_tile3``
     - release_1_1 (``make chip-check``)
   * - lower-left corners
     - x 1,069.44 um (1,067.52 um in release 1.0), y 514.44, 1,069.86,
       1,625.28 and 2,180.70 um
     - release_1_1 database
   * - channels between tiles
     - 30 um
     - release_1_1 (``make chip-check``)
   * - keep-out at the pin edge
     - 5 um of placement blockage along the west edge
     - chip floorplan of release_1_1
   * - channels and the strips above and below the column
     - closed to cells
     - chip floorplan of release_1_1
   * - chip routing over a tile
     - TopMetal2 only (the power grid), because the tile obstructs Metal1
       to TopMetal1
     - tile LEF of release_1_1

Pins
----

Each signal pin is a 1.0 x 0.2 um shape on Metal3 at the tile edge, 2.52 um
from the next. All except ``scan_out`` stand on the west edge, centred on the
tile's height. The positions below are the lower edges of the shapes in R0.
In MX a pin at y lies at 525.22 - y.

.. list-table::
   :header-rows: 1
   :widths: 40 12 14 34

   * - Pins, from south to north
     - Edge
     - Layer
     - y (um, R0)
   * - ``rst_n``, ``fold``, ``scan_en``, ``scan_in[0]``, ``scan_in[1]``
     - west
     - Metal3
     - 160.76 to 170.84
   * - ``tap_valid``, ``sweep_start``, ``frame_start``
     - west
     - Metal3
     - 173.36 to 178.40
   * - ``row_tap[0]`` to ``row_tap[15]``
     - west
     - Metal3
     - 180.92 to 218.72
   * - ``col_tap_i[0]`` to ``col_tap_i[7]``
     - west
     - Metal3
     - 221.24 to 238.88
   * - ``col_tap_q[0]`` to ``col_tap_q[7]``
     - west
     - Metal3
     - 241.40 to 259.04
   * - ``clk``
     - west
     - Metal3
     - 261.56
   * - ``rd_en``, ``rd_addr[0]`` to ``rd_addr[7]``
     - west
     - Metal3
     - 264.08 to 284.24
   * - ``rd_data[0]`` to ``rd_data[31]``
     - west
     - Metal3
     - 286.76 to 364.88
   * - ``scan_out[0]``, ``scan_out[1]``
     - east
     - Metal3
     - 261.56, 264.08

The positions are from the tile LEF of release_1_1, whose PIN sections equal
release_1_0's.

Supply pins
-----------

VDD and VSS are pins on TopMetal1, as straps 2.2 um wide that run the full
height of the tile (y 3.56 to about 522 um). The 47 VDD and 48 VSS straps
alternate, 18.9 um apart, from x 13.15 um (VSS) to 1,791.95 um. The tile routes
its signals on Metal1 to Metal5. The chip joins its TopMetal2 straps to the
tile's TopMetal1 straps through a macro grid, and it keeps its own wires off
TopMetal1 over the tiles.

.. list-table::
   :header-rows: 1
   :widths: 40 34 26

   * - Item
     - Value
     - Source
   * - supply pins
     - VDD and VSS straps on TopMetal1
     - tile LEF of release_1_1
   * - signal routing inside the tile
     - Metal1 to Metal5
     - tile sign-off limits
   * - static drop allowed from the pins to the cells
     - 1 % (12 mV)
     - chip specification, Power and routing
   * - static drop measured
     - 0.702 mV VDD, 0.656 mV VSS
     - release_1_1 (``make ir-sum``)
   * - power at the tile sign-off's workload, also drawn at each tile in the
       chip's power run
     - 28.16 mW (50.55 mW in release 1.0)
     - release_1_1

Port budgets
------------

The tile's constraints give each port a budget against the mean clock arrival
at the tile's registers. Both levels balance their clock trees to that mean,
so a budget is the share of the period that the chip side takes. The chip
drives each input from a T register about 30 um from the pins and captures
``rd_data`` in a register beside them. Inputs are timed with a ``sg13g2_buf_4``
driver and outputs into 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 18 26 26

   * - Ports
     - Mode
     - Budget, min / max (ns)
     - Source
   * - ``fold``, ``row_tap``, ``col_tap_i``, ``col_tap_q``, ``tap_valid``,
       ``sweep_start``, ``frame_start``, ``rd_en``, ``rd_addr``, ``scan_en``
     - func
     - input 0.05 / 1.5
     - chip specification, Tile port budgets
   * - ``rst_n``
     - func
     - input 0.05 / 3.0
     - chip specification, Tile port budgets
   * - ``rd_data``
     - func
     - output -0.15 / 1.5
     - chip specification, Tile port budgets
   * - ``scan_in``
     - shift
     - input 0.05 / 4.0
     - chip specification, Tile port budgets
   * - ``scan_out``
     - shift
     - output -0.15 / 20.0
     - chip specification, Tile port budgets
   * - ``clk``
     - func, shift
     - period 7.5 ns (func), 40 ns (shift)
     - tile sign-off limits

Use
---

The tile is instantiated without parameter overrides. Its Liberty, LEF and GDS
views are built with ``PRESCALE_BITS`` = 10, the floor, and an instance with
another value would no longer match them. Tie ``fold`` to 0 for a square tile
(``u_tile0``, ``u_tile1``) and to 1 for a folded triangle (``u_tile2``,
``u_tile3``). Assert ``rst_n`` asynchronously and release it synchronously to
``clk``. Keep ``rd_en`` requests at least 4 cycles apart, and take
``rd_data`` 6 cycles after each request. Keep ``tap_valid`` at 0 from the last
``sweep_start`` of a run until the first of the next. The interface
specification gives the full port behaviour in its sections Tile ports and
Tile behaviour.


Hand-off views
==============

``make handoff`` writes the views of the latest build into ``build/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Level
     - View
     - File
   * - tile
     - layout
     - ``xcor_tile/xcor_tile.gds``
   * - tile
     - abstract
     - ``xcor_tile/xcor_tile.lef``
   * - tile
     - timing, slow, typical and fast
     - ``xcor_tile/xcor_tile_slow.lib``, ``xcor_tile_typ.lib``,
       ``xcor_tile_fast.lib``
   * - tile
     - netlist
     - ``xcor_tile/xcor_tile.v``
   * - tile
     - parasitics
     - ``xcor_tile/xcor_tile.spef``
   * - tile
     - constraints, func and shift
     - ``xcor_tile/xcor_tile_func.sdc``, ``xcor_tile_shift.sdc``
   * - tile
     - removed-cell counts by stage
     - ``xcor_tile/removed_cells.csv``
   * - chip
     - layout
     - ``xcor_chip/xcor_chip.gds``
   * - chip
     - abstract
     - ``xcor_chip/xcor_chip.lef``
   * - chip
     - timing, slow and fast
     - ``xcor_chip/xcor_chip_slow.lib``, ``xcor_chip_fast.lib``
   * - chip
     - netlist
     - ``xcor_chip/xcor_chip.v``
   * - chip
     - parasitics
     - ``xcor_chip/xcor_chip.spef``
   * - chip
     - constraints, func and shift
     - ``xcor_chip/xcor_chip_func.sdc``, ``xcor_chip_shift.sdc``
   * - chip
     - pad order
     - ``xcor_chip/pad_order.csv``
   * - chip
     - removed-cell counts by stage
     - ``xcor_chip/removed_cells.csv``
   * - cells
     - approved, excluded and removed cells, and the cell list
     - ``cells/approved.txt``, ``dont_use.txt``, ``removed.txt``,
       ``cell_list.csv``

The target writes every view from the build as it stands and starts no flow
stage, so run it after ``make signoff``. In release_1_1 it wrote all 24 views
from the release build; the run's record lists each file with its size. It fails when a view is missing or
empty, or when a timing model has no arcs.

The chip's abstract gives the 3,222 um outline, the 81 bond pads as 70 x 70 um
pins on TopMetal2, and blockages on Metal1 to TopMetal2 over the rest of the
die. The chip's timing models are written by OpenROAD's ``write_timing_model``
from the routed chip and its extracted parasitics, one corner a session. Their
pins are the bond pads, and every arc includes the pad cell's own delay. The
models are for ``func``: ``test_mode``, ``scan_en`` and ``scan_in`` carry no
arcs, and the ``scan_out`` arcs mean something only in shift. Inputs are
modelled with an ideal edge at the bond pad, so you must add your driver's edge
and trace delay. The arcs carry neither the 5 % on-chip derates nor the clock
uncertainties of the chip's constraints. Each output has one clock-to-output
arc tabulated from 1 to 15 pF, beyond the pad's own limit of 2.1 pF at the slow
corner, which the model does not carry. ``rst_n`` appears only as a setup arc
to each clock, from its 7.5 ns maximum delay.


Known limitations and open items
================================

Release 1.1 is commit 49dff0a: its release run, release_1_1, passed the
sign-off command in its ``--release`` form at both levels, and the
sign-off's pending list is empty. The open item is this, in the words of the
project's status:

* The chip has 119,081 cells as placed, against the estimate of about 84,000.
  The plan's size table gives the reasons.

The runs also leave these limitations:

.. list-table::
   :header-rows: 1
   :widths: 74 26

   * - Limitation
     - Source
   * - The kit's extra DRC rules were left out at the chip, as at a release of
       over 10,000 cells.
     - release_1_1
   * - The metal fill is not in the sign-off command's parasitics. With the
       timing-aware fill tied to ground, the least setup slack is +0.052 ns
       and the least hold slack +0.031 ns at the chip, and +0.014 ns in flat
       timing. Each tile alone keeps only +0.019 ns of setup under the fill
       over it. The kit's TopMetal1 fill and the fill over the tiles are not
       timing-aware, and the Activ and GatPoly fill is not extracted.
     - release_1_1 (``make fill-timing``)
   * - The chip's static VDD drop is 7.9 mV, set by the tiles' 113 mW drawn at
       their pin centres. Only the east and west pads are tied to the core ring.
     - ir_1, release_1_1
   * - The thinnest hold margin is +0.032 ns at sign-off and +0.016 ns in flat
       timing (fast corner, both modes).
     - release_1_1
   * - The hold of ``spi_cs_n`` through the SPI flops that it clears is
       measured, not repaired: +0.361 ns at the fast corner. Hold repair with
       the preset and clear arcs enabled stalls, because the reset nets then
       become data paths that miss setup.
     - release_1_1, arcs_1
   * - ``spi_miso`` and ``scan_out`` drive 10 pF, above the output pad's
       ``max_capacitance`` of 2.1 pF at the slow corner.
     - chip sign-off settings
   * - The IOVDD current and the supply current in shift were not analysed.
     - release_1_1
   * - Only the shift of the scan chains is specified and checked.
     - release_1_1
   * - Below 344 sweeps a full readout of a frame cannot be confirmed within
       the frame.
     - interface specification, Reading a frame
