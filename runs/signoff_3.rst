signoff_3: one make signoff run, with the chip rebuilt for the misses of signoff_2
==================================================================================

``make signoff CHIP_THREADS=8 THREADS=7`` ran on the flow of fa090f0. It ran
the tile's steps, the tile's sign-off beside the chip's build, the chip's
sign-off beside every own check and its self-test, and the IR sum, and it
ended with one failed step, the chip's sign-off. The tile's stages were up
to date in the build cache. The stitcher's edit (below) made them out of date
by date only: the tile has no synchronizer first stage, so its groups are
those of the old split, and its stages were marked up to date with
``make -t tile``. make signoff was started three times (on 1a31d6a, 4739de9
and fa090f0) and stopped twice in the chip's ECO, as told below. The first
start rebuilt the chip from synthesis to detailed routing, and the last
rebuilt it from the ECO to GDS.

Fixes
-----

===========================  ==============================================================
Miss in signoff_2            Fix
===========================  ==============================================================
chip-check, chain balance    the stitcher splits the flops by final length, a flop
                             weighing one more for each first stage that goes before it
drc, TM2.bR                  the grid script drops a TopMetal2 strap, with its vias, that
                             pdngen's channel repair put within 5 um of a strap over
                             2.5 um wide
electrical, slew             the ECO buffers every net that the timer reports over its
                             slew limit on the extracted wiring, beside its driver
===========================  ==============================================================

The grid script dropped one strap, the 2 um VDD strap at y = 1,601 um, with 25
vias. ``check_power_grid`` still finds every shape of both nets connected. The
chains now hold 1,044 to 1,045 top flops (4_scan_chains.txt), against 1,038 to
1,053 before.

Two ECO runs failed on the way, and the run was stopped and started again
after each. Detailed routing left the chip at -0.077 ns (func, slow), on a
delay slot's path where a valid flop, a nand3_1 and a nor3_2 drove 0.22, 0.12
and 0.17 pF at slews of 1.4 to 1.8 ns. The ECO's repair_timing times the nets
that it edits by wire load models (EST-0027), so it only swapped pins, and
the ECO ended at -0.077 ns. The ECO now buffers every output on a path within
0.1 ns of setup whose slew reaches 0.8 ns (4 nets). The next ECO ended at
-0.492 ns: repair_design had split the reset tree's 16-load buf_8 net with
buf_2 fanout buffers, which drove 0.36 and 0.20 pF of routed wire to a clock
gate's enable. repair_design in the ECO now adds buffers from buf_4 up, and
the third ECO ended at +0.248 ns.

Chip flow
---------

==================  ================  ================  ================  ================
Stage               func slow         func fast         shift slow        shift fast
==================  ================  ================  ================  ================
clock tree          +0.540 / -2.254   +4.126 / -1.034   +12.869 / -2.688  +17.956 / -1.221
repair              +0.554 / +0.217   +3.838 / +0.040   +12.934 / +0.217  +17.964 / +0.040
global route        +0.846 / +0.289   +3.820 / +0.027   +12.811 / +0.257  +18.242 / +0.008
detailed route      -0.077 / +0.268   +3.743 / +0.010   +13.411 / -0.005  +17.960 / +0.010
ECO                 +0.248 / +0.265   +3.743 / +0.032   +13.417 / -0.003  +17.966 / +0.024
shift ECO, final    +0.249 / +0.266   +3.743 / +0.032   +13.417 / +0.030  +17.966 / +0.032
==================  ================  ================  ================  ================

Setup / hold slack in ns from the flow's own sessions, one corner each, as in
signoff_2. The ECO buffered the nand3_1 net of signoff_2's slew miss
(_16790_) and the 4 slow wires, inserted 49 buffers in 25 nets for fanout,
slew and capacitance and 21 hold buffers, and rerouted 130 nets. The shift ECO
inserted 5 hold buffers. Every stage ended with 0 router markers and 0
antenna violations, and removed 0 cells.

The band's utilization is 60.6 % placed and 68.4 % final (42,969 cells). The
chip has 37,052 instances placed and 44,036 routed before filler cells, so the
design has 4 x 19,163 + 44,036 = 120,688 instances as routed. Stage times at 8
threads: placement 7 min, tree 8, repair 2, global route 8, detailed route 86,
ECO 24, shift ECO 19, final 1, GDS 4.

Sign-off
--------

