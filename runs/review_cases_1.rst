review_cases_1: the second review's four cases on the design as it stood
=========================================================================

Each case of the second plan review (design review, cases 11 to 14) was turned
into a test or a check and run before any fix. The chip figures come from the
previous chip build after its clock tree and repair (placement parasitics),
the tile figures from the benches.

Case 11, last complete frame after a stop
-----------------------------------------

The tile run ``stop_restart`` now stops, restarts after a gap and after a
one-cycle gap, and reads the idle bank through each new run's frame 0. On the
previous tile RTL it failed: word 189, read 18 cycles after the restart mark,
returned 0x46 (the stop sweep's frame) where 0x19f was expected. The chip run
``restart`` failed on the previous RTL at its first ``STATUS`` read (0x00150002
against 0x00150001), and with the old tile alone a tile word fetched after the
restart mark returned 0xbc against 0x16a. Both runs pass on the fixed RTL, and
``make bench-selftest`` keeps the three faulty combinations as patches.

Case 12, ``spi_cs_n`` against the last ``spi_sck`` edge
--------------------------------------------------------

``make clear-arcs`` enables OpenSTA's preset and clear arcs
(``sta_preset_clear_arcs_enabled``). Without them no hold path runs from
``spi_cs_n`` into the ``spi_sck`` flops' data pins; with them there are 41.

===========  =========  ==========  ==========
Group        Endpoints  Slow (ns)   Fast (ns)
===========  =========  ==========  ==========
hold_addr    16         +0.840      +0.221
hold_data    23         +0.738      +0.183
hold_write   1          +1.172      +0.364
request      1          +1.970      +0.686
===========  =========  ==========  ==========

The design passed, so it was left as it is. Part of the fast-corner margin is a
hold buffer on the ``spi_cs_n`` input (0.058 ns). The flow repairs hold with
these arcs disabled, so the check stays in ``make signoff`` on the final
layout. A test SDC with ``spi_cs_n`` 3 ns before the edge fails all four
groups (``make clear-arcs-selftest``).

Case 13, scan links between clocks
----------------------------------

``make scan-links`` traces every chain link whose two flops are on different
clocks and checks shift hold with the clock pins 1 ns apart either way.

=======================  =====  ====================  ====================
Link                     Count  Slow, 0 / 1 ns (ns)   Fast, 0 / 1 ns (ns)
=======================  =====  ====================  ====================
spi_sck to clk_core      43     -1.849 / -2.849       -1.103 / -2.103
clk_sample to clk_core   20     -0.585 / -1.585       -0.352 / -1.352
clk_core to clk_sample   19     +0.459 / -0.541       -0.078 / -1.078
clk_core to spi_sck      41     +1.726 / +0.726       +0.886 / -0.114
=======================  =====  ====================  ====================

The links failed even without skew: the functional constraints declare the
clocks asynchronous, and nothing repaired hold between them in ``shift``. The
stitcher now orders each top segment clock by clock with ``clk_core`` last and
puts a retiming flop on the falling edge of the launching clock at each
change: 5 flops and 2 clock inverters over the eight chains. On the rebuilt
chip the check passed with +18.797 ns (slow) and +18.677 ns (fast) at 1 ns of
skew. Removing one retiming flop makes it fail again (-1.359 ns with skew,
``make scan-links-selftest``). The shift simulation passed all eight chains on
that build.

Case 14, reset released inside a write burst
--------------------------------------------

``make unit`` runs a bench around the register block that drives the request
toggle one and two core cycles after the transaction flag falls, around the
release of ``rst_n``. No register write and no tile read happen for the
interrupted burst, and the next write is served once. It passed on the RTL as
it stood. A copy that serves requests as soon as the flag is low writes three
words of the burst (``make unit-selftest``). Probing further showed that a
toggle up to three cycles after the flag is discarded when the flag falls well
after the release, but only one cycle when it falls in the cycle of the
release. That is within the specification's bound of one cycle, with no
margin at that instant.
