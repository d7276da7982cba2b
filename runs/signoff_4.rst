signoff_4: both levels from an empty build, with the chip recorded
==================================================================

``make signoff CHIP_THREADS=8 THREADS=7 SIGNOFF_FLAGS=--record`` ran on a
clean clone of 22e16b6 with an empty build folder. It built the tile and the
chip to GDS, ran the sign-off command at both levels with ``--record``, every
own check and its self-test, and the IR sum. The run was started twice. The
first start asked for ``--release --record``, which the command refuses
together::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

That start built the tile (50 minutes) and was stopped in the chip's
synthesis. The second start, with ``--record`` alone, found the tile up to
date and ran every other step.

Since 22e16b6 the flow has gained ``make fill-timing`` (c49478a) and the
timing-aware metal fill (f6fd1b8), and comments were trimmed. None of these is
in this run. The chip of this run equals the chip of signoff_3 stage by stage
(the same slack in every timing session, the same antenna rounds), so
fill_timing_1 and fill_timing_2 hold for it too.

Sign-off
--------

The tile's run ended::

    SIGNOFF PASS xcor_tile: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures::

    figures: bench_cycles=7249 bench_samples_per_kcycle=750 synth_cells=14914
    die_area_um2=9.4702e+05 core_area_um2=9.2842e+05 cell_area_um2=4.2183e+05
    wire_length_um=9.9328e+05 power_mw=50.553 period_ns=7.5
    setup_slack_ns=0.41485 hold_slack_ns=0.090935 timed_endpoints=23910
    exceptions=2 excepted_endpoints=0

The chip's run ended::

    SIGNOFF PASS xcor_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures::

    figures: bench_active_from_ns=11735 bench_samples_per_kcycle=750
    bench_active_to_ns=1.9606e+05 synth_cells=29500 die_area_um2=1.0368e+07
    core_area_um2=6.3428e+06 cell_area_um2=1.0083e+06 wire_length_um=3.0612e+06
    power_mw=246.23 period_ns=7.5 setup_slack_ns=0.24851 hold_slack_ns=0.030193
    timed_endpoints=51054 exceptions=16 excepted_endpoints=584 max_delays_ns=7.5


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

Setup / hold slack in ns from the flow's own sessions, one corner each. Every
stage ended with 0 router markers and 0 antenna violations, and removed 0
cells.

Stage times, in minutes. The tile at 7 threads: synthesis to placement 1,
clock tree 1, global route 1, detailed route 20, hold repair and its routing
25, final, GDS and views 2, about 50 in all. The chip at 8 threads: synthesis
to grid 1, placement 8, tree 8, repair 2, global route 7, detailed route 89,
ECO 22, shift ECO 17, final 1, GDS 3, about 168 in all (chip-gds 10,048 s
with its timing sessions).

Both levels are signed off. The chip's figures equal those of signoff_3:
setup +0.249 ns, hold +0.030 ns, 246.23 mW, 51,054 timed endpoints, and the
IR sum over both levels is 0.969 % on VDD and 0.692 % on VSS. The chip's run
took 3,032 s and wrote 16 figures to runs/signoff.csv, the tile's 14, which
were unchanged.

Own checks
----------

``build/signoff/summary.txt`` (seconds)::

    tile                   pass      0 s
    signoff-tile           pass   1461 s
    chip-gds               pass  10048 s
    tile-check             pass      4 s
    check-selftest         pass     13 s
    removed-selftest       pass      0 s
    scan-shift-tile        pass     43 s
    scan-shift-selftest    pass    115 s
    fourstate-tile         pass      5 s
    latency-check          pass     16 s
    latency-selftest       pass     30 s
    ir-sum-selftest        pass      1 s
    antenna-strict-selftest pass     15 s
    chip-gds-selftest      pass      3 s
    chip-metal-fill-selftest pass     13 s
    unit                   pass     12 s
    unit-selftest          pass     13 s
    bench-selftest         pass     66 s
    handoff-selftest       pass      1 s
    chip-check             pass     17 s
    chip-check-selftest    pass     58 s
    removed-check          pass      0 s
    scan-shift-chip        pass    126 s
    fourstate-chip         pass     36 s
    fourstate-selftest     pass     44 s
    flat-timing            pass    226 s
    flat-timing-selftest   pass     62 s
    clear-arcs             pass    149 s
    clear-arcs-selftest    pass     80 s
    scan-links             pass     38 s
    scan-links-selftest    pass     21 s
    signoff-chip           pass   3032 s
    antenna-strict         pass   2136 s
    cell-makeup            pass      5 s
    ir-sum                 pass      2 s

chip-check::

    check: xcor_chip in build/xcor_chip/4_place.odb against flow/chip/targets.tcl
    chains: scan_in[0] 1045, scan_in[1] 1044, scan_in[2] 1044, scan_in[3] 1044, scan_in[4] 1044, scan_in[5] 1045, scan_in[6] 1045, scan_in[7] 1045 flops, 
    routed: above TopMetal1 TopVia2 0 vias, TopMetal2 0 segments; 57 port pins on their pads, 0 other cell pins
    check: xcor_chip met all 7 targets

flat-timing::

    flat-timing: 4 sessions passed

clear-arcs::

    clear arcs slow: hold_data                 32 endpoints, slack   1.077 ns, through u_spi.shift_in[0]_reg
    clear arcs slow: PASS
    clear arcs fast: hold_data                 32 endpoints, slack   0.376 ns, through u_spi.shift_in[0]_reg
    clear arcs fast: PASS

cell-makeup::

    cell-makeup: placed 107900 (4 x 17714 + 37044), routed 120672 (4 x 19161 + 44028), SRAMs and tiles not counted

antenna-strict::

    antenna: within margin Ant.b_Metal4 ratio 200.2 (limit 200) in xcor_chip at (721.390, 2652.415)
    antenna: within margin Ant.b_Metal4 ratio 200.4 (limit 200) in xcor_tile at (1392.630, 289.940)
    antenna: 0 nets over the margin, 2 nets within it, 0 diode shape errors (margin 10% over each limit)
    antenna: pass

ir-sum::

    ir_sum: VDD: tile 0.675 mV at FILLER_91_1591 + chip 10.949 mV at u_tile0/VDD (4 tile pins) = 11.624 mV, 0.969 % (pass)
    ir_sum: VSS: tile 0.698 mV at FILLER_58_1055 + chip 7.609 mV at u_tile1/VSS (4 tile pins) = 8.307 mV, 0.692 % (pass)


Every own check and self-test passed. chip-check holds the chains at 1,044 to
1,045 top flops and finds no signal wire above TopMetal1. clear-arcs keeps
+0.376 ns at the fast corner, and antenna-strict passes with 2 nets within its
margin. The layout picture (signoff_4_chip.png) was drawn from the chip's GDS
by flow/common/gds_image.py.

Not run
-------

The kit's extra DRC rules were left out at the chip, as at a release of over
10,000 cells. fill-timing and the timing-aware fill are not part of this run.
No release was made: a release run compares with the record and cannot write
it, so it needs a run of its own.
