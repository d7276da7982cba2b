signoff_5: the clock-gated design, both levels from an empty build
==================================================================

``make signoff CHIP_THREADS=8 THREADS=8 SIGNOFF_FLAGS=--record`` ran on a
clean clone of ecb5338 with an empty build folder. It built the tile and the
chip to GDS, ran the sign-off command at both levels in its ``--record`` form,
which writes each level's figures to runs/signoff.csv, then every own check
with its self-test, the IR sum and the power breakdown. It started at 22:30
and ended at 01:03 (153 minutes). This is the recording run of
release 1.1; the release run in the ``--release`` form has not been made.

Sign-off
--------

The tile's run ended::

    SIGNOFF PASS xcor_tile: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The chip's run ended::

    SIGNOFF PASS xcor_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

The tile's ``lock`` check found no locked folder beside the clone and was not
applicable. The folder was added before the chip's run started, whose lock
check then passed, and ``signoff lock`` in the clone gave ``LOCK PASS``. The
``record`` check is not applicable in a recording run.

Power
-----

Both levels in the specification's windows, func at the typical corner: the
tile from frame 0 (300 ns) to 54,000 ns of its workload, the chip in its
bench's active window (11,735 to 196,055 ns), each tile at its own run's
figure. Release 1.0 is run power_1, on the release_1_0 build.

==========  ==============  ===============  ========
Level       Release 1.0     Release 1.1      Goal
==========  ==============  ===============  ========
xcor_tile   50.60 mW        28.16 mW         38.0 mW
xcor_chip   266.78 mW       172.60 mW     215.0 mW
top only    64.57 mW        59.97 mW      --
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

The delay unit's slot gates took 3.1 mW from it and 1.4 mW from the top's
clock tree. The breakdown puts 0.9 mW of the sign-off command's clock group
(25.90 mW in release 1.0) among the combinational cells, because some
buffers on clock nets carry no clock-tree name.

Timing
------

Sign-off slack in ns, worst of each mode and corner:

==================  ===================  ===================
Mode, corner        xcor_tile            xcor_chip
==================  ===================  ===================
func, slow setup    +0.170               +0.073
func, fast setup    +2.721               +3.893
func, slow hold     +0.214               +0.130
func, fast hold     +0.093               +0.032
shift, slow setup   +18.033              +13.807
shift, fast setup   +18.610              +17.933
shift, slow hold    +0.214               +0.053
shift, fast hold    +0.093               +0.032
==================  ===================  ===================

The tile's worst setup path runs from ``rst_n`` (3.0 ns after the mean clock
arrival at the pin) to the enable of a sweep register's gate, as the review
expected (finding 16). The tile's clock-pin slew at the typical corner is
145 ps against the limit of 150 ps.

The chip flow's own timing, setup / hold in ns, one corner a session:

==================  ================  ================  ================  ================
Stage               func slow         func fast         shift slow        shift fast
==================  ================  ================  ================  ================
clock tree          +0.503 / -2.458   +4.298 / -1.149   +13.873 / -2.701  +17.864 / -1.232
repair              -0.349 / +0.098   +3.846 / +0.039   +13.933 / +0.098  +17.882 / +0.039
global route        +0.617 / +0.133   +3.928 / +0.013   +13.004 / +0.066  +17.987 / +0.013
detailed route      -0.052 / +0.081   +3.893 / +0.011   +13.807 / -0.021  +17.934 / +0.009
ECO                 +0.007 / +0.130   +3.893 / +0.035   +13.807 / -0.020  +17.931 / +0.007
sizing ECO          +0.073 / +0.130   +3.893 / +0.033   +13.807 / -0.018  +17.933 / +0.008
shift ECO, final    +0.073 / +0.130   +3.893 / +0.032   +13.807 / +0.053  +17.933 / +0.032
==================  ================  ================  ================  ================

The repair stage's -0.349 ns is the ``rst_n`` path to the SPI holding
registers under its 7.5 ns bound, which the shift hold repair lengthened; the
global route's repair recovered it. Detailed routing needed four antenna
rounds. The third and fourth freed 163 and 111 cells beside their diodes, and
the route ended with 0 markers and 0 antenna violations.

Clock tree and layout
---------------------

The tile's tree is built from the clock port alone, with the 672 gates as
sinks, and each gate drives its five flops directly (run tile_gating_1). At
the slow corner the gated flops come 0.072 ns after the free ones on average.
The tile's sign-off measures 0.312 ns of clock skew and 1.695 ns of latency.

The tile is 56.0 % utilized placed and 58.5 % routed (443,980 um2 of cells
and 98,977 um2 of SRAM in 928,419 um2 of core), against 56.1 % routed in
release 1.0. The band is 68.9 % utilized at the final stage (68.4 % in
release 1.0).

The tile keeps its outline and pins. The PIN sections of its LEF (every line
from ``PIN`` to ``END``, 86 pins) and its ``SIZE`` line (1,802.4 by
525.42 um) are identical to those of release 1.0's LEF from the release_1_0
build, compared as text once on the same tile build as this run's.

