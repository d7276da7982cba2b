fill_timing_3: the chip's fill kept clear of the tiles' critical wiring
========================================================================

The signoff_7 chip (commit a2fa045) was filled again in a folder of its own
with the 6_gds recipe of e590c5d, but with the plain halo for every net (the
wide halo's threshold, WIDE_SLACK_NS in flow/chip/metal_fill.py, at zero),
and ``make fill-timing`` ran on that GDS at eight threads.

flow/tile/fill_keepout.tcl timed the routed tile alone at the slow corner,
with the tile's constraints in flow mode and its final SPEF at the corner's
scale (worst setup +0.072 ns), and selected 459 nets under 1 ns (29,529 um of
wire) and the tile's clock network (1,012 nets, 92,350 um). metal_fill.py
placed that keep-out on each of the four xcor_tile instances (two of them
flipped, FS) beside the chip's own keep-out (2,846 nets).

=============  ============  ==============  ==================  ========
Tile alone     No fill (ns)  signoff_7 (ns)  Tile keep-out (ns)  Delta
=============  ============  ==============  ==================  ========
u_tile0 setup  +0.072        -0.155          -0.006              -0.078
u_tile1 setup  +0.072        -0.126          -0.001              -0.073
u_tile2 setup  +0.072        -0.123          -0.003              -0.075
u_tile3 setup  +0.072        -0.155          -0.004              -0.076
=============  ============  ==============  ==================  ========

Setup at the slow corner; delta is from no fill to the tile keep-out. The
worst path stayed the same: rst_n through input44 and eight fanout buffers to
the enable of g_column[1].u_column.g_pair[7].u_pair.u_sweep.u_low_gate. With
the keep-out, the input44 net still took 0.295 pF against 0.282 pF without
fill, and the data path lost 0.077 ns, while the launch and the capture clock
each came about 0.02 ns later. The fill over a tile added 21.7 pF (12.5 %) against 25.7 pF
(14.8 %) in signoff_7.

Attribution, on u_tile0's fill with one layer's fill left out (extraction
and tile timing by hand, same scripts): without the Metal4 fill the path
reads +0.025 ns, without Metal5 +0.018, Metal3 +0.005, Metal2 +0.001,
TopMetal1 +0.001 and Metal1 -0.002 ns. The residual loss is spread over every
metal, from fill beyond the halo on the wire's own layer and its neighbours
and from fill two metals away, which the plain halo does not clear.

The chip's figures with fill did not change (func slow setup +0.242 ns, hold
+0.035 ns at the fast corner), and every layer stayed within the density
limits of metal_fill.py's estimate (Metal2 the lowest at 40.08 % over the
die, its 800 um windows 36.02 % to 44.26 %).
