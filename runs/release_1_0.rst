release_1_0: release 1.0, both levels from an empty build
==========================================================

``make signoff CHIP_THREADS=8 THREADS=7 SIGNOFF_FLAGS=--release`` ran on a
clean clone of 3942fed with an empty build folder, and ``make handoff
THREADS=8`` ran after it in the same clone and build. The run built the tile
and the chip to GDS, the chip with its timing-aware metal fill, ran the
sign-off command at both levels in its ``--release`` form, which allows no
open item and holds each figure to runs/signoff.csv, then every own check with
its self-test, and the IR sum. It started at 12:44 and ended at 14:19 (95
minutes); the hand-off took 5 minutes more. Release 1.0 is commit 3942fed. The
flow files are those of 67c0e1c; 3942fed changed only run records and the
plan.

Sign-off
--------

The tile's run ended::

    SIGNOFF PASS xcor_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults

The chip's run ended::

    SIGNOFF PASS xcor_chip: 31 passed; not applicable: frozen, rebuilt, faults

Each level's ``record`` check passed (16 of 16 items at the tile, 18 of 18 at
the chip). The chip's drc notes that the kit's extra rules were not run, since
this is a release of over 10,000 cells, and that 975 markers inside the pads'
black boxes, where a bond pad meets its I/O cell, are not counted. Both
report.json files have ``release`` true and an empty ``not_run`` list.

Figures against the record
--------------------------

Every figure equals its value in runs/signoff.csv, which signoff_4 recorded at
22e16b6:

==============================  ==============  ==============
Figure                          xcor_tile       xcor_chip
==============================  ==============  ==============
setup_slack_ns                  0.41485         0.24851
hold_slack_ns                   0.090935        0.030193
power_mw                        50.553          246.23
cell_area_um2                   421,832         1.0083e+06
wire_length_um                  993,285         3.0612e+06
die_area_um2                    947,017         1.0368e+07
core_area_um2                   928,419         6.3428e+06
synth_cells                     14,914          29,500
timed_endpoints                 23,910          51,054
exceptions, excepted endpoints  2, 0            16, 584
bench_samples_per_kcycle        750             750
bench cycles / active ns        7,249           11,735 to 196,055
==============================  ==============  ==============

The metal fill does not change these figures: the sign-off command reads the
routed database and its own extraction, not the fill of the GDS.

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

Setup / hold slack in ns from the flow's own sessions, one corner each
(``worst slack`` lines of the stage logs). The table equals that of signoff_4
in every entry, and every stage removed 0 cells.

Run times
---------

In seconds, from the flow's runtimes.csv of each level and
build/signoff/summary.txt.

======================================  ======
Step                                    Time
======================================  ======
tile, synthesis to placement            19
tile, clock tree and its timing         29
tile, global route                      13
tile, detailed route                    373
tile, extraction, hold repair, routing  402
tile, final, GDS and four views         31
tile, in all (``tile`` step)            870
tile sign-off (``signoff-tile``)        179
chip, synthesis to grid                 24
chip, placement                         105
chip, clock tree                        191
chip, repair                            44
chip, global route                      154
chip, detailed route                    1,394
chip, ECO                               266
chip, shift ECO                         252
chip, fill, final and GDS               99
chip, in all (``chip-gds`` step)        2,731
chip sign-off (``signoff-chip``)        1,398
antenna-strict                          1,049
fill-timing                             493
======================================  ======

This machine ran the flow about three times as fast as that of signoff_4
(tile 870 s against about 3,000 s, chip detailed route 1,394 s against 5,340 s)
at the same thread counts, with the same results.

Own checks
----------

``build/signoff/summary.txt`` (seconds)::

    tile                   pass    870 s
    signoff-tile           pass    179 s
    chip-gds               pass   2731 s
    tile-check             pass      1 s
    check-selftest         pass      5 s
    removed-selftest       pass      0 s
    scan-shift-tile        pass     17 s
    scan-shift-selftest    pass     52 s
    fourstate-tile         pass      2 s
    latency-check          pass      7 s
    latency-selftest       pass     15 s
    ir-sum-selftest        pass      1 s
    antenna-strict-selftest pass      6 s
    chip-gds-selftest      pass      2 s
    chip-metal-fill-selftest pass      6 s
    unit                   pass      6 s
    unit-selftest          pass      5 s
    bench-selftest         pass     27 s
    handoff-selftest       pass      0 s
    chip-check             pass      8 s
    chip-check-selftest    pass     28 s
    removed-check          pass      0 s
    scan-shift-chip        pass     60 s
    fourstate-chip         pass     18 s
    fourstate-selftest     pass     18 s
    flat-timing            pass     99 s
    flat-timing-selftest   pass     28 s
    clear-arcs             pass     59 s
    clear-arcs-selftest    pass     30 s
    scan-links             pass     16 s
    scan-links-selftest    pass     10 s
    signoff-chip           pass   1398 s
    antenna-strict         pass   1049 s
    cell-makeup            pass      2 s
    fill-timing            pass    493 s
    fill-timing-selftest   pass      0 s
    ir-sum                 pass      1 s

