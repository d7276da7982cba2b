ir_1: why the chip's IR drop rose after signoff_1
=================================================

The chip's static VDD drop was 3.1 mV in signoff_1 and 10.9 mV in signoff_2 and
signoff_3. The grid did not cause the rise. The load did: sign-off takes a
hardened block's power from that block's own sign-off run, and in signoff_1 the
tile's run started beside the chip's and emptied its folder, so each tile
counted 0 mW. The chip's LVS of that run failed on the same missing report.
Since fba3efe the chip's run starts after the tile's, and the reports of
signoff_2 and signoff_3 say that each tile counts with the 50.55 mW of its
own run (202.3 of 246.1 mW).

Each figure below is OpenROAD's ``analyze_power_grid`` fed at the bond pads of
the net, on the routed chip of the run named, with the loads given. Each run
took about a minute at four threads.

=====================  ==============================  =========  ==========
Layout                 Load                            VDD worst  VSS worst
=====================  ==============================  =========  ==========
signoff_1 (record)     as signed off, tiles at 0 mW    3.12 mV    2.48 mV
signoff_1              band only, 42.1 mW              3.09 mV    2.31 mV
signoff_1              band and 4 x 50.55 mW           13.33 mV   7.60 mV
signoff_3              as signed off, 245.9 mW         10.90 mV   7.61 mV
signoff_3              band only, 43.7 mW              2.90 mV    --
signoff_3              tiles only                      9.26 mV    6.44 mV
=====================  ==============================  =========  ==========

Under the same load the grid of signoff_1 is worse, not better. The grids
differ over u_tile0 by one strap (y = 1,032.54 um), whose vias now land on the
tile's pins: 517 via stacks with 1,963 cuts on u_tile0's VDD pins, against 470
with 1,880. The TopMetal2 strap that 1a31d6a drops lies between u_tile1 and
u_tile2 and moved the drop by 6 uV.

The drop builds up on the way to u_tile0 (42.1 mA a tile). Only the east and
west pads are tied to the core ring, by 37 and 31 TopMetal2 stubs on VDD, and
the east and west pads deliver 181 of the 205 mA. Two of the eleven straps over
u_tile0 reach the east ring; the other nine stop 46 um short, where VSS pad
stubs take the crossings. On the east path the drop is about 2 mV in the I/O
cells' rails, 4.4 mV at the ring, 6 to 8 mV on the strap over the last pin and
10.9 mV at the tile's pin centre. A node solution of the grid's SPICE netlist
agreed with the analysis within 64 uV.

The drop is within the chip's 2 % (24 mV), and the two levels add to 11.6 mV
of 36 mV, so the grid was left as it is. A trial on a copy of the database
that tied the north and south pads to the ring with 45 TopMetal1 stubs brought
u_tile0 to 9.49 mV; it was not checked against the DRC deck. The node
voltages of signoff_1's own run were no longer on disk, so its band power
above is that of signoff_3 matched by instance name.
