release_1_1: release 1.1, both levels from an empty build
==========================================================

``make signoff CHIP_THREADS=8 THREADS=8 SIGNOFF_FLAGS=--release`` ran on a
clean clone of 49dff0a with an empty build folder, and ``make handoff
THREADS=8`` and ``make images`` ran after it in the same clone and build. The
run built the tile and the chip to GDS, the chip with its timing-aware metal
fill, ran the sign-off command at both levels in its ``--release`` form, which
allows no open item and holds each figure to runs/signoff.csv, then every own
check with its self-test, the IR sum and the power breakdown. It started at
02:04 and ended at 04:22 (138 minutes); the hand-off took 30 seconds more.
Release 1.1 is commit 49dff0a. Its flow, RTL, constraints and benches are those
of ecb5338, which the recording run signoff_5 built; the commits after it
changed only run records and documents. The locked folder stood beside the
clone from the start, so both levels checked the lock.

Sign-off
--------

The tile's run ended::

    SIGNOFF PASS xcor_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults

The chip's run ended::

    SIGNOFF PASS xcor_chip: 31 passed; not applicable: frozen, rebuilt, faults

Both report.json files have ``release`` true and an empty ``not_run`` list.
``lock`` passed at both levels (0 of 45 locked files missing or changed,
0 pending rows). ``record`` passed 16 of 16 items at the tile and 18 of 18 at
the chip: every figure equals its value in runs/signoff.csv, which signoff_5
recorded. The chip's drc notes that the kit's extra rules were not run, since
this is a release of over 10,000 cells, and that 975 markers inside the pads'
black boxes, where a bond pad meets its I/O cell, are not counted.

==============================  ==============  ==============
Figure                          xcor_tile       xcor_chip
==============================  ==============  ==============
setup_slack_ns                  0.16958         0.072947
hold_slack_ns                   0.092964        0.031888
power_mw                        28.159          172.60
cell_area_um2                   443,984         1.0204e+06
wire_length_um                  1.1232e+06      3.0453e+06
die_area_um2                    947,017         1.0381e+07
core_area_um2                   928,419         6.3477e+06
synth_cells                     17,327          29,536
timed_endpoints                 25,254          51,314
exceptions, excepted endpoints  2, 0            16, 594
bench_samples_per_kcycle        750             750
bench cycles / active ns        7,249           11,735 to 196,055
==============================  ==============  ==============

Every flow stage's timing of both levels equals signoff_5's, stage by stage
(the ``timing`` lines of the chip-gds log), and every stage removed 0 cells.

Power
-----

func at the typical corner, in the specification's windows: the tile from
frame 0 (300 ns) to 54,000 ns of its workload, the chip in its bench's active
window (11,735 to 196,055 ns), each tile at its own run's figure. Release 1.0
is run power_1, which measured the release_1_0 build in the same windows.

==========  ==============  ===============  ========
Level       Release 1.0     Release 1.1      Goal
==========  ==============  ===============  ========
xcor_tile   50.60 mW        28.16 mW         38.0 mW
xcor_chip   266.78 mW       172.60 mW        215.0 mW
top only    64.57 mW        59.97 mW         --
==========  ==============  ===============  ========

Tile by group and by unit, in mW (``make power-breakdown``):

==========================  ===========  ===========
Group or unit               Release 1.0  Release 1.1
==========================  ===========  ===========
clock network               22.76        14.10
registers                   23.44        9.46
SRAM                        1.85         1.85
combinational               2.55         2.75
clock tree, leaf buffers    13.43        6.38
clock tree, upper levels    9.33         5.15
prescalers, with gates      14.08        6.80
sweep registers             3.82         0.44
group registers             0.99         0.21
agreement registers         2.36         2.39
integrator and readout      3.21         3.21
ports and sweep control     0.82         0.82
other logic and buffers     2.56         2.76
==========================  ===========  ===========

The prescalers' 6.80 mW holds 2.23 mW in their 512 gates. The leaf buffers
fell from 498 to 219 and the tree's upper levels from 307 to 265 buffers.

Top of the chip by group and by unit, in mW:

==========================  ===========  ===========
Group or unit               Release 1.0  Release 1.1
==========================  ===========  ===========
clock network               25.00        23.87
registers                   24.80        21.27
SRAM                        2.77         2.77
pads                        0.22         0.22
combinational               11.79        11.84
clock tree                  24.67        23.24
delay unit                  21.11        17.99
capture and FIFO            1.40         1.40
crossbar                    1.31         1.29
frame timer                 0.81         0.82
transport                   0.73         0.73
SPI and registers           0.48         0.47
resets                      0.03         0.03
other logic and buffers     13.80        13.79
==========================  ===========  ===========

The sign-off command splits the chip's 172.60 mW into 115.40 mW of macros
(the four tiles at 28.16 mW each and the delay SRAMs), 25.00 mW of clock
network, 21.27 mW of registers, 10.71 mW combinational and 0.22 mW of pads.

Timing
------

Sign-off slack in ns, worst of each mode and corner (5 % OCV):