chip-check::

    chains: scan_in[0] 1045, scan_in[1] 1044, scan_in[2] 1044, scan_in[3] 1044, scan_in[4] 1044, scan_in[5] 1045, scan_in[6] 1045, scan_in[7] 1045 flops, spread 0.10 % (limit 1.0 %), 8356 flops
    routed: 42838 signal and clock nets in build/xcor_chip/6_final.odb, 42772 with wires, 419168 segments (85284 of them patches), 357635 vias, 0 special shapes
    routed: above TopMetal1 TopVia2 0 vias, TopMetal2 0 segments; 57 port pins on their pads, 0 other cell pins
    check: xcor_chip met all 7 targets

flat-timing::

    mode   corner  setup_wns_ns  hold_wns_ns  boundary_hold_in_ns
    func   fast    3.674         0.014        0.040
    func   slow    0.536         0.249        0.315
    shift  fast    17.944        0.014        0.040
    shift  slow    13.480        0.004        0.316
    flat-timing: 4 sessions passed

clear-arcs::

    clear arcs fast: hold_data                 32 endpoints, slack   0.376 ns, through u_spi.shift_in[0]_reg
    clear-arcs: both corners passed

fill-timing (chip, tiles by their Liberty views)::

    mode   corner  check  without_fill_ns  with_fill_ns  delta_ns
    func   slow    setup  0.249            0.077         -0.172
    func   slow    hold   0.266            0.271         +0.005
    func   fast    setup  3.743            3.711         -0.032
    func   fast    hold   0.032            0.030         -0.002
    shift  slow    setup  13.417           12.943        -0.474
    shift  slow    hold   0.030            0.054         +0.024
    shift  fast    setup  17.966           17.923        -0.043
    shift  fast    hold   0.032            0.030         -0.002
    fill_timing: PASS (no slack with fill is negative)

With the fill, flat timing keeps +0.381 ns of func setup at the slow corner
and +0.011 ns of hold at the fast corner in both modes, and each tile alone
keeps at least +0.219 ns of setup (u_tile0). The fill adds 50.6 pF (10.3 %) to
the chip's wiring. These are the figures of fill_timing_2, now measured on the
GDS that the sign-off command's drc and lvs passed.

cell-makeup::

    cell-makeup: placed 107900 (4 x 17714 + 37044), routed 120672 (4 x 19161 + 44028), SRAMs and tiles not counted

antenna-strict::

    antenna: 0 nets over the margin, 2 nets within it, 0 diode shape errors (margin 10% over each limit)
    antenna: pass

ir-sum::

    ir_sum: VDD: tile 0.675 mV at FILLER_91_1591 + chip 10.949 mV at u_tile0/VDD (4 tile pins) = 11.624 mV, 0.969 % (pass)
    ir_sum: VSS: tile 0.698 mV at FILLER_58_1055 + chip 7.609 mV at u_tile1/VSS (4 tile pins) = 8.307 mV, 0.692 % (pass)

Every own check and self-test passed.

Hand-off views
--------------

``make handoff`` wrote 24 views from the release build into build/handoff and
its check passed (``handoff check: 24 views checked, 0 failed``):

==================================  ============  ==========================
File                                Bytes         Content
==================================  ============  ==========================
xcor_tile/xcor_tile.gds             26,530,638    layout
xcor_tile/xcor_tile.lef             17,064        abstract
xcor_tile/xcor_tile_slow.lib        65,336        timing, 134 arcs
xcor_tile/xcor_tile_typ.lib         65,334        timing, 134 arcs
xcor_tile/xcor_tile_fast.lib        65,336        timing, 134 arcs
xcor_tile/xcor_tile.v               3,169,231     netlist
xcor_tile/xcor_tile.spef            21,146,126    parasitics
xcor_tile/xcor_tile_func.sdc        34,140        constraints, func
xcor_tile/xcor_tile_shift.sdc       34,143        constraints, shift
xcor_tile/removed_cells.csv         322           removed cells by stage
xcor_chip/xcor_chip.gds             210,856,642   layout with fill
xcor_chip/xcor_chip.lef             14,800        abstract
xcor_chip/xcor_chip_slow.lib        34,225        timing, 90 arcs
xcor_chip/xcor_chip_fast.lib        34,225        timing, 90 arcs
xcor_chip/xcor_chip.v               7,117,959     netlist
xcor_chip/xcor_chip.spef            51,326,425    parasitics
xcor_chip/xcor_chip_func.sdc        17,669        constraints, func
xcor_chip/xcor_chip_shift.sdc       18,584        constraints, shift
xcor_chip/pad_order.csv             4,548         81 pads by side
xcor_chip/removed_cells.csv         344           removed cells by stage
cells/approved.txt                  932           approved cells
cells/dont_use.txt                  457           cells barred from the flow
cells/removed.txt                   442           removed cells
cells/cell_list.csv                 3,233         cell list table
==================================  ============  ==========================

The slow and fast models of each level differ in content (one corner a
session). The pad order equals the table of the integration notes.

The layout pictures release_1_0_chip.png and release_1_0_tile.png were drawn
from the GDS of each level by flow/common/gds_image.py.

Not run
-------

The kit's extra DRC rules were left out at the chip, as at a release of over
10,000 cells. The sign-off command's parasitics hold no metal fill; the fill
is timed only by ``make fill-timing``, which extracts Metal1 to TopMetal1 fill
but not the Activ and GatPoly fill. The IOVDD current and the supply current
in shift were not analysed. No ATPG was run: only the shift of the chains is
checked.
