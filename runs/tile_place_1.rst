tile_place_1: first placement of the tile
=========================================

The first placement of the full tile (14,922 cells after synthesis, PRESCALE_BITS
10, commit 4f1b2ac's scripts before their last edit) missed the placed-timing
target at the slow corner in ``func``:

======================  ============  ==========
Figure                  Before        After
======================  ============  ==========
worst setup slack       -1.07 ns      +1.143 ns
total negative slack    not kept      0
======================  ============  ==========

The worst path started at ``u_bank.add_bank_reg``, fanned out to the stored-bank
mux and then ran through the 20-bit increment of the integrator's upper half into
``u_bank.u_sram0.din[31]_reg``. Yosys had mapped the carry chain as a ripple of
full adders. Synthesis now maps carries to Kogge-Stone trees
(flow/common/synth.tcl), and ``repair_timing`` then had nothing left to repair.
The tile's outline and the RTL did not change.

The failing run's log was overwritten by the rerun, so only its summary figure
is kept. The passing figure is from build/xcor_tile/reports/5_place_setup.rpt of
the rerun.
