eco1_2: release 1.1 rebuilt from an empty build, and the ECO's repair routing
==============================================================================

``make signoff CHIP_THREADS=8 THREADS=8 SIGNOFF_FLAGS=--record`` started at
16:26 from an empty build folder on a new machine, at commit 3ba0a87. Its ECO
stages started after e86ec7c (routing rounds, below) was committed, and used
that commit's flow/eco1 scripts. The run was stopped at 20:24, in the ECO's
repair stage, since the repair's detailed routing could not end before the
work had to stop; the ECO's later stages, its sign-off run and its own checks
were not reached. Release 1.1's tile and chip were built and signed off in
full.

Release 1.1, rebuilt
--------------------

=====================  ======================================  ========
Step                   Result                                  Time
=====================  ======================================  ========
tile                   tile to GDS and views                   860 s
signoff-tile           SIGNOFF PASS xcor_tile, 29 passed       637 s
chip-gds               chip to GDS                             5,352 s
signoff-chip           SIGNOFF PASS xcor_chip, 30 passed       --
own checks, 33 steps   every step passed                       --
=====================  ======================================  ========

With ``--record`` the ``record`` check is not applicable, and both
report.json files list no check as not run. Every figure that the sign-off
command gave equals release_1_1's (tile setup +0.16958 ns, hold +0.092964 ns,
28.159 mW; chip setup +0.072947 ns, hold +0.031888 ns, 172.6 mW, 51,314
timed endpoints), so runs/signoff.csv did not change. The 33 own checks and
self-tests of both levels (TILE_SCRIPTS and CHIP_SCRIPTS of flow/release.mk)
were run after signoff-chip with the same make targets and variables as the
``signoff`` recipe, beside the ECO's build, since the recipe that the run had
started with would have run them only after it. ``make signoff`` now runs them
beside the ECO's build (ea97dc3).

A dry run, ``make -n signoff``, made at 18:16 to read the new recipe, executed
that recipe's step loop, because its lines hold ``$(MAKE)``: every step ran as
``make -n``, which overwrote the step logs of tile, signoff-tile, chip-gds and
signoff-chip in build/signoff and added 42 dry-run lines (each ``pass`` in
0 or 1 s) to summary.txt. Those lines were removed by hand. The sign-off
command's own run folders and report.json files were not touched; the figures
above come from them and from the run's console output.

ECO 1 stages
------------

The edit and placement gave the same counts as eco1_1 (631 cells added, 11
removed, 1,759 fill cells removed, no cell moved, chains of 1,068 to 1,070
flops). 1_synth took 19 s, 2_edit 100 s and 3_place 6 s.

The route stage (3,582 s) freed 1,052 nets and created 631 of them again. Its
detailed router went from 4,904 markers after the first pass to 0 at the 27th
of the 30 iterations that a routing round allows, so no mending round was
needed, and no touched net was left without wires. The flow's timing of the
routed ECO (one session a corner, SPEF scaled as the sign-off command scales
it):

=====  ======  ==============  ==============  ==================
Mode   Corner  Setup (ns)      Hold (ns)       Release 1.1 final
=====  ======  ==============  ==============  ==================
func   slow    +0.048          +0.130          +0.073 setup
func   fast    +3.893          +0.032          +0.032 hold
shift  slow    +13.810         +0.052          --
shift  fast    +17.924         +0.029          --
=====  ======  ==============  ==============  ==================

The release column is the sign-off command's figure of release 1.1.
``flow/eco1/changed_slack.tcl`` (``make eco1-changed-slack`` once the ECO's
final database exists) read the changed paths' func slack, at the D pins of
the groups below, from release 1.1's final chip and, by hand with the same
script, from the ECO's routed database 4_route.odb:

===============  ==============  ==============  ==============  ==============
Endpoints        Release, slow   Release, fast   ECO, slow       ECO, fast
                 setup           hold            setup           hold
===============  ==============  ==============  ==============  ==============
64 row outputs   +1.834          +0.190          +1.065          +0.247
192 ONE bits     --              --              +0.716          +0.104
read_data[6]     +2.854          +0.274          +0.269          +0.549
===============  ==============  ==============  ==============  ==============

The repair stage (func) found 10 fanout and 1 capacitance violations on the
ECO's nets and inserted 18 buffers in 11 nets, resized one cell, and left 14
endpoints short of its 0.05 ns hold margin (RSZ-0064; the flow's worst hold
was +0.032 ns before it). It placed the 18 buffers on free sites, up to
111 um from their targets, and freed 29 nets. Its detailed routing then
read 3,298, 2,732, 2,344, 1,473, 836, 602, 458 and 456 markers after
iterations 0 to 7, at about 8 minutes an iteration and 160 % of one core in
the later ones, and was stopped there.

Why the ECO's routing is slow
-----------------------------

Every detailed route of the ECO re-routes the whole chip from its guides: the
track assignment of the repair stage laid 154,119 vertical and 228,375
horizontal wires, and its first pass left 3,298 markers, for 29 changed nets.
Release 1.1's own repair on the routed chip does the same (9_eco: 115 nets,
1,562 markers after the first pass, 7 iterations, 761 s). The ECO's route
stage needed 27 iterations and its repair stage converges more slowly still,
so each routing round costs about an hour, and the ECO has up to four of them
(route, func repair, shift repair, antennas).

Router probe
------------

To find where the repair's markers lie, the repair stage ran twice more on the
route stage's database, side by side at six threads each, with the router
stopped after 6 iterations and no mending round (``ECO1_DRT_ITERATIONS=6
ECO1_ROUTE_ROUNDS=0``): probe A as the flow stands, probe B with one free site
kept on each side of each new cell (``ECO1_CELL_GAP=1``).

===========================  ==============================  ==============================
After iteration              A: as built                     B: one free site each side
===========================  ==============================  ==============================
0 to 6                       3,298 2,732 2,344 1,473 1,035   3,050 2,662 2,390 1,317 831
                             950 836                         724 493
Metal2 shorts, spacing       384, 218                        208, 108
markers within 50 um of a    836 of 836                      487 of 493
repair buffer
===========================  ==============================  ==============================

Every marker of both probes lies within a 100 by 200 um region of the
crossbar, x 600 to 700 um and y 2,400 to 2,600 um, and all but 6 of B's lie
within 50 um of one of the 18 repair buffers, which the stage packed into the
few free sites there, up to 111 um from their targets. These buffers split the
10 new nets that the edit leaves over the fanout limit of 8 for the repair
stage. Keeping one free site beside each new cell cut the markers after 6
iterations from 836 to 493. The probes' scripts are the flow's
(flow/eco1/repair.tcl with the settings above); the marker places were read
from their router reports (eco1_repair_drc.rpt) against the cells' placement
reports.

Open
----

- The ECO's repair, antenna, fill, final and GDS stages, its sign-off run and
  its own checks were not run to the end; no ECO database is complete.
- Cause of the repair's slow routing: its fanout buffers crowd one region of
  the crossbar (above). Next: the edit buffers its own new nets over the
  fanout limit, as it already buffers release nets, so that they are routed
  once in the route stage; new cells keep a free site on each side
  (``ECO1_CELL_GAP=1``, probe B); a routing round routes only the ECO's nets
  and holds every other net as fixed wiring, so that it no longer re-routes
  the chip; and func and shift are repaired in one stage, so that one routing
  round serves both.
