chip_groute_3: clock tree, repair and global route of the frozen chip
=======================================================================

``make chip-route-global`` took chip_place_3 through the clock tree, timing
repair in ``func`` and then ``shift`` at both corners, and global route with
hold repair. The clock tree script (flow/chip/cts.tcl) builds the tree with
the tile's insertion delay from its Liberty and balances the SRAMs, clock gates
and tiles behind delay taps. The first attempt at the global-route stage
stopped after its ``func`` half had written its checkpoint, with no message in
its log; make ran the stage again from the repaired database, and it passed.
The global-route scripts (flow/chip/route_global.tcl and route_global_shift.tcl)
were edited once more after this run had read them, so the committed versions
are not exactly those that made these figures.

===============  ================  ================  ================
Stage            func slow         func fast         shift fast
===============  ================  ================  ================
clock tree       +0.778 / -0.873   +4.379 / -0.473   +18.478 / -1.150
repair           +0.152 / +0.192   +4.342 / +0.038   +18.487 / +0.038
global route     +0.312 / +0.205   +4.397 / -0.007   +18.252 / -0.007
===============  ================  ================  ================

Setup / hold slack in ns, each corner in a session of its own; shift slow is
+9.812 / +0.205 after global route.

The tree has 2,446 buffers with a mean register arrival of 2.911 ns. Repair
added 2,415 hold buffers, and global route 127 more in ``func`` and 3 in
``shift``. The band's utilization rose from 59.9 % placed to 65.7 % after the
tree and 67.3 % after global route. Global route had 0 overflow, and 332
antenna diodes went beside the tiles' pins and the gates that drive them. 0
cells were removed at every stage. Hold misses 7 ps at the fast corner
(-0.008 ns total), which is left to the routed stage.

Own checks on this database (global-route parasitics, estimates):

- ``make scan-links``: 8 links between clocks, all through the retiming flops,
  worst hold +18.166 ns (slow) and +18.369 ns (fast) with 1 ns of skew.
- ``make clear-arcs``: hold from ``spi_cs_n`` into the holding register
  +0.085 ns at the fast corner (hold_data, through ``u_spi.shift_in[17]``),
  +0.329 ns for hold_addr, +0.590 ns for hold_write and +0.747 ns for the
  request. The check fails as it should on estimated parasitics, because 29
  drivers are only partly annotated, so these are not sign-off figures.
- ``make scan-shift-chip`` could not read the netlist written from this
  database: the tree names a buffer and its output net alike
  (``clock_tap_0``), which Yosys rejects. The chip's chains were not
  simulated on the frozen design.
- ``make fourstate-chip`` failed on the same netlist for the same reason
  (Icarus: 29 names declared twice).

Detailed route
--------------

``make chip-route`` then routed this database in eight threads. The router's
violations went from 14,970 after the first pass to 2,651, 2,205, 50, 4 and 0,
and detailed routing completed 37 minutes after the stage began, with 2.97 m
of wire (Metal2 0.74 m, Metal3 1.03 m, Metal4 0.91 m, Metal5 0.27 m, TopMetal1
0.03 m) and 339,794 vias. The stage's first antenna check took 41 minutes
and found 140 nets over the ratio; its first round of diodes was being routed
when the session ended, so no routed timing, fill or GDS of the chip exists
yet.
