clean_place_1: both levels placed from a clean checkout
=====================================================

Both levels were built from a clean clone with ``make tile-groute tile-check
chip-groute chip-check`` (tile and chip placement at commit c68844e, the chip's
global route at commit 835f0f4), four threads a tool. These are the figures that
the README quotes. Timing is at the slow corner (1.08 V, 125 C) in ``func`` with
5 % derates, the clock uncertainty of the specification, scan flops in and the
clock gates instantiated; the tile's slack after its clock tree is also given
at the fast corner.

Tile (PRESCALE_BITS 10)
-----------------------

==========================  ============  ==========  ============  ============
Stage                       Cells         Setup WNS   Hold WNS      Utilization
==========================  ============  ==========  ============  ============
synthesis                   14,922        --          --            --
placement (scan in)         17,634        +1.142 ns   --            52.9 %
clock tree, slow / fast     18,718        +0.947 /    +0.131 /      57.1 %
                                          +2.802 ns   +0.064 ns
global route                18,774        +1.051 ns   +0.044 ns     57.2 %
==========================  ============  ==========  ============  ============

Global route: overflow 0, usage 23.0 % (Metal2 51.0 %, Metal3 43.9 %, Metal4
8.3 %, Metal5 13.3 %), 1,373,932 um of wire. Picture: tile_groute_1.png.
Target check: all 6 targets met (utilization, keep-outs, pins, SRAMs, chains of
1,973 and 1,972 flops, routing layers).

Chip
----

==========================  =================================================
Figure                      Value
==========================  =================================================
top cells, synthesis        29,127 standard cells (669,544 um2), 8,246 flops
top cells, placement        34,668 (840,033 um2)
die / core / band           3,181 um square / 2,481 um / 722 x 2,476 um
pads                        81: west 22, south 23, north 22, east 14
band utilization            50.3 % at floorplan (estimate), 59.9 % placed
setup WNS, placement        +1.150 ns, TNS 0 (register bus to the delay
                            unit's read-back mux)
setup WNS, global route     +0.814 ns, TNS 0
hold WNS, placement         -0.381 ns (ideal clocks, before any tree)
global-route overflow       0; usage 12.5 % (Metal2 26.5 %, Metal3 22.6 %)
scan chains (top segments)  8 of 1,029 to 1,037 flops, spread 0.77 %
removed cells               0 at synthesis, scan, placement, global route
run time                    synthesis 51 s, placement 263 s, global route 152 s
==========================  =================================================

Picture: chip_groute_1.png (macros and blocked areas are drawn full). Target
check: all 6 targets met (band utilization, keep-outs, pad sides, tile column
R0/MX/R0/MX with 30 um channels, SRAM pairs with a 60 um channel, routing
layers).

Size
----

Placed cells: 4 x 17,634 + 34,668 = 105,204, against about 84,000 in the
specification. ``PRESCALE_BITS`` stays at 10, its floor, because every wider
prescaler only adds cells (1,325 per bit and tile at synthesis). The excess
comes from the top (34,668 placed against about 17,500 planned: the delay unit's
windows for two delay sets and the crossbar's three copies of every select) and
from placement repair in the tiles (14,922 to 17,634 cells, mostly fanout
buffers under the library's limit of 8). This is an open item.

Not run here: detailed routing, extraction, sign-off timing and every check of
the routed design.