``make cell-makeup`` counts 119,081 cells as placed (4 x 20,495 in the tiles
and 37,101 in the top) and 130,325 as routed (4 x 21,582 + 43,997), against
107,900 and 120,672 in release 1.0; SRAMs, tiles and filler are not counted.
A placed tile holds 17,543 synthesized cells (672 of them clock gates),
2 scan cells and 2,950 repair buffers, and routing adds 483 clock-tree cells
(794 in release 1.0), 494 hold buffers (408), 20 more repair buffers and 90
antenna diodes (197). The top holds 30,060 synthesized cells (128 of them the
delay unit's new gates), 10 scan cells, 6,700 repair buffers and 331 pad-ring
cells, and routing adds 2,816 clock-tree cells (2,676), 3,269 hold buffers
(3,521), 70 more repair buffers and 741 antenna diodes (729).

Own checks
----------

``build/signoff/summary.txt`` (seconds)::

    tile                   pass    664 s
    signoff-tile           pass    580 s
    chip-gds               pass   4278 s
    tile-check             pass      1 s
    check-selftest         pass      7 s
    removed-selftest       pass      0 s
    scan-shift-tile        pass     19 s
    scan-shift-selftest    pass     59 s
    fourstate-tile         pass      2 s
    latency-check          pass      8 s
    latency-selftest       pass     17 s
    ir-sum-selftest        pass      1 s
    antenna-strict-selftest pass      8 s
    chip-gds-selftest      pass      1 s
    chip-metal-fill-selftest pass      7 s
    unit                   pass      6 s
    unit-selftest          pass      6 s
    bench-selftest         pass    159 s
    handoff-selftest       pass      0 s
    power-breakdown-selftest pass      0 s
    chip-check             pass      7 s
    chip-check-selftest    pass     25 s
    removed-check          pass      0 s
    scan-shift-chip        pass     62 s
    fourstate-chip         pass     17 s
    fourstate-selftest     pass     20 s
    flat-timing            pass    100 s
    flat-timing-selftest   pass     27 s
    clear-arcs             pass     61 s
    clear-arcs-selftest    pass     34 s
    scan-links             pass     16 s
    scan-links-selftest    pass     10 s
    antenna-strict         pass   1222 s
    cell-makeup            pass      2 s
    fill-timing            pass    603 s
    fill-timing-selftest   pass      0 s
    signoff-chip           pass   4103 s
    ir-sum                 pass      1 s
    power-breakdown        pass      0 s

chip-check::

    chains: scan_in[0] 1045, scan_in[1] 1044, scan_in[2] 1044, scan_in[3] 1044, scan_in[4] 1044, scan_in[5] 1045, scan_in[6] 1044, scan_in[7] 1045 flops, spread 0.10 % (limit 1.0 %), 8355 flops
    routed: above TopMetal1 TopVia2 0 vias, TopMetal2 0 segments; 57 port pins on their pads, 0 other cell pins
    check: xcor_chip met all 7 targets

flat-timing (setup and hold slack in ns, boundary hold into the tiles)::

    func   fast    setup 3.844   hold 0.016   boundary_hold_in 0.043
    func   slow    setup 0.134   hold 0.133   boundary_hold_in 0.353
    shift  fast    setup 17.911  hold 0.016   boundary_hold_in 0.043
    shift  slow    setup 13.373  hold 0.036   boundary_hold_in 0.353

clear-arcs::

    clear arcs fast: hold_data                 32 endpoints, slack   0.361 ns, through u_spi.shift_in[3]_reg

fill-timing (chip, tiles by their Liberty views)::

    func   slow    setup  0.073            0.052         -0.021
    func   fast    hold   0.032            0.031         -0.001
    shift  slow    setup  13.807           12.935        -0.872
    shift  slow    hold   0.053            0.071         +0.018
    fill_timing: PASS (no slack with fill is negative)

With the fill, each tile alone keeps at least +0.019 ns of setup at the slow
corner (u_tile0, from +0.281 ns), and flat timing keeps +0.114 ns of setup and
+0.014 ns of hold.

antenna-strict::

    antenna: 0 nets over the margin, 2 nets within it, 0 diode shape errors (margin 10% over each limit)

ir-sum::

    ir_sum: VDD: tile 0.702 mV at FILLER_31_2853 + chip 7.885 mV at u_tile0/VDD (4 tile pins) = 8.587 mV, 0.716 % (pass)
    ir_sum: VSS: tile 0.656 mV at FILLER_68_1933 + chip 5.060 mV at u_tile1/VSS (4 tile pins) = 5.716 mV, 0.476 % (pass)

Coverage and mutants (sign-off command): tile lines and branches 100 %,
mutants 26 of 30 and 20 of 20; chip lines 100 %, branches 98.85 % (344 of
348), mutants 26 of 30 and 16 of 20. The chip's mutant check took 68 minutes
of its 4,103 s run. Every own check and self-test passed.

The layout pictures signoff_5_chip.png and signoff_5_tile.png were drawn from
the GDS of each level of this run by ``make images``.

Not run
-------

The release run (``--release`` from a clean checkout, then ``make handoff``)
was not made, so release 1.1 has no hand-off views yet. The kit's extra DRC
rules were left out at the chip, as at a release of over 10,000 cells. The
IOVDD current and the supply current in shift were not analysed. No ATPG was
run.
