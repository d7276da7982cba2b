eco1_3: ECO 1 built to GDS and judged by the sign-off command
=============================================================

The ECO was built twice from its edit on the build folder of eco1_2, whose
release 1.1 chip and resynthesized ECO netlist were kept, with
``CHIP_THREADS=8``. Build A had the edit's own fanout and scan link buffers
(commit 261eef7), the whole-chip route (e23168c) and no setup repair
(d384d42); its route stage ran by hand at 7 threads with the committed
scripts, beside a probe, and its database was taken into the build. Its
sign-off run failed on one capacitance pin, so build B (3172238) also buffers
the row select links, and ran through ``make eco1-gds`` from the edit.

Edit and placement
------------------

The edit added 684 cells: 193 flops, 269 cone cells, 128 row cells, 25 clock
leaf copies, 16 fanout buffers on release trees, 20 buffers on its 10 new
nets over the fanout limit (9 to 16 loads each, 2 buffers a net) and 33 scan
link buffers. It removed the 11 cells of ``read_data[6]``'s old next-state
logic and touched 1,105 nets. The scan links of chains 0 to 5 run from 547 to
1,618 um and took 2 to 5 buffers each. The chains hold 1,068 to 1,070 flops,
as in eco1_2.

With one free site kept on each side of each new cell, placement put the 684
cells at a median of 29.6 um from their targets (p90 118 um, worst 234 um,
a pending register of row 28), against 27.2, 95 and 200 um for eco1_2's 631
cells without the gap, and removed 1,782 fill cells.

Routing
-------

Two route stages ran side by side on the same placement:

==============================  ===========================  ===========================
After iteration                 Held wires (``changed``)     Whole chip (``all``)
==============================  ===========================  ===========================
Nets with guides                1,668                        every signal net
Track assignment wires          20,294                       383,555
0 to 5                          6,952 2,271 2,165 1,464      5,925 2,162 2,054 215 70 0
                                1,318 1,259
6 to 10                         1,228 1,214 1,211 1,201      --
Time                            stopped after 28 minutes     1,287 s, 7 threads
==============================  ===========================  ===========================

Held wires left the router unable to move release nets out of the way of the
new ones in the crowded crossbar, so its markers stalled. The whole-chip route
reached 0 markers at iteration 5 with no mending round, against 27 iterations
and 3,582 s in eco1_2, so the default is the whole chip. An earlier probe with
held wires on eco1_2's routed database routed 10 nets in 761 s and stood at
343 markers after 10 iterations: 338 spacing markers between the supply rails
and the held wires of clock nets with a non-default rule, which the router
reads as spacing markers once held, and 5 shorts between ECO nets.

Flow timing after routing (one session a corner, SPEF scaled as the sign-off
command scales it):

=====  ======  ==========  ==========
Mode   Corner  Setup (ns)  Hold (ns)
=====  ======  ==========  ==========
func   slow    +0.057      +0.130
func   fast    +3.893      +0.032
shift  slow    +13.807     +0.042
shift  fast    +17.920     +0.025
=====  ======  ==========  ==========

The only endpoints under 0.1 ns of setup slack were release paths from
``rst_n`` into the reset tree (three antenna diode pins on it, +0.057 to
+0.063 ns), which take the new flops' resets. ``read_data[6]`` came next at
+0.116 ns.

Repair and antennas
-------------------

The func repair stage stopped twice in setup repair with::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout21100/X' and net 'net21099' at grid (781200, 2847600): found route to 1 pins, expected 5

once as built and once with ``-skip_buffering``. ``net21099`` is a reset tree
net that takes new flops' resets. Setup repair was then removed from the
stage, since its only endpoints are release reset paths whose cells the stage
holds. repair_design found no violation, and hold repair left endpoints under
its 0.05 ns margin (RSZ-0064) without inserting a buffer, so neither repair
stage changed or routed anything (47 and 46 s).

A check of eco1_2's routed database (``check_antennas``) had found 33 nets
over the antenna ratio, 24 of them on Metal4 (cumulative ratios up to about
233 against 200). The antenna stage here found 35, added 47 diodes on free
sites (at most 27.7 um from their pins), and its whole-chip route went from
1,063 markers to 0 at iteration 4. No violation was left (393 s). Fill added
1,365 fill cells. Band utilization is 69.9 %.

Final timing (flow): func slow +0.057 ns setup, func fast +0.033 ns hold,
shift fast +0.024 ns hold, shift slow +0.038 ns hold.

Build A's sign-off run (``make signoff-eco1 SIGNOFF_FLAGS=--record``)
passed every group it reached but two. ``electrical`` failed on one pin::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst eco1_row_select_4/X 317.9 fF (at most 300)

The row mux of row 4 sits near the row's next and active bits (677.76,
2,097.90) and its OR beside the row output register (1,038.72, 1,149.12),
1,310 um away, and the antenna stage's diode on that net came after the
repair stage's design-rule check. ``parasitics`` failed because nothing failed
under its pending row any more. The run was stopped in its mutants once the
fix was known, so its record was not kept. Build A's own checks failed in
``fill-timing`` (below) and in ``chip-check``'s utilization (pending row
eco1-chip-check); the other nine passed.

Build B
-------

The edit now buffers a row select link over 400 um as it does a scan link:
30 of the 64 select nets (401 to 1,381 um) took 77 buffers, so the edit adds
761 cells and touches 1,182 nets. The stages from the edit to the GDS took
34 minutes:

