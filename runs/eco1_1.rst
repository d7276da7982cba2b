eco1_1: first builds of chip ECO 1 on release 1.1's routed chip
=================================================================

The ECO flow (``make eco1-gds``, flow/eco1/) ran three times on the routed chip
of release 1.1, which ``make`` had built at this commit's release sources
(identical to release_1_1's build). None of the three reached a complete,
signed-off database. The ECO's function was judged on its own: ``design``,
``bench``, ``coverage`` and ``mutants`` of signoff/xcor_chip_eco1.toml pass.

Function
--------

=====================  ==============================  ==================
Check                  ECO 1                           Release 1.1
=====================  ==============================  ==================
bench                  17 of 17 items                  17 of 17 items
lines, branches        100 %, 98.88 % (353 of 357)     100 %, 98.85 %
mutants, all           26 of 30                        26 of 30
mutants, control       16 of 20                        16 of 20
twelve runs together   207.9 s                         198.5 s
=====================  ==============================  ==================

The survivors are release 1.1's, none in the new logic. The one new-logic
mutant in the draw (``row_one_pending[34]`` stuck at 1) is caught by
``test=same_receiver``. The twelve runs take about 208 s against the
requirements' 40 s, as release 1.1's already take 198 s.

Build 1: the new nets were not routed
-------------------------------------

The edit added 631 cells (193 flops, 269 cone cells, 64 row muxes and 64 ORs,
25 clock leaf copies, 16 fanout buffers) and removed the 11 cells of
``read_data[6]``'s old next-state logic. Placement removed 1,759 fill cells and
moved none. Detailed routing ended with 0 markers, the flow's timing at the
final stage read +0.065 ns setup (slow, func) and +0.032 ns hold (fast), and
chip-check, scan-shift-chip, scan-links, latency-check, removed-check and
fourstate-chip passed on it. The sign-off command's run then stopped it::

    FAIL  parasitics   0 of 3 items passed
          fail slow_1p08V_125C: 616 of 43455 loaded nets have no or partial parasitics
          (unrouted or open?): eco1_row_select_net_5, eco1_row_d_net_0, ...
    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    figures: cells_added=656 cells_removed=11 cells_resized=0 cells_moved=0 nets_rerouted=767

Every net that the edit created had no guides after the incremental global
route, and the detailed router skips a net without guides without a marker.
The incremental router only takes the nets whose changes it saw in its own
session. The routing stage now creates each net of the edit again after
``global_route -start_incremental``, which gave all 1,052 touched nets
guides, and stops on any touched net left without wires.

Build 2: repair refused a buffer ahead of a held cell
-----------------------------------------------------

With every touched net routed (0 markers, 0 nets without wires, 25 search and
repair iterations, 49 minutes) the flow's timing read +0.050 ns setup and
+0.027 ns hold in ``shift`` at the fast corner. The repair stage stopped::

    [ERROR RSZ-3006] Failed to insert buffer before loads for net u_crossbar.row_one_active\[14\]

The scan link from a new flop to chain 0's flop ``history[5][5]`` needed a
buffer ahead of that release flop's pin, which the repair held. The repair now
leaves open a release cell whose only pins on ECO nets are inputs, and gives
back the size of any release cell that it resized.

Build 3: repair routing not converged
-------------------------------------

The repair stage added 21 fanout buffers and 8 hold buffers in build 1, and
in build 3 it placed 18 cells on free sites and rerouted 29 nets. Its detailed
routing still had 88 markers at the 18th search and repair iteration (Metal2
shorts and spacing) and 10 from the 20th to the 25th, when the work stopped,
so no ECO database was finished. The route stage's own routing of the edit's
1,052 nets had reached 0 markers only after 25 iterations, with 6 markers
standing from the 13th to the 24th, which suggests a few cells placed where
their pins are hard to reach. The markers' places have not been read. The ECO's sign-off run and its
own checks on a complete database were not made.