==================  ===================  ===================
Mode, corner        xcor_tile            xcor_chip
==================  ===================  ===================
func, slow setup    +0.170               +0.073
func, typ setup     +1.780               +2.798
func, fast setup    +2.721               +3.893
func, slow hold     +0.214               +0.130
func, typ hold      +0.143               +0.070
func, fast hold     +0.093               +0.032
shift, slow setup   +18.033              +13.807
shift, typ setup    +18.400              +17.294
shift, fast setup   +18.610              +17.933
shift, slow hold    +0.214               +0.053
shift, typ hold     +0.143               +0.043
shift, fast hold    +0.093               +0.032
==================  ===================  ===================

Release 1.0 signed off at +0.415 / +0.091 ns (tile) and +0.249 / +0.030 ns
(chip). The tile's worst setup path now runs from ``rst_n`` to the enable of a
sweep register's gate. The tile's sign-off measures 0.312 ns of clock skew,
1.695 ns of latency and 145 ps of clock-pin slew at the typical corner (limit
150 ps).

Flat timing (``make flat-timing``, chip and tile netlists with their
parasitics, one session per mode and corner):

==================  ==========  ==========  ======================
Mode, corner        setup (ns)  hold (ns)   hold into the tiles
==================  ==========  ==========  ======================
func, slow          +0.134      +0.133      +0.353
func, fast          +3.844      +0.016      +0.043
shift, slow         +13.373     +0.036      +0.353
shift, fast         +17.911     +0.016      +0.043
==================  ==========  ==========  ======================

Layout and cells
----------------

The tile keeps its outline and pins: the PIN sections of this run's tile LEF
(86 pins, 781 lines from ``PIN`` to ``END``) and its ``SIZE`` line (1,802.4 by
525.42 um) equal those of the release_1_0 build's LEF, compared as text
(``cmp``). The tile is 58.5 % utilized routed (56.1 % in release 1.0).

