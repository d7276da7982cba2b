signoff_6: corner parasitics at both levels and the tile's Metal5 straps
========================================================================

Two parts of the flow were weaker than the requirements. Flat timing, fill
timing, the tile's slow and fast Liberty and the tile's post-route hold
repair read nominal parasitics: flat timing read the chip's and the tile's
SPEF as written in both corner sessions, and the tile's views came from an
extraction within their own session with the platform's one nominal model.
The sign-off command scales the extracted capacitance by 1.12 at the slow
corner and 0.88 at the fast one. The tile's cell grid had no Metal5 straps:
the Metal1 rails reached the TopMetal1 straps through via stacks, and Metal5
straps existed only over the two SRAMs, against the requirements' "grid on
Metal5 and TopMetal1".

The flow now (commits c13bd25, 7846911 and 4c2b740):

- reads every extracted SPEF of a slow or fast session through one proc
  (flow/common/corner_spef.tcl), which writes a copy with the corner's
  capacitance unit and refuses a SPEF whose unit is not the nominal 1 PF.
  The tile's views are timed from the tile's final SPEF at their corner, its
  hold repair from the routed SPEF at both corners, and flat timing scales
  both levels' SPEFs in each session. The scan-link check reads the stage's
  SPEF in place of an extraction within the session;
- builds the tile's Metal5 straps in a grid of their own: 1.6 um wide, one of
  each net every 37.8 um, each centred on a Metal1 rail of its own net, so
  that the rails' via stacks to TopMetal1 pass through it. In one grid with
  the rails, pdngen stopped those stacks at Metal5 and could not repair the
  channels between the straps (PDN-0179). The straps start 15.12 um above the
  core's lower edge: at 7.56 um the last VDD strap fell on the core's upper
  edge, and the tile's first sign-off run failed drc on 72 TopVia1 cuts of
  half width there (TV1.a);
- holds the straps in tile-check (target ``grid``): every cell row outside
  the keep-outs must lie under a strap of each net within one pitch.

The README had quoted flat timing and the tile's views from run release_1_1,
which read nominal parasitics. On the new tile's routed database, the views
written the old way (extraction within the session) and the new way (the
tile's SPEF at the corner's scale) differ most in the clock insertion:

==================================  ==============  ==============
Tile clock insertion (min / max)    old method      new views
==================================  ==============  ==============
slow view (ns)                      0.880 / 1.176   1.090 / 1.503
fast view (ns)                      0.391 / 0.522   0.509 / 0.688
==================================  ==============  ==============

The difference is mostly the in-session extraction, whose clock latency was
about 0.3 ns short of the SPEF's, and partly the corner scale. The chip's
clock tree balances the tiles against the slow view's insertion.

The flat-timing self-test gives a fast session a chip SPEF at the slow
corner's scale, and a slow session a tile SPEF at the fast corner's. Run with
the script as it stood before the change (commit f69e145, through
``STA_RUN``), the self-test fails on the first of them::

    flat-timing-selftest: chip_slow_scale_fast
      (func fast: 37 s, exit 0, log .../chip_slow_scale_fast/session.log)
    flat-timing-selftest: chip_slow_scale_fast passed the check
    make: *** [flow/sta.mk:101: flat-timing-selftest] Error 1

tile-check's ``grid`` target on the placed tile of the grid without straps,
and on the new one::

    grid: Metal5 VDD 20 straps, VSS 20 straps over 137 rows (137 segments), 274 uncovered
    FAIL grid: ROW_1_1 4.8..1374.7 um has no VDD strap over 4.8..1374.7 um; ...
    grid: Metal5 VDD 34 straps, VSS 34 straps over 137 rows (137 segments), 0 uncovered

