tile_groute_1: congestion of the tile at its first placement
============================================================

Design review finding 8 predicted that prescaler bits brought to the east end
of each column overflow the cut west of the SRAMs. The tile spreads its sweep
mux through the array (a register beside each pair of cells and one for each
group of eight), so only 20 bits per column reach the east end. The first
placement and global route of the full tile (commit 4f1b2ac) measured:

=================================  ===================================
Figure                             Value
=================================  ===================================
outline                            1,758.24 x 525.42 um (137 rows)
utilization after placement        52.2 % (scan flops in, no clock tree)
global-route overflow              0
routing usage                      20.1 % in all: Metal2 48.7 %, Metal3
                                   38.8 %, Metal4 6.5 %, Metal5 10.7 %
wire length                        1,216,116 um
worst setup slack (slow, func)     +1.319 ns after global route
=================================  ===================================

The picture (tile_groute_1.png) shades each routing cell at 50, 70 and 90 % of
its tracks, estimated from the route guides. The hot rows run along the column
strips, where the row broadcasts and the sweep registers meet. No cell
overflows. The channel between the two SRAMs stays nearly empty, because the
bank logic was placed west of it.

The outline comes from the synthesized area with allowances for the scan swap
and for repair (flow/tile/floorplan.tcl). The plan's 56 % is reached after the
clock tree: the later stages measured 57.1 % after the tree and 57.2 % after
global route (run tile_cts_1).
