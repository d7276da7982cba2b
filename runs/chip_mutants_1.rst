chip_mutants_1: the chip bench let mutants of single cells survive
==================================================================

The first mutants run on the chip (commit 8b05160, ``signoff run --only
mutants``, 881 s on 4 cores) failed:

=============  ===========  ===============  =====
Draw           First run    After the fix    Bar
=============  ===========  ===============  =====
all modules    24 of 30     26 of 30         26
control logic  12 of 20     15 of 20         14
=============  ===========  ===============  =====

Four survivors sat in single prescalers and sweep registers of tiles 1 to 3,
which the bench never read. Two (a stuck capture-valid bit, the FIFO read side
left out of reset in IDLE) shifted the first sample after a restart, which the
bench's search over 16 release offsets absorbed. The workload run now reads all
1,024 integrator words after it stops and compares them with the model, and
the accepted release offsets narrow to 4 to 15. ``delay_change`` places writes on
both sides of a load point.

Still surviving, with the reason: integrator bit 27 (needs 2^27 agreements in a
frame, about a second of simulated time); the read-data register of a delay
SRAM that is reloaded every cycle before use; the tile-read acknowledge, which
comes long before the SPI side needs it at 25 MHz; the write hold-off around a
load point in FILL, whose effect the specification leaves order-free; lost
resets of registers that are written before they are read. The bench takes
18.7 s for its eight runs.
