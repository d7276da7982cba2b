chip_place_3: the chip placed with the frozen RTL and tile
=============================================================

``make chip-place`` built the chip from synthesis through placement on the
frozen RTL (437f965), with the views of the tile in its frozen outline
(tile_signoff_4), in 5 minutes 25 seconds at four threads.

The floorplan placed the four tiles (1,802.40 x 525.42 um) in one column at
the east side with 30 um channels, and squared the die at 3,215 um with a band
of 712.6 um. The scan stage swapped 8,245 flops and stitched the eight top
segments clock by clock, with 5 retiming flops on the falling edge of the
launching clock. Placement gave 34,687 instances, 0 removed cells at every
stage, setup +0.996 ns at the slow corner with ideal clocks, and hold -0.367
ns before any clock tree.

``make chip-check`` met all six targets:

- utilization 59.9 % of the band (window 45 to 65 %);
- 0 cells inside the macro keep-outs;
- every pad on its side, 81 pads;
- tiles R0, MX, R0, MX at the east edge with channels of 30.0 um, and the
  delay SRAMs at the band's west edge as two facing pairs;
- eight chains of 1,029 to 1,039 top flops (spread 0.96 %, limit 1.0 %);
- routing layers Metal2 to TopMetal1.

The global-route guides were not checked, since this run stops at placement.
