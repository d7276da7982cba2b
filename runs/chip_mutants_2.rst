chip_mutants_2: the draw after the delay unit's read-grant change
=================================================================

The delay unit's read-grant change (commit b1223b0) moved the chip's draw of
mutants. The CI run on commit c68844e (``make ci``, 869 s on 4 cores) caught 25
of 30 over all modules, one short of the bar, and 15 of 20 in control logic. A
new control survivor, a ROW_SEL pending register that loaded the bus data when
its clock gate opened for another row, was caught once the runs read back every
DELAY, ROW_SEL and COL_SEL register after their writes (``spi`` fails on it).

=============  ===========  ===========  =====
Draw           c68844e      02c2836      Bar
=============  ===========  ===========  =====
all modules    25 of 30     25 of 30     26
control logic  15 of 20     17 of 20     14
=============  ===========  ===========  =====

Each remaining survivor of the draw over all modules was simulated or traced,
and none changes the pins within the specification:

* a delay slot's read/write clash flag stuck at 0 (``xcor_delay_bank.v``): the
  kit's two-port model returns the old word on a read and write of one address,
  which is the word the slot needs, and the slot refetches it long before the
  frame mark; the taps at R were compared over every valid cycle of four runs
  and matched exactly,
* the capture register's valid bit stuck at 1 (``xcor_capture.v``): sample 0
  becomes a zero word and the stream moves by one edge, which equals a sample
  reset released one ``clk_sample`` edge earlier, an order the specification
  leaves free; no tap ever reads sample 0,
* a delay SRAM read register that loses its reset: it is reloaded every cycle
  before use,
* integrator bit 27 stuck at 0: it needs 2^27 agreements in one frame, about a
  second of simulated time,
* the tile-read acknowledge: it comes about 25 core cycles before the SPI side
  needs the word at 25 MHz.

These are real limits of what the pins show, so the miss stands in
signoff/pending with this figure (run chip_mut4, 496 s on 8 cores), and the
draw is left as it is.
