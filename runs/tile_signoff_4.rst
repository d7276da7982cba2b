tile_signoff_4: the tile in its frozen outline
================================================

The tile was built again by ``make tile`` from its floorplan, in the outline
that flow/tile/outline.py derived from tile_signoff_3 (core 1,792.80 x 517.86
um, die 1,802.40 x 525.42 um), with the hold step's 35 % capacitance margin.
The route step placed 35 antenna diodes in one round and the hold step 75 in
two, each with 0 router markers and 0 antenna violations. Make ran every
stage from the floorplan to the views in one pass (44 minutes at eight
threads). The scan stitcher had been changed after the tile's scan stage, in
code that runs only for chains with more than one clock. The tile's scan and
placement stages were run again with the new code and gave identical chains
and placement, so those stages were marked up to date rather than rebuilt.

``signoff run -j 8 signoff/xcor_tile.toml --out build/signoff/xcor_tile``
(23 minutes) passed 29 checks, and only ``record`` stayed open. A second
whole run with ``--record`` wrote the tile's row in runs/signoff.csv, and its
``record`` check then asked for the pending row to go. With the row removed, a
third whole run ended::

    SIGNOFF PASS xcor_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults

The tile is signed off at its level.

=====================================  ==============  ==============
Figure                                 tile_signoff_3  tile_signoff_4
=====================================  ==============  ==============
setup slack, worst mode and corner     +0.637 ns       +0.415 ns
hold slack, worst mode and corner      +0.091 ns       +0.091 ns
rd_data[2]_reg/Q load                  317 fF          within 300 fF
utilization                            57.4 %          56.1 %
placed cells                           19,018          19,161
static drop, VDD / VSS                 --              0.675 / 0.698 mV
clock port skew, slow corner           --              0.038 ns
power, workload                        50.46 mW        50.55 mW
DRC, LVS, antennas, routing            pass            pass
=====================================  ==============  ==============

In both runs the worst setup path in ``func`` at the slow corner starts at
the ``rst_n`` port and ends at a prescaler count register. Its slack fell from
+0.780 to +0.415 ns in the wider outline, which is still above the limit. Density was not checked by the sign-off deck at this level.
The layout picture is runs/tile_signoff_4.png, drawn from the GDS by
flow/common/gds_image.py.