The chip's die is 3,222 um square, 2 um larger than release 1.0's 3,220 um.
The floorplan sizes the band from the top's synthesized cell area, and the
delay unit's 128 slot gates widened it from 717.6 to 719.6 um. The signal pads
and the east side's supply pads keep their positions; the 18 supply pads of
the north, south and west sides moved by 1 to 2 um (the hand-off's
pad_order.csv against release_1_0's).

``make cell-makeup``, SRAMs, tiles and filler not counted:

======================  ==============  ==============  ==============  ==============
Cells                   tile, placed    tile, routed    top, placed     top, routed
======================  ==============  ==============  ==============  ==============
synthesized             17,543          17,543          30,060          30,060
scan                    2               2               10              10
repair buffers          2,950           2,970           6,700           6,770
clock tree              --              483             --              2,816
hold buffers            --              494             --              3,269
antenna diodes          --              90              --              741
pad ring                --              --              331             331
in all                  20,495          21,582          37,101          43,997
======================  ==============  ==============  ==============  ==============

The chip holds 119,081 cells as placed (4 x 20,495 + 37,101) and 130,325 as
routed, against 107,900 and 120,672 in release 1.0. The tile's synthesized
cells hold its 672 clock gates, and the top's its 128.

Own checks
----------

``build/signoff/summary.txt`` (seconds)::

    tile                   pass    666 s
    signoff-tile           pass    193 s
    chip-gds               pass   3979 s
    tile-check             pass      1 s
    check-selftest         pass      4 s
    removed-selftest       pass      0 s
    scan-shift-tile        pass     19 s
    scan-shift-selftest    pass     62 s
    fourstate-tile         pass      2 s
    latency-check          pass      7 s
    latency-selftest       pass     17 s
    ir-sum-selftest        pass      1 s
    antenna-strict-selftest pass      8 s
    chip-gds-selftest      pass      2 s
    chip-metal-fill-selftest pass      8 s
    unit                   pass      7 s
    unit-selftest          pass      7 s
    bench-selftest         pass    141 s
    handoff-selftest       pass      0 s
    power-breakdown-selftest pass      0 s
    chip-check             pass      6 s
    chip-check-selftest    pass     28 s
    removed-check          pass      0 s
    scan-shift-chip        pass     58 s
    fourstate-chip         pass     17 s
    fourstate-selftest     pass     17 s
    flat-timing            pass     92 s
    flat-timing-selftest   pass     25 s
    clear-arcs             pass     55 s
    clear-arcs-selftest    pass     29 s
    scan-links             pass     12 s
    scan-links-selftest    pass      7 s
    antenna-strict         pass    875 s
    cell-makeup            pass      2 s
    fill-timing            pass    495 s
    fill-timing-selftest   pass      1 s
    signoff-chip           pass   3672 s
    ir-sum                 pass      0 s
    power-breakdown        pass      1 s

latency-check: every one of the 64 R bits reaches all 10,240 C registers at
exactly depth 5, the clock gates' enables followed to their flops. The
release ran the self-test of 49dff0a on two edited netlists; the third, an
extra stage ahead of one gate's enable, came after the release commit.

chip-check::

    chains: scan_in[0] 1045, scan_in[1] 1044, scan_in[2] 1044, scan_in[3] 1044, scan_in[4] 1044, scan_in[5] 1045, scan_in[6] 1044, scan_in[7] 1045 flops, spread 0.10 % (limit 1.0 %), 8355 flops
    routed: 42876 signal and clock nets in build/xcor_chip/6_final.odb, 42810 with wires, 418433 segments (84991 of them patches), 356457 vias, 0 special shapes
    routed: above TopMetal1 TopVia2 0 vias, TopMetal2 0 segments; 57 port pins on their pads, 0 other cell pins
    check: xcor_chip met all 7 targets

scan-shift: all 8 chip chains and both tile chains shift correctly with two
seeds on the final netlists.

clear-arcs::

    clear arcs fast: hold_data                 32 endpoints, slack   0.361 ns, through u_spi.shift_in[3]_reg

fill-timing (chip, tiles by their Liberty views)::

    func   slow    setup  0.073            0.052         -0.021
    func   fast    hold   0.032            0.031         -0.001
    fill_timing: PASS (no slack with fill is negative)

With the fill, each tile alone keeps at least +0.019 ns of setup at the slow
corner (u_tile0, from +0.281 ns), and flat timing keeps +0.114 ns of setup.

antenna-strict::

    antenna: 0 nets over the margin, 2 nets within it, 0 diode shape errors (margin 10% over each limit)

ir-sum::

    ir_sum: VDD: tile 0.702 mV at FILLER_31_2853 + chip 7.885 mV at u_tile0/VDD (4 tile pins) = 8.587 mV, 0.716 % (pass)
    ir_sum: VSS: tile 0.656 mV at FILLER_68_1933 + chip 5.060 mV at u_tile1/VSS (4 tile pins) = 5.716 mV, 0.476 % (pass)

Coverage and mutants (sign-off command): tile lines and branches 100 % (182 and
82 of 82), mutants 26 of 30 and 20 of 20; chip lines 100 % (811), branches
98.85 % (344 of 348), mutants 26 of 30 and 16 of 20. Every own check and
self-test passed.

Hand-off views
--------------

``make handoff`` wrote 24 views from the release build into build/handoff and
its check passed (``handoff check: 24 views checked, 0 failed``):

==================================  ============  ==========================
File                                Bytes         Content
==================================  ============  ==========================
xcor_tile/xcor_tile.gds             30,983,012    layout
xcor_tile/xcor_tile.lef             17,064        abstract
xcor_tile/xcor_tile_slow.lib        65,482        timing, 134 arcs
xcor_tile/xcor_tile_typ.lib         65,480        timing, 134 arcs
xcor_tile/xcor_tile_fast.lib        65,482        timing, 134 arcs
xcor_tile/xcor_tile.v               4,460,729     netlist
xcor_tile/xcor_tile.spef            24,133,259    parasitics
xcor_tile/xcor_tile_func.sdc        43,768        constraints, func
xcor_tile/xcor_tile_shift.sdc       43,771        constraints, shift
xcor_tile/removed_cells.csv         322           removed cells by stage
xcor_chip/xcor_chip.gds             215,604,284   layout with fill
xcor_chip/xcor_chip.lef             14,800        abstract, 3,222 um square
xcor_chip/xcor_chip_slow.lib        34,225        timing, 90 arcs
xcor_chip/xcor_chip_fast.lib        34,225        timing, 90 arcs
xcor_chip/xcor_chip.v               7,253,480     netlist
xcor_chip/xcor_chip.spef            50,915,171    parasitics
xcor_chip/xcor_chip_func.sdc        17,669        constraints, func
xcor_chip/xcor_chip_shift.sdc       18,584        constraints, shift
xcor_chip/pad_order.csv             4,548         81 pads by side
xcor_chip/removed_cells.csv         375           removed cells by stage
cells/approved.txt                  932           approved cells
cells/dont_use.txt                  457           cells barred from the flow
cells/removed.txt                   442           removed cells
cells/cell_list.csv                 3,233         cell list table
==================================  ============  ==========================

Each Liberty view was written in a session of its own corner, and the slow and
fast views of each level differ in content. The tile's clock-to-``rd_data[0]``
delay at the smallest load reads 1.654 ns slow, 1.045 ns typical and 0.718 ns
fast, so the fast view carries the fast corner's delays. The chip's models
were written from the constraints without their driving cell (``1 driving
cell commands dropped``).

``make images`` on the release build drew pictures byte-identical to
signoff_5_chip.png and signoff_5_tile.png (compared with ``cmp``), which
stand for this run.

Not run
-------

The kit's extra DRC rules were left out at the chip, as at a release of over
10,000 cells. The sign-off command's parasitics hold no metal fill; the fill
is timed only by ``make fill-timing``, which extracts Metal1 to TopMetal1 fill
but not the Activ and GatPoly fill. The IOVDD current and the supply current
in shift were not analysed. No ATPG was run: only the shift of the chains is
checked.
