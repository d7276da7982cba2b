signoff_2: the chip rebuilt with the fixes of signoff_1, and its second sign-off run
====================================================================================

The chip was rebuilt from synthesis with ``make chip-gds CHIP_THREADS=8`` on
the flow of 053997a, and ``signoff run -j 7 signoff/xcor_chip.toml`` ran on
the result. The tile's sign-off of signoff_1 stands (``SIGNOFF PASS
xcor_tile``, 30 checks): synthesis runs the same commands for the tile as
before, and when the edit of the synthesis script made make rebuild the tile's
stages up to placement, they gave the same counts (14,916 cells synthesized,
17,716 placed). The later tile stages were then marked up to date with
``make -t``, and the tile's GDS and views are those of signoff_1. The steps
of make signoff were run one by one: the chip's build, the chip's sign-off
run, and every own check with its self-test.

Fixes
-----

Each fix answers one miss of signoff_1.

===========================  ==============================================================
Miss in signoff_1            Fix
===========================  ==============================================================
rtl, 1,060 registers         synthesis keeps every chip register (``KEEP_REGISTERS``), so
                             the per-tile copies and marks stay apart
lvs, rail in a delay SRAM    rows are cut within 1 um of every macro edge
electrical, SRAM inputs      each of the 144 SRAM inputs is driven by a buffer of its own at
                             the edge of the SRAM's halo, set at placement
antenna-strict, 6 nets       the same buffers keep the last hop to the SRAM short
slack, setup at slow         from detailed routing on, the flow reads each corner's SPEF
                             with sign-off's capacitance scale (1.12 slow, 0.88 fast)
clocks, slew                 46 registers that the tree builder left on trunk nets get a
                             leaf buffer of their own
clocks, port skew in shift   chains of 15 and 11 buffers after the clk_sample and spi_sck
                             pads bring their trees to clk_core's mean arrival
flat timing, hold            the repair stages time the tiles' inputs with 0.25 ns of hold
                             uncertainty, 0.2 ns over the clocks'
drc, density                 an own Metal1 to Metal5 fill in 200 um tiles to 45 %
drc, AFil.c1 and GFil.d      the Activ fill keeps 1.5 um off the seal ring
===========================  ==============================================================

The last row was found by ``signoff run --only drc`` on the chip of
signoff_1, with the kit's extra rules left out: the kit's main deck gave 310
AFil.c1 and 4 GFil.d markers, where the Activ fill came within 0.2 um of the
seal ring's Activ on the north side. The chip's settings now leave the extra
rules out, as a release of over 10,000 cells does, since each of their six
single-core decks had run over 70 minutes on this die without finishing.

Chip flow
---------

With every register kept, synthesis gave 29,532 cells and the scan step
swapped 8,352 flops. The die grew to 3,220 um (core 2,520 um, band 717.6 um).
After the tree, the sample inputs and, in shift, the tester's rst_n release
need about 2.3 ns more hold at the slow corner, since their clocks now arrive
with the core's. The repair stage inserted 1,304 hold buffers in func and
1,393 in shift, and the rst_n release runs through a chain of some thirty.

==================  ================  ================  ================  ================
Stage               func slow         func fast         shift slow        shift fast
==================  ================  ================  ================  ================
clock tree          +0.540 / -2.254   +4.126 / -1.034   +12.869 / -2.688  +17.956 / -1.221
repair              +0.554 / +0.217   +3.838 / +0.040   +12.934 / +0.217  +17.964 / +0.040
global route        +0.847 / +0.312   +3.860 / +0.031   +12.812 / +0.243  +18.244 / +0.017
detailed route      +0.082 / +0.271   +3.819 / +0.053   +13.059 / -0.038  +17.926 / +0.015
ECO                 +0.159 / +0.273   +3.820 / +0.054   +13.062 / -0.039  +17.925 / +0.010
shift ECO, final    +0.159 / +0.273   +3.820 / +0.054   +13.062 / +0.081  +17.924 / +0.050
==================  ================  ================  ================  ================

Setup / hold slack in ns from the flow's own sessions, one corner each, on
placement or global-route estimates up to global route and on extracted
wiring with sign-off's capacitance scale from detailed routing on. The ECO
split 3 clock nets, inserted 39 buffers in 23 nets for slew and 28 hold
buffers, and rerouted 120 nets. Detailed routing left the rst_n release 0.039
ns short in shift at the slow corner, which the func ECO does not see, so a
second routed ECO stage now repairs hold in shift (4 buffers, 16 nets
rerouted). Every stage ended with 0 router markers and 0 antenna violations,
and removed 0 cells.

The band's utilization is 60.6 % placed and 68.2 % final (42,737 cells). The
chip has 37,052 instances placed and 43,710 routed before filler cells, so
the design has 4 x 19,163 + 43,710 = 120,362 instances as routed, the pad
ring's included.

The GDS stage took 3 minutes. The own fill reported these global densities,
with every 800 um window between 37.59 % (Metal2) and 52.47 % (Metal4)::

    metal_fill: Metal1 global 29.36 % -> 45.46 %
    metal_fill: Metal2 global 13.11 % -> 42.00 %
    metal_fill: Metal3 global 28.04 % -> 46.37 %
    metal_fill: Metal4 global 25.42 % -> 47.70 %
    metal_fill: Metal5 global 24.49 % -> 48.07 %

On the GDS of signoff_1 with the kit's fill taken out, the kit's density deck
gave no marker after the own fill (52 minutes at 4 threads).

Chip sign-off
-------------