==============  ======  ===============================================
Stage           Time    Result
==============  ======  ===============================================
2_edit          107 s   761 cells added, 11 removed
3_place         7 s     1,890 fill cells removed, worst 233.6 um
4_route         1,268 s 0 markers after 12 iterations (6,002 after the first)
5_repair        49 s    no change, nothing routed
6_repair_shift  49 s    no change, nothing routed
7_antenna       380 s   30 violations, 33 diodes, 0 markers, 0 violations
10_fill         4 s
6_final         24 s    band utilization 69.9 %
6_gds           126 s
==============  ======  ===============================================

Flow timing of the final database: func slow +0.044 ns setup (the rst_n
paths into the reset tree), func fast +0.030 ns hold, shift slow +0.037 ns
and shift fast +0.022 ns hold.

Changed-path slack (``make eco1-changed-slack``, func, one session a corner):

===============  ==============  ==============  ==============  ==============
Endpoints        Release, slow   Release, fast   ECO, slow       ECO, fast
                 setup           hold            setup           hold
===============  ==============  ==============  ==============  ==============
64 row outputs   +1.834          +0.190          +1.228          +0.244
192 ONE bits     --              --              +0.588          +0.110
read_data[6]     +2.854          +0.274          +0.213          +0.551
===============  ==============  ==============  ==============  ==============

Timing with metal fill
----------------------

``fill-timing`` failed on both builds. It times the chip, with the tiles'
Liberty views, on the SPEF extracted with the GDS's own metal fill:

=====  ======  =====  ============  ==========  ============  ==========
Mode   Corner  Check  A, no fill    A, fill     B, no fill    B, fill
=====  ======  =====  ============  ==========  ============  ==========
func   slow    setup  +0.057        -0.130      +0.044        -0.053
func   fast    hold   +0.033        +0.032      +0.030        +0.032
shift  fast    hold   +0.024        +0.031      +0.022        +0.028
=====  ======  =====  ============  ==========  ============  ==========

Flat timing of build B with the fill passed at +0.088 ns. Release 1.1 read
+0.052 ns here. Build B's two negative paths with the fill are:

- ``u_resets.u_core_reset.sync_reg`` to the enable of the crossbar's
  active-stage clock gate, -0.053 ns. This release path runs through 13
  buffers of the core reset tree and ends in a single-drive ``nand2b_1``
  (1.19 ns slew). The edit joined new flops' resets to the nets of that tree
  that had room nearest them, and three of them landed on ``net12837``, the
  second net below the tree's root, which every later stage waits for.
- ``reg_addr[8]`` to ``read_data[6]``, -0.026 ns (-0.130 ns in build A). The
  new read cone spans the crossbar, and its single-drive gates drive up to
  131 fF with slews up to 1.67 ns, so the fill's capacitance costs it about
  0.25 ns.

The resizer cannot mend the second: a probe of ``repair_timing -setup`` with
a 0.5 ns margin on build A's routed database, holding every release cell,
crashed (segmentation fault) with its default moves. With only sizing and
pin swaps it found 54 endpoints under the margin, changed nothing in its
first five passes, which all started from the held reset paths, and was
stopped. Both misses are listed in signoff/pending (eco1-fill-timing). The
fixes that follow are for the edit: keep the new resets off the reset tree's
chain to the clock gate, and size each new cone gate to the load of its
placed net.

A probe build (C) joined each new flop's reset to the deepest net with room
within 200 um instead of the nearest, with build B's scripts otherwise, in a
folder of its own; its edit script was a working copy and is not committed.
It made the path worse: -0.162 ns of func slow setup without the fill
(build B: +0.072 ns on this path), because the core reset tree is one long
chain of buffers, and its deep nets lie on the way to the clock gate's
enable too (``place12461`` then drove 8 loads, 0.106 pF). The new resets must
stay off that chain, for example on a branch of their own from the tree's
root.

Own checks
----------

Build B's own checks (``make signoff-eco1-scripts``, ir-sum once the sign-off
run had written its drop report):

==================  ======  ==================================================
Step                Result  Figures
==================  ======  ==================================================
flat-timing         pass    func slow +0.107 ns setup, func fast +0.017 ns hold
fill-timing         FAIL    above
scan-shift-chip     pass    every chain flushed, 3,040 flops in chain 7
scan-links          pass    worst hold between clocks +18.954 ns (fast)
removed-check       pass    every ECO stage counts 0 removed cells
chip-check          FAIL    utilization 69.9 % against 45..65 % (pending)
latency-check       pass    every R bit reaches C at depth 5
fourstate-chip      pass
cell-makeup         pass    routed 131,108 (4 x 21,582 + 44,780)
antenna-strict      pass    0 nets over the margin, 3 within it
handoff             pass    24 views in build/handoff_eco1
ir-sum              pass
==================  ======  ==================================================

The picture eco1_3_chip.png is build B's GDS.

Sign-off
--------

``make signoff-eco1 THREADS=8 SIGNOFF_FLAGS=--record`` on build B ended::

    FAIL  goals        5 of 6 items passed, 0 s
            fail nets_rerouted: 1793 (at most 1240)
    SIGNOFF FAIL xcor_chip_eco1 (not signed off): 30 passed; failed: goals; not applicable: rebuilt, faults, record

Every other group passed, among them setup (+0.04361 ns), hold (+0.0217 ns),
capacitance, DRC (2,497 s), LVS, antennas, IR drop, power (172.8 mW), the
bench, gate-level simulation, equivalence, the frozen placement and mutants.
The goals read 761 cells added (at most 810), 11 removed and 0 moved. The
run wrote the ECO's 16 figures to runs/signoff.csv. The rerouted-net goal
counts every net whose wires differ from release 1.1's: the whole-chip route
moved about 600 release nets beside the 1,182 that the edit touched. It is
listed in signoff/pending (xcor_chip_eco1:goals), which a ``--only goals``
run reads as open; no full run has been made since.
