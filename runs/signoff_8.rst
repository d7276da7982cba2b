signoff_8: the chip and ECO 1 filled clear of the tiles' critical wiring
========================================================================

Runs fill_timing_3 and fill_timing_4 moved the chip's fill off the tiles'
clock network and their nets under 1 ns, with a wider halo for nets under
0.25 ns (commit e590c5d). This run applied that recipe to the signoff_7 chip
and to ECO 1 built on it, and signed both off again. The tile and the
chip's and the ECO's databases were those of signoff_7; only their GDS
changed.

Commands, from the build folder of signoff_7, at commit e590c5d::

    make chip-gds CHIP_THREADS=8 THREADS=7
    make signoff-rest CHIP_THREADS=8 THREADS=7 SIGNOFF_FLAGS=--record

Build
-----

==============  ========  ===================================================
Step            Time      Result
==============  ========  ===================================================
chip-gds        140 s     keep-out: 2,846 chip nets; 1,471 tile nets on each
                          of the 4 tiles (588 wire rectangles under 0.25 ns)
eco1-gds        166 s     the ECO's GDS only; keep-out: 3,067 chip nets and
                          the same tile keep-out
==============  ========  ===================================================

Every layer stayed within metal_fill.py's density estimate (Metal2 the
lowest, 40.06 % over the die at the chip, 39.90 % at the ECO), and the
sign-off command's drc passed at both.

Sign-off
--------

``signoff-chip`` (5,514 s, beside the ECO's run of 5,899 s) ended
``SIGNOFF PASS xcor_chip: 30 passed; not applicable: frozen, rebuilt, faults,
record``, and ``signoff-eco1`` ended ``SIGNOFF PASS xcor_chip_eco1: 31
passed; not applicable: rebuilt, faults, record``. Both recorded their
figures in runs/signoff.csv; the chip's did not change.

==================  ==============  ==============
Figure              xcor_chip       xcor_chip_eco1
==================  ==============  ==============
setup (ns)          +0.376          +0.378
hold (ns)           +0.034          +0.020
power (mW)          172.78          172.97
IR, VDD             0.71 %          0.71 %
coverage            100 / 98.85 %   100 / 98.88 %
mutants             26/30, 16/20    26/30, 16/20
drc                 pass, 3,081 s   pass, 2,568 s
==================  ==============  ==============

ECO 1's goals: 813 cells added (at most 862), 8 removed (at most 8), 0 moved,
1,737 nets rerouted (at most 1,790); ``frozen`` passed.

Own checks
----------

Chip lane: every tile and chip check and self-test passed, ``fill-timing``
among them (841 s):

===============================  ================  ================
Fill timing (ns), grounded fill  xcor_chip         xcor_chip_eco1
===============================  ================  ================
func slow setup, tiles by views  +0.242            +0.245
the same without fill            +0.376            +0.378
worst hold, fast corner          +0.035            +0.034
each tile alone, slow setup      +0.028 (u_tile0)  +0.028 (u_tile0)
flat, func slow setup            +0.242            +0.245
===============================  ================  ================

The tile-alone figures equal fill_timing_4's: u_tile0 +0.028, u_tile1 +0.031,
u_tile2 +0.032, u_tile3 +0.031 ns (+0.072 ns without fill, -0.155 ns in
signoff_7). Flat timing without fill: func slow +0.376 ns setup, +0.034 ns
hold at the fast corner in both modes. ``ir-sum``: VDD 0.717 %, VSS 0.477 %.
``antenna-strict`` passed (0 nets over the margin, 2 within it).

ECO lane: every own check on the ECO passed but ``chip-check``, whose
utilization target reads 69.8 % against 45..65 % (signoff/pending,
eco1-chip-check); its chains lie within 0.19 %. Flat timing: +0.378 ns setup,
+0.020 ns hold (shift, slow corner). ``ir-sum``: VDD 8.610 mV (0.717 %), VSS
5.731 mV (0.478 %). ``antenna-strict`` passed, and the hand-off check wrote
24 views with 0 failed.

runs/signoff_8_fill_detail.png shows Metal5 and its fill over part of
u_tile0 (chip coordinates 1,499 to 1,599 um by 634 to 714 um), drawn by
flow/common/gds_image.py with ``--window`` and ``--layers 67/0,67/22``.
