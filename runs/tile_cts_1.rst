tile_cts_1: the scan enable was never buffered
==============================================

The first clock-tree run of the tile showed -42.6 ns of setup slack at the slow
corner. Placement had read the functional SDC, which holds ``scan_en`` at 0 by
case analysis, so repair saw a constant and left the net unbuffered: it drove
all 3,945 scan flops directly. Placement now reads the SDC with ``scan_en``
left free (``TIMING_MODE flow`` in sdc/xcor_tile.sdc), so repair buffers it and
shift paths get hold repair as well.

=========================  ============  ==============================
Figure (after the tree)    Before        After
=========================  ============  ==============================
setup slack, slow          -42.6 ns      +0.947 ns
setup slack, fast          not kept      +2.802 ns
hold slack, slow / fast    not kept      +0.131 / +0.064 ns
utilization                not kept      57.1 %
=========================  ============  ==============================

The tree has 11 to 12 buffer levels and about 1.9 ns of insertion delay at the
slow corner, and clocks the SRAMs about 0.27 ns before the registers. Slack is
from placement-based parasitics, one corner per session
(build/xcor_tile/reports/timing_summary.csv). Routing, extraction and the
sign-off timing of the routed tile were not reached in this run.
