arcs_1: chip hold repair with the preset and clear arcs enabled
===============================================================

The chip was rebuilt from the clock tree of the signoff_3 build (flow of
e8ac9eb) with one change: the hold repair of ``func`` after the tree, on the
global route and in the routed ECO ran with ``sta_preset_clear_arcs_enabled``
set, and setup repair without it. Eight threads. The run went on through the
global route and was stopped in detailed routing, because func hold was left
unrepaired.

==============================  ===================  ===================
7_repair, func, both corners    signoff_3            arcs_1
==============================  ===================  ===================
worst hold before repair        -2.254 ns            -2.254 ns
endpoints with hold misses      --                   663
hold buffers inserted           1,308                7
end of the func repair          repaired             RSZ-0064, -1.588 ns
==============================  ===================  ===================

On the global route the func repair found 545 endpoints and inserted 3
buffers (RSZ-0064). The stage's own timing sessions, with the arcs off as
sign-off times, gave func hold of -1.335 ns at the slow corner and -0.705 ns
at the fast one, where signoff_3 had repaired it.

From the repair log of arcs_1::

    [INFO RSZ-0046] Found 663 endpoints with hold violations.
          690 |       0 |     186 |            0 |    +0.1% |  -1.405 | -50.318 | u_capture.capture_data[23]_reg/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 7 hold buffers.

The resizer inserted buffers in each pass and took most of them out again.

Cause
-----

A timing session on the clock-tree database of signoff_4 (identical to
signoff_3's), with the repair stage's constraints, tile hold margin,
placement parasitics and both corners loaded, read the worst slack before and
after ``set ::sta_preset_clear_arcs_enabled 1``:

==================  ==============  ==============
slow corner         arcs off        arcs on
==================  ==============  ==============
worst setup slack   +0.540 ns       -20.882 ns
setup TNS           0               -10,581 ns
worst hold slack    -2.254 ns       -2.254 ns
==================  ==============  ==============

The arcs turn every reset and clear net into a data path. Paths from the
reset synchronizers through the RESET_B to Q arcs of one or more cleared
flops and on to another flop's D miss setup by up to 4.38 ns (``u_resets.u_core_reset.sync_reg``
to ``u_frame_timer.sweeps_left[20]_reg``), and the maximum delays set from the
asynchronous inputs now reach outputs and registers through cleared flops
(``rst_n`` through ``pad_spi_miso_reg`` to ``spi_miso``, -20.882 ns;
``spi_cs_n`` to ``u_regs.u_active_sync.meta_reg``, -12.357 ns). These paths
exist only at the asynchronous assertion of a reset or clear, and no
sign-off check times them. The hold repair keeps a buffer only where setup
does not get worse, and most hold endpoints lie in the fan-out of a reset
net, so it undid almost every buffer. Enabling the arcs would need these
paths cut by exceptions first, each with its own proof, and that was not
tried.

Hold repair stays with the arcs off, and the hold of ``spi_cs_n`` through the
cleared SPI flops is left to ``make clear-arcs``, which measured +0.376 ns at
the fast corner on the routed chip of signoff_3 and of signoff_4.