The tile's run gave ``SIGNOFF PASS xcor_tile`` (30 checks, 1,828 s) with the
figures of signoff_1. The chip's run (4,533 s) ended::

    SIGNOFF FAIL xcor_chip (not signed off): 27 passed; failed: drc, electrical;
    open: routing, record; not applicable: frozen, rebuilt, faults

    FAIL  electrical   19 of 20 items passed
          fail pending/slew/*: nothing fails under the pending row
          xcor_chip:electrical:slew/*: remove the row
    FAIL  drc          3 of 4 items passed
          fail pending/*: nothing fails under the pending row xcor_chip:drc: remove the row
    OPEN  routing      5 of 6 items passed
          fail top_layer: 57 nets above TopMetal1 ...
    OPEN  record       0 of 1 items passed

electrical and drc failed only on their pending rows, since the misses that
the rows named are gone, and both rows were removed. ``signoff run --only
electrical`` with the row removed then passed 19 of 19 items. drc was not run
again: its main deck's 975 markers all lie inside black boxes, where a bond
pad meets its I/O cell (Pad.fR_M2 to Pad.fR_TM2), with no TM2.bR marker, and
its density deck passed. routing:top_layer stays pending, since every port
is the kit's TopMetal2 bond pad, and the record row waits for a whole passing
run.

Its figures: setup slack +0.249 ns, hold slack +0.030 ns, 246.23 mW, 3.06 m
of wire, 51,054 timed endpoints, and IR drops of 0.91 % on VDD (10.949 mV)
and 0.63 % on VSS. LVS passed 25 items, antennas, crossings (9 of 9), rtl,
equiv, clocks and slack passed. The IR sum over both levels::

    ir_sum: VDD: tile 0.675 mV + chip 10.949 mV at u_tile0/VDD (4 tile pins) = 11.624 mV, 0.969 % (pass)
    ir_sum: VSS: tile 0.698 mV + chip 7.609 mV at u_tile1/VSS (4 tile pins) = 8.307 mV, 0.692 % (pass)

The chip's drop stays at the 10.9 mV of signoff_2, against 3.1 mV in
signoff_1. Its worst node is the centre of u_tile0's pins, where sign-off
draws the tile's 50.55 mW, and the band's cells beside u_tile0. The cause of
the rise was not analysed.

Own checks
----------

``build/signoff/summary.txt`` (seconds)::

    tile                   pass      0 s
    signoff-tile           pass   1828 s
    chip-gds               pass   3331 s
    tile-check             pass      2 s
    check-selftest         pass     23 s
    removed-selftest       pass      1 s
    scan-shift-tile        pass      9 s
    scan-shift-selftest    pass    190 s
    fourstate-tile         pass      8 s
    latency-check          pass     25 s
    latency-selftest       pass     54 s
    ir-sum-selftest        pass      3 s
    antenna-strict-selftest pass     26 s
    chip-gds-selftest      pass      5 s
    chip-metal-fill-selftest pass     23 s
    unit                   pass      1 s
    unit-selftest          pass      0 s
    bench-selftest         pass     93 s
    chip-check             pass      7 s
    removed-check          pass      1 s
    scan-shift-chip        pass    168 s
    fourstate-chip         pass     47 s
    fourstate-selftest     pass     50 s
    flat-timing            pass    280 s
    flat-timing-selftest   pass     82 s
    clear-arcs             pass    178 s
    clear-arcs-selftest    pass     87 s
    scan-links             pass     58 s
    scan-links-selftest    pass     38 s
    signoff-chip           FAIL   4533 s
    antenna-strict         pass   3125 s
    ir-sum                 pass      2 s

chip-check passes with the chains at 1,044 to 1,045 top flops, 0.10 % apart.
flat-timing passes at both corners and in both modes. Its thinnest hold is
+0.004 ns in shift at the slow corner, and hold into the tiles is +0.040 ns at
the fast corner. antenna-strict passes, with 2 nets within the margin. Every
self-test saw its check fail on the faulty input.

The layout picture (signoff_3_chip.png) was drawn from the chip's GDS by
flow/common/gds_image.py, as make images does.

Not run
-------

The tile's stages were not run again, as said above, and its sign-off was.
The chip's drc check was not run again after its pending row was removed.
The kit's extra DRC rules were left out at the chip, as at a release of over
10,000 cells. The ECO's slow-wire and buf_4 settings were judged on this build
alone.