(The 20 Metal5 boxes of each net in the old tile are the SRAM grid's straps.)

Build
-----

The build folder started empty. The tile was built three times: the first
grid, whose straps ran to the die's edge and gave the tile 21 Metal5 supply
pins of each net (tile-check ``pins``, stopped in routing); the grid without
that extension (signed off, failing drc on TV1.a as above); and the grid at
4c2b740, which is the tile of this run. The chip was started once on the
second tile's views and stopped when they were replaced. ``make signoff
CHIP_THREADS=8 THREADS=7 SIGNOFF_FLAGS=--record`` then built the chip, whose
first ECO step stopped on a pin name that the timer prints without the
database's escapes (fixed in 6055fa6), and the run went on from that step
(``make chip-gds``, then ``make signoff-rest`` at commit 00cd4e1, with the
ECO's targets and ``[frozen]`` exceptions of 03b700a, which the ECO's edit on
this chip gave: 8 removed cells, ``place11449`` among them in place of
release 1.1's ``place11461``).

================  ========  =================================================
Stage             Time      Result
================  ========  =================================================
tile 8_route      394 s     0 markers; global route 0 overflow, Metal5 16.9 %
tile 8_hold       385 s     258 cells added or resized at both corners' scale
tile 9_final      6 s       slow setup +0.072 ns, fast hold +0.097 ns (flow)
chip 9_route      1,674 s   0 markers; func slow setup -0.105 ns (flow)
chip 9_eco        779 s     10 slow wires and 1 slew net buffered; +0.411 ns
chip 9_eco_shift  408 s     shift slow hold -0.062 to +0.037 ns
chip 6_final      21 s      band 68.7 %; func +0.411 / +0.034 ns (flow)
ECO 2_edit        62 s      813 cells added, 74 sized up, 8 removed
ECO 4_route       810 s     0 markers; 1,090 nets freed
ECO 7_antenna     448 s     40 violations, 59 diodes, 0 left
ECO 6_final       22 s      band 69.8 %; func +0.405 / +0.032 ns (flow)
================  ========  =================================================

Sign-off
--------

``xcor_tile``: ``SIGNOFF PASS xcor_tile: 29 passed`` (recorded in
runs/signoff.csv). Setup +0.0939 ns at the slow corner (release_1_1:
+0.170 ns), hold +0.0970 ns at the fast corner (+0.093 ns), power
28.18 mW, IR drop 0.06 % (0.700 mV VDD, 0.656 mV VSS), clock-pin slew
138.9 ps at the typical corner (145 ps), mutants 86.7 % and 100 % of the
control draw. The worst setup path is still ``rst_n`` through the tile's
reset buffers into a sweep register's clock gate enable.

``xcor_chip``: every check but one passed up to the mutants, when the run
was stopped. ``electrical`` failed: ``write_word[2]_reg/Q`` in the delay
unit drove 334.9 fF against 300 fF at the slow corner (303.2 fF at typical),
and three pins of another net had 2.546 ns of slew against 2.507 ns. The
capacitance was over from routing on, and the chip's first ECO step buffered
only slew violators; the slew net was left by that step's reroute. Setup
+0.411 ns (release_1_1: +0.073 ns) and hold +0.034 ns (+0.032 ns), both
equal to the flow's.

``xcor_chip_eco1``: 26 checks had passed, ``frozen`` among them, and
``electrical`` failed on the same release nets (335.4 fF, 2.546 ns) when the
run was stopped, since the ECO starts from that chip. Its own checks: flat
timing passes (+0.405 ns setup, +0.022 ns hold, +0.158 ns into the tiles at
the fast corner), scan shift through all 8 chains, scan links, removed
cells, latency, four-state and cell makeup pass; chip-check fails only its
utilization window (69.8 %); fill-timing fails (below). Antenna-strict and
the hand-off views were not run.

Timing with metal fill
----------------------

With each tile's SPEF at the slow corner's scale, the chip's fill over a tile
costs its worst path 0.23 ns::

    instance  corner  check  without_fill_ns  with_fill_ns  delta_ns
    u_tile0   slow    setup  0.072            -0.155        -0.227
    u_tile3   slow    setup  0.072            -0.156        -0.228

The path is the tile's reset chain (``rst_n``, ``input44`` and eight
fanout buffers into ``u_low_gate``'s enable). The fill over the tiles is not
timing-aware, and before this change fill timing read each tile's SPEF
nominal at the slow corner (release_1_1: +0.019 ns). The chip itself keeps
+0.263 ns of setup with its fill (func slow) and +0.034 ns of hold. This is
open: the chip's fill is to keep clear of the tiles' critical wires, or the
tile's reset path is to gain margin.
