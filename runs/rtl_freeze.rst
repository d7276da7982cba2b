RTL freeze
==========

The RTL of both levels is frozen at commit 437f965. It holds the last changes
that the second review of the plan called for (design review, cases 11 to 14):
a tile swaps its banks only at a ``frame_start`` that ends a complete frame,
and ``STATUS`` changes only at marks that swap. Later changes to rtl/ need a
reason from a report, a review or a failing test, named in their commit.

Function at the freeze (``signoff run --only bench,coverage,mutants``, the
tile's in tile_signoff_4, the chip's on the same RTL):

================  ==========================  ============================
Figure            xcor_tile                   xcor_chip
================  ==========================  ============================
bench runs        9, all pass                 11, all pass
line coverage     100 % (185 of 185)          100 % (812 of 812)
branch coverage   100 % (82 of 82)            99.13 % (342 of 345)
mutants, all      29 of 30 (85 % needed)      26 of 30 (85 % needed)
mutants, control  20 of 20 (70 % needed)      17 of 20 (70 % needed)
================  ==========================  ============================

The three uncovered chip branches are the ``test_mode`` bypasses of the reset
synchronizer and of the SPI reset (``spi_cs_n`` no longer clears the SPI side
in test mode, so no normal transaction can be checked there). The four
surviving chip mutants are a delay slot's next-write flag, the capture valid
bit held at 1, the reset of a delay SRAM data register, and integrator bit 27,
which needs more than 2^27 counts.

The tile outline is frozen with the RTL: core 1,792.80 x 517.86 um, die
1,802.40 x 525.42 um, derived by flow/tile/outline.py for 56 % from the
measured area of tile_signoff_3 and measured at 56.1 % in tile_signoff_4.
The chip's floorplan places the four tiles in one column with 30 um channels,
on a square die of 3,215 um with a band of 712.6 um, and the band's
utilization after placement is 59.9 % (chip_place_3).
