tile_gating_1: the gated tile through its clock tree
=====================================================

The first gated tile (commit 7361c28, 672 clock gates) was taken through the
tile flow at eight threads, and its last clock tree is that of 9a613b9.
Synthesis gave 17,329 cells and 433,341 um2 (release 1.0: 14,916 and about
397,000 um2), and placement 56.0 % utilization.

The clock tree step then built a tree for every gated net as well as for the
clock port, because ``clock_tree_synthesis`` was given no net list. Each gated
net of five flops got an H-tree of its own:

::

    [INFO CTS-0027] Generating H-Tree topology for net g_column\[7\].u_column.u_group_low.low_clk.
    [INFO CTS-0028]  Total number of sinks: 5.

The tile came out with 2,417 tree buffers, 2,403 of them ``sg13g2_buf_16``
(release 1.0 had 780), 849 hold buffers and 69.4 % utilization after repair.

Building the tree from the clock port alone (``-clk_nets clk``) lets each gate
drive its five flops directly. The tree builder then takes the gates for macro
sinks and clusters them by its macro defaults, four at a time up to 833 um
across, which left a prescaler flop 0.41 ns after the agreement register of its
own cell (365 hold buffers, 58.4 %). Clustering the gates like registers (at
most 8, 60 um across) fixed that, and the step now reports how far the gated
flops lag the free ones: 0.072 ns on average at the slow corner. A trial that
put one buffer ahead of the free flops' subtree turned the lag to -0.070 ns
(198 hold buffers, 58.1 %). It was dropped, because it cancelled no more lag
than it added.

=============================================  ============  ===========  ============  ==========
Clock tree step                                Tree buffers  Dummy loads  Hold buffers  After CTS
=============================================  ============  ===========  ============  ==========
release 1.0 (no gates)                         780           25           225           55.8 %
gated, a tree behind every gate                2,417         744          849           69.4 %
gated, port tree, gates clustered as registers 339           145          254           58.2 %
=============================================  ============  ===========  ============  ==========

Tree buffers are the ``clkbuf`` and ``delaybuf`` instances, dummy loads the
``clkload`` cells that the tree builder adds to balance, and hold buffers those
of the step's own hold repair, all counted in each run's ``6_cts.odb``.

With the last tree the tile routed with no global-route overflow and ended at
+0.281 ns of setup slack at the slow corner and +0.098 ns of hold at the fast one in the flow's
own timing, at 58.5 % utilization (routed). Its sign-off run on that build
measured 28.16 mW in the power window, against 50.60 mW for release 1.0.
