fill_timing_2: timing-aware metal fill
======================================

The signoff_3 chip was filled again with the keep-out of f6fd1b8
(flow/chip/fill_keepout.tcl and metal_fill.py): no Metal1 to Metal5 fill
within 1 um of a wire of the clock network or of a net with less than 1 ns of
setup slack at the slow corner in either mode, and none within 0.5 um beyond
such a wire on the metal above and below. The threshold follows from
fill_timing_1, where grounded fill took at most 0.78 ns from a mode's worst
path. The GDS was built with the 6_gds recipe in a folder of its own, then
``make fill-timing`` and the kit's density deck ran on it at four threads.

The keep-out selected 137 nets under 1 ns in func (28,162 um of wire) and the
clock network (2,336 nets in func and 2,379 in shift, about 250,000 um). Shift
has no net under 1 ns. A first try without the clock network gave func setup
+0.080 ns but flat shift hold -0.003 ns, from a capture tree that took the full
fill while its launch tree was partly kept clear.

=====  ======  =====  =======  =========  ===================
Mode   Corner  Check  No fill  Fill       Timing-aware fill
=====  ======  =====  =======  =========  ===================
func   slow    setup  +0.249   -0.281     +0.077
func   slow    hold   +0.266   +0.274     +0.271
func   fast    setup  +3.743   +3.718     +3.711
func   fast    hold   +0.032   +0.021     +0.030
shift  slow    setup  +13.417  +12.876    +12.943
shift  slow    hold   +0.030   +0.072     +0.054
shift  fast    setup  +17.966  +17.917    +17.923
shift  fast    hold   +0.032   +0.021     +0.030
=====  ======  =====  =======  =========  ===================

Slack in ns at the chip, tiles by their Liberty views. Flat timing keeps +0.381
ns of func setup at the slow corner and +0.011 ns of hold at the fast corner in
both modes; each tile alone keeps +0.219 ns of setup (u_tile0). The fill adds
50.6 pF (10.3 %) to the chip's wiring, against 59.8 pF before.

The keep-out removed 1,100 to 73,100 um2 of fill a layer (Metal2 the most).
The kit's density deck gave 0 markers, with Metal2 at 41.27 % over the die
(41.98 % before) and every layer within its limits. It took 31 minutes.

The sign-off command's drc and lvs checks then ran on this GDS (``--only
drc,lvs`` with the signoff_3 chip database and tile, 4 threads): drc passed 3
of 3 items in 4,216 s, with the 975 markers inside the pads' black boxes not
counted as before, and lvs passed 25 of 25 items in 2,412 s. The kit's TopMetal1 fill is not timing-aware, and the fill over the tiles does not
avoid the tiles' own critical nets, whose slack stays positive with it.
