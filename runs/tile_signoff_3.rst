tile_signoff_3: the tile rebuilt by make after the bank-swap change
=====================================================================

The tile RTL changed in dbb1279 (a ``frame_start`` swaps the banks only when it
ends a complete frame), and the port buffers moved from the hold step to
placement. ``make tile`` rebuilt the tile from synthesis. Its route step
stopped once on an antenna at an SRAM data input (``A_DIN[31]``) after three
rounds, because each round's diode was legalized near the macro's lower-left
corner, hundreds of microns from the pin. With each diode at its pin
(47c4561), make resumed from the route step and finished: one round of 18
diodes, 0 router markers, 0 antenna violations.

``signoff run -j 6 signoff/xcor_tile.toml`` on build/xcor_tile/9_final.odb
(22 minutes):

===========  ===================  ==============================================
Check        tile_signoff_2       tile_signoff_3
===========  ===================  ==============================================
slack        42 of 42 pass        42 of 42 pass
electrical   19 of 19 pass        17 of 19: ``rd_data[2]_reg/Q`` 317 fF (300)
drc, lvs     pass                 pass
record       no row               no row
===========  ===================  ==============================================

28 checks passed. Sign-off's figures: setup +0.637 ns, hold +0.091 ns,
14,914 synthesized cells, 50.46 mW, utilization 57.4 %.

The capacitance miss is a net that the hold step rerouted: ``rd_data[2]_reg``
drives the output buffer at the west edge 1.37 mm away, and the scan input of
``rd_data[0]_reg``. Repair of the hold step resized ``rd_data[0]_reg``, so the
net was freed and routed again, and its wire grew from 218 fF (8_route
extraction, under the repair's 20 % margin) to 276 fF. The hold step now
repairs capacitance with a 35 % margin, and on the nets that carry antenna
diodes too (8308207).

The same run measured 57.4 % utilization, above the 56 % that the estimated
outline was sized for. flow/tile/outline.py turned the measured area (420,845
um2 of cells and 98,977 um2 of SRAM) into a frozen core of 1,792.80 x 517.86
um, which the floorplan now uses, and the tile was built again from its
floorplan (tile_signoff_4).