The run ended ``SIGNOFF FAIL xcor_chip``: 22 checks passed, and those that
failed or stayed open are below. The four that failed (rtl, lvs, slack and
clocks) failed only on their rows in signoff/pending, which no longer match
anything, and those rows were removed::

    FAIL  crossings    8 of 9 items passed
          fail synchroniser/overflow_reg: u_capture.u_fifo.rd_bin[3]_reg: matches no
          crossing that an earlier entry has not taken
    OPEN  electrical   17 of 19 items passed
          fail slew/func/slow_1p08V_125C: 2 pins over; worst _35129_/A2 3.827 ns
          (at most 2.507), _35128_/Y 3.817 ns (at most 2.507)
    OPEN  routing      5 of 6 items passed
          fail top_layer: 57 nets above TopMetal1: clk_core on TopMetal2 ...
    OPEN  drc          3 of 4 items passed
          fail rule/TM2.bR: 1 of '5.25. TM2.bR : Min. space of TopMetal2 lines ...'
          at (1913.80, 1605.27) in xcor_chip
          note: not counted: 975 markers inside black boxes, where a bond pad meets
          its I/O cell (Pad.fR_M2, ...)
    OPEN  record       0 of 1 items passed

Its figures include setup slack +0.159 ns, hold slack +0.050 ns, clock latency
2.933 ns, port skew 0.453 ns (1.508 ns in signoff_1), 246.14 mW, 3.05 m of
wire, and an IR drop of 0.91 % (10.943 mV) on VDD.

- crossings: ``u_capture.u_fifo.rd_bin[3]_reg``, which synthesis had merged
  with the top bit of the Gray read pointer, is now a register of its own and
  crosses no domain. It was taken out of the synchronizer entry, and
  ``signoff run --only crossings`` on the same chip then passed 9 of 9 items.
- electrical: placement left a nand3_1 578 um from its only load, an a21oi_1
  beside delay SRAM 0, and the net carries 0.28 pF. The ECO's repair_design
  reports this violation but inserts no buffer: it prints EST-0027 and judges
  wires by its own estimate, not by the extracted parasitics. A session on the
  final database, which read the scaled SPEF, showed the same two pins over.
- routing: unchanged from signoff_1; the 57 nets are the chip's ports, each on
  the kit's TopMetal2 bond pad.
- drc: in the 30 um channel between u_tile1 and u_tile2, the power grid
  narrowed one TopMetal2 strap to 2 um, 4.54 um from the 8 um strap beside it.
  The density deck passed, as did the kit's main deck otherwise. On the chip
  of signoff_1 the main deck had given no TM2.bR marker.
- record: the chip gets its row only once a whole run passes.

Its LVS passed 25 items, with the tile's verdict read from the run of
signoff_1. The ``make ir-sum`` step after it added both levels::

    ir_sum: VDD: tile 0.675 mV + chip 10.943 mV at u_tile0/VDD (4 tile pins) = 11.618 mV, 0.968 % (pass)
    ir_sum: VSS: tile 0.698 mV + chip 7.606 mV at u_tile1/VSS (4 tile pins) = 8.304 mV, 0.692 % (pass)

The chip's drop rose from 3.12 mV in signoff_1 to 10.943 mV. Its cause was not
analysed in this run.

Own checks
----------

``build/signoff/summary_2.txt`` (seconds)::

    tile-check             pass      3 s
    check-selftest         pass     17 s
    removed-selftest       pass      0 s
    scan-shift-tile        pass      5 s
    scan-shift-selftest    pass    143 s
    fourstate-tile         pass      7 s
    latency-check          pass     22 s
    latency-selftest       pass     41 s
    ir-sum-selftest        pass      2 s
    antenna-strict-selftest pass     20 s
    chip-gds-selftest      pass      4 s
    chip-metal-fill-selftest pass     17 s
    unit                   pass      0 s
    unit-selftest          pass      0 s
    bench-selftest         pass     73 s
    chip-check             FAIL      6 s
    removed-check          pass      0 s
    scan-shift-chip        pass    160 s
    fourstate-chip         pass     43 s
    fourstate-selftest     pass     44 s
    flat-timing            pass    282 s
    flat-timing-selftest   pass     77 s
    clear-arcs             pass    167 s
    clear-arcs-selftest    pass     83 s
    scan-links             pass     43 s
    scan-links-selftest    FAIL     23 s
    scan-links-selftest    pass     27 s
    antenna-strict         pass   2790 s
    signoff-chip           FAIL   4041 s
    ir-sum                 pass      2 s

chip-check fails on the chains' balance: the eight chains hold 1,038 to 1,053
top flops, 1.42 % apart against the plan's 1.0 %. The stitcher splits the
flops evenly by count, and each synchronizer's first stage and each retiming
flop then lengthen their chain. scan-links-selftest failed first because its
fault script named the buffer that repair had put on the link as the launching
flop. The script now walks back through buffers to the flop, and the self-test
then passed. flat-timing passes at both corners and in both modes, with hold
into the tiles at +0.043 ns (fast). antenna-strict passes, with one tile net at
200.4 within its margin.

The layout picture (signoff_2_chip.png) was drawn from the chip's GDS by
flow/common/gds_image.py, as make images does.

Not run
-------

make signoff did not run as one command: the tile's stages and sign-off were
not run again, since their inputs did not change in content, and the chip's
steps ran one by one on the same build. The kit's extra DRC rules were left
out at the chip. The repair that the electrical and chip-check misses need, and
the power grid's strap, are for the next build.
