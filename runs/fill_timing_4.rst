fill_timing_4: a wider halo for the nets under 0.25 ns
======================================================

As fill_timing_3, with the 6_gds recipe of e590c5d as committed: the wires of
nets under 0.25 ns of setup slack keep 2 um of fill clearance on their own
layer, 1 um on the metals above and below and 0.5 um on the metals two away.
In the tile that is 17 nets (588 wire rectangles), the reset tree from rst_n
and the enables of two sweep clock gates; the chip has none under 0.25 ns.
``make fill-timing`` ran on the GDS at six threads and passed.

===============  ============  ===============  ========
Tile alone       No fill (ns)  With fill (ns)   Delta
===============  ============  ===============  ========
u_tile0 setup    +0.072        +0.028           -0.044
u_tile1 setup    +0.072        +0.031           -0.041
u_tile2 setup    +0.072        +0.032           -0.040
u_tile3 setup    +0.072        +0.031           -0.041
u_tile0 hold     +0.251        +0.262           +0.011
fast hold, all   +0.097        +0.098           +0.001
===============  ============  ===============  ========

At the chip, with the tiles by their views: func setup +0.242 ns at the slow
corner (+0.376 without fill), hold +0.035 ns at the fast corner; shift setup
+12.464 ns and hold +0.035 ns. Flat, with u_tile0's fill in the tile SPEF:
+0.242 ns func setup, +0.035 ns hold. The keep-out grew by 4,000 to 20,000 um2
a layer over fill_timing_3, and the density estimate stayed within limits
(Metal2 40.06 % over the die).
