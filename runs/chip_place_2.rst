chip_place_2: the chip placed with scan and the SPI fix
=======================================================

The chip flow gained a scan stage: every top flop (8,181) is swapped for its
scan twin before the power grid, and after global placement the eight top
segments are stitched by location, each from its ``scan_in`` pad into chain
k mod 2 of tile k/2, with the tile's ``scan_out`` on the ``scan_out`` pad. The
functional ``scan_out`` ports then showed as 8 unconstrained endpoints (a false
path does not constrain them), so the functional SDC holds them to settle within
a core cycle.

===========================  =============  =============
Figure                       chip_place_1   chip_place_2
===========================  =============  =============
die                          3,105 um       3,175 um
band                         646 um         721 um
band utilization (placed)    60.3 %         59.9 %
setup WNS, slow, func        -11.792 ns     +0.955 ns
setup WNS, global route      -11.792 ns     +0.216 ns
global-route overflow        0              0
removed cells                0              0
===========================  =============  =============

Run on the working tree of commit a0c2c4b with the delay unit's read-grant
change in progress and with the tile's views from its placement. The release
rebuild (run clean_place_1) repeats it on a clean checkout.
