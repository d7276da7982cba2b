tile_signoff_1: the first whole sign-off of the routed tile
===========================================================

The tile was taken through its clock tree, antenna diodes at the inputs,
detailed routing (0 router markers after four iterations), fill and GDS, and
``signoff run signoff/xcor_tile.toml`` judged every check (working tree of
commit 97db8dc, with the routing stages' edits that were not yet committed).
27 checks passed, among them drc (0 markers), lvs, routing, antenna, grid, ir,
power, equiv, rtl, gatesim, coverage and mutants. Three failed:

==========  ===========================================================================
Check       Miss
==========  ===========================================================================
slack       hold -0.021 ns at the fast corner (-0.005 ns slow), 1 or 2 of 7,976
            endpoints: ``u_bank.sum_upper_inc[19]_reg/Q`` to the SRAM pin
            ``u_bank.u_sram1.u_macro/A_DIN[31]``
electrical  capacitance: ``rd_data[0]_reg/Q`` 366.9 fF and ``rd_data[2]_reg/Q``
            338.1 fF against 300 fF at the slow corner (the output registers drive
            the ports with antenna diodes on them); port_buffers: 53 input ports
            reach logic with no buffer between
record      runs/signoff.csv has no row for the tile yet
==========  ===========================================================================

======================================  ===============
Figure                                  Value
======================================  ===============
setup slack, slow / typical / fast      +1.142 / +2.431 / +3.113 ns
hold slack, slow / fast                 -0.005 / -0.021 ns
clock latency / skew / slew             1.78 ns / 0.137 ns / 42 ps
utilization                             57.2 %
wire length                             964,546 um, 147,869 vias
power (workload)                        50.0 mW, 22.7 mW of it clock
static IR drop                          0.06 % (fed over the TopMetal1 pins)
======================================  ===============

The hold miss sits on the one path from the integrator's upper increment
straight into the SRAM data pin, which needs 0.85 ns of hold; the routed
parasitics took the last 21 ps of the 0.08 ns margin. The port buffers and the
two output loads are flow faults of the routing stage. The drop figure feeds
every TopMetal1 pin, which the chip's drop analysis must replace with the real
pads.
