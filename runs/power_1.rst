power_1: where release 1.0 spends its power
============================================

This run measured the release 1.0 layouts (run release_1_0, commit 3942fed) in
the power windows of the new limits: the tile from frame 0 (300 ns) to
54,000 ns of its workload, the chip in the bench's active window
(``active_from_ns`` 11,735 ns to ``active_to_ns`` 196,055 ns), both in ``func``
at the typical corner. Each level ran ``signoff run ... --only power`` on the
release build, and ``make power-breakdown`` sorted the sign-off command's
``power/instances.tsv`` by group and by unit.

The tile draws 50.60 mW. The chip's own logic draws 64.57 mW; the power-only
run counts no tile, because a tile counts with its own complete run. With the
tiles at release_1_0's 50.55 mW each the chip comes to 266.78 mW. The goals are
38.0 mW for the tile and 215.0 mW for the chip.

Tile
----

===================  =========  =========
Group                mW         Instances
===================  =========  =========
clock network        22.76      805
registers            23.44      3,945
SRAM                 1.85       2
combinational        2.55       14,411
===================  =========  =========

==========================  =======  =========  =========================================
Unit                        mW       Flops      Note
==========================  =======  =========  =========================================
clock tree, leaf buffers    13.43    --         498 buffers, 3.40 uW a sink
clock tree, upper levels    9.33     --         307 buffers
prescalers                  14.08    2,560      5.50 uW a flop
sweep registers             3.82     640        5.96 uW a flop
agreement registers         2.36     256
group registers             0.99     160
integrator and readout      3.21     --         SRAMs 1.85 mW, registers 1.36 mW
ports and sweep control     0.82     110
other logic and buffers     2.56     --         flattened names, no unit
==========================  =======  =========  =========================================

The breakdown's clock network is 0.04 mW below the sign-off figure
(22.80 mW) and its combinational group 0.04 mW above, because a few buffers on
clock nets carry no clock-tree name. Nine tenths of the tile's power follows
the clock: 23.4 mW in the flops, every one of which is clocked in every cycle,
and 22.8 mW in the tree that drives them.

Top of the chip
---------------

==========================  =======  =========  =========================================
Unit                        mW       Instances  Note
==========================  =======  =========  =========================================
clock tree                  24.67    2,586      for 8,352 flops and the SRAM pins
delay unit                  21.11    6,215      18.02 mW in flops, 2.77 mW in the SRAMs
other logic and buffers     13.80    32,311     11.79 mW combinational
capture and FIFO            1.40     322
crossbar                    1.31     1,772
frame timer                 0.81     141
transport                   0.73     128
SPI and registers           0.48     214
pads                        0.22     330
==========================  =======  =========  =========================================

The delay unit's largest ungated registers are the window tags, the claim
bits and the valid flags of its 64 slots (704 flops, 3.5 mW), which change
only when a word is fetched or the slot is cleared, the history registers
(480 flops, 3.5 mW, already gated on ``tap_valid``) and the next-position
registers (576 flops, 2.6 mW), which follow the delay base every few cycles.
The window words (2,048 flops) are already gated and draw 2.4 mW.

Estimate of the savings
-----------------------

A flop that is clocked in a fraction f of the cycles saves about (1 - f) of its
own power and of its share of the leaf buffers. The estimate below takes the
open fractions of the specification's section Clock gating and 2 uW for each
gate. The upper levels of the tree are assumed to stay as they are.

=====================================  ==========  ========================
Change                                 Saving      Basis
=====================================  ==========  ========================
prescalers, two gates each             11.3 mW     1,280 flops at 0.38,
                                                   1,280 at 0.014
sweep and group registers              4.7 mW      8 and 32 cycles in 512
leaf buffers, 3,947 to 1,259 sinks     9.1 mW      3.40 uW a sink
672 gates                              -1.3 mW     2 uW a gate
tile                                   about 24    tile about 27 mW
delay-unit tags, claims, valid flags   about 4     704 flops, two gates a slot
=====================================  ==========  ========================

With tiles at about 27 mW and the top at about 61 mW the chip would draw
about 170 mW in its window, under the goal of 215.0 mW.

Not measured here: the tile's timing and utilization with the gates, which
the placed and routed runs give, and the power of the enable logic, which the
estimate leaves out.
