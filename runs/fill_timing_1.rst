fill_timing_1: the chip's timing with its metal fill
====================================================

``make fill-timing`` (flow of c49478a) on the routed chip of signoff_3. The
fill is drawn into the GDS only, so the flow's extraction and the sign-off
command time the chip without it. The target reads the 1,605,826 fill boxes of
Metal1 to TopMetal2 back from the final GDS, adds them to a copy of the
database as VSS wires, extracts with the flow's rules and times the chip one
session per mode and corner. Grounded fill gives each wire the most
capacitance that fill can add, so the setup figures are a bound; the hold
figures are an estimate, since the clock paths slow down too. The run took
29 minutes at four threads.

The tiles have no fill of their own, and the chip's fill covers them: 40 to
65 % of the Metal1 to Metal5 fill lies over the tiles. The target therefore
also times each tile alone with the fill above it.

=====  ======  =====  ============  =========  ======
Mode   Corner  Check  Without fill  With fill  Change
=====  ======  =====  ============  =========  ======
func   slow    setup  +0.249        -0.281     -0.530
func   slow    hold   +0.266        +0.274     +0.008
func   fast    setup  +3.743        +3.718     -0.025
func   fast    hold   +0.032        +0.021     -0.011
shift  slow    setup  +13.417       +12.876    -0.541
shift  slow    hold   +0.030        +0.072     +0.042
shift  fast    setup  +17.966       +17.917    -0.049
shift  fast    hold   +0.032        +0.021     -0.011
=====  ======  =====  ============  =========  ======

Slack in ns, chip with the tiles' Liberty views, capacitance scaled by 1.12 at
the slow corner and 0.88 at the fast one. Without fill the figures equal the
flow's own timing of 6_final.

The fill added 59.8 pF (12.1 %) to the chip's 493.8 pF of wiring, and about
23.2 pF (15.2 %) to each tile's 152.7 pF. The worst chip path runs from
``u_resets.u_core_reset.sync_reg`` through a chain of buffers to the clock
gate ``u_crossbar.u_next_gate.u_cell``; one more endpoint misses by 0.007 ns.
Each tile alone keeps +0.219 ns of setup at worst (u_tile0, from +0.619), and
its fast hold rises slightly. Flat timing of both netlists at unit scale keeps
+0.057 ns of func setup at the slow corner and +0.002 ns of hold at the fast
corner.

The run fails on the func setup bound. The Activ and GatPoly fill is not in the
extraction rules and is left out, and no floating-fill model was run, so the
real effect lies between the two columns.
