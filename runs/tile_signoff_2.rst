tile_signoff_2: the routed tile after the post-route repair
===========================================================

The misses of tile_signoff_1 were flow faults of the routing stage. The
post-route steps now committed (flow/tile/extract.tcl, hold.tcl,
port_diodes.tcl, antenna_rounds.tcl) buffer every port, repair slew and
capacitance, and repair hold on the extracted parasitics at both corners with a
0.1 ns margin, then re-route the changed nets with antenna rounds. The database
judged here was built by those scripts, except that the antenna rounds of the
hold step were resumed by hand from its checkpoint after the first pass
stopped on an antenna, so it is not yet the product of one make run.

``signoff run signoff/xcor_tile.toml -j 14`` on build/xcor_tile/9_final.odb:

===========  ===================  ===================
Check        tile_signoff_1       tile_signoff_2
===========  ===================  ===================
slack        hold -0.021 ns       42 of 42 items pass
electrical   2 loads, 53 ports    19 of 19 items pass
lvs          pass                 pass
drc          0 markers            0 markers
record       no row               no row
===========  ===================  ===================

29 checks passed and only ``record`` failed. Sign-off's figures: setup slack
+0.909 ns and hold slack +0.085 ns over all modes and corners, clock skew
0.141 ns, port skew 0.119 ns, 0 router and DRC markers, 19,102 placed cells,
utilization 57.5 %, 50.3 mW on the workload, static drop 0.06 % fed over the
TopMetal1 pins.

The tile is not signed off: runs/signoff.csv gets its row only from a whole run
on a database that make rebuilds in one pass, which is the next step.
