=====================
Chip ECO 1 patches
=====================

ECO 1 adds the constant-row bit ``ONE`` (bit 6 of ``ROW_SEL``) to release 1.1
of ``xcor_chip``. The released RTL, model, testbench and cases are not edited.
The change is kept as four patches against them, and ``make eco1-sources``
copies ``rtl``, ``tb`` and ``model`` to ``build/xcor_chip_eco1``, applies the
patches there with no fuzz and regenerates every chip case with the patched
generator. A patch that does not apply stops the build.

================  ================================  ===========================================
Patch             Patched file                      Change
================  ================================  ===========================================
``rtl.patch``     ``rtl/xcor_crossbar.v``           Adds a pending, next and active ``ONE`` bit
                                                    for each of the 64 rows on the clocks and
                                                    enables of the select registers, forces the
                                                    row's X register to 1 while the bit is
                                                    active, and returns the pending bit as bit
                                                    6 of a ``ROW_SEL`` read.
``model.patch``   ``model/xcor_chip_model.py``      Stores bits 6:0 of a ``ROW_SEL`` write and
                                                    routes a constant 1 to every row whose
                                                    frame has ``ONE`` set. The self-test
                                                    compares constant rows in a square and a
                                                    folded tile with direct counts of ones.
``cases.patch``   ``model/cases_chip.py``           Sets ``ONE`` in the ``spi``,
                                                    ``resets`` and ``same_receiver`` cases, as
                                                    listed below.
``bench.patch``   ``tb/xcor_chip_tb.sv``            Reads the cases from
                                                    ``build/xcor_chip_eco1/tests/cases/chip``.
================  ================================  ===========================================

The twelve runs of the chip testbench are kept, and the new checks sit in
three of their cases:

===================  ======================================================================
Case                 Checks
===================  ======================================================================
``spi``              ``ONE`` is written on all 64 rows and cleared on one, and every
                     ``ROW_SEL`` is read back. A ``ROW_SEL`` written with all ones reads
                     0x7F.
``resets``           A ``ROW_SEL`` written with ``ONE`` set reads back its reset value
                     after ``rst_n``.
``same_receiver``    ``ONE`` is set in frame 0 on row 5 of tile 0 and rows 2, 5 and 13 of
                     tile 2, with the selects unchanged. Frame 0 still counts the taps,
                     frame 1 counts the constant rows and is flagged ``CHANGED``, and
                     frame 2 is read with row 5 of tile 2 as operand a, row 2 as b_i and
                     row 13 as b_q, including cells with a constant row on both operands.
===================  ======================================================================

You change a patch by editing the copy in ``build/xcor_chip_eco1`` and taking
the diff against the released file, with the paths ``a/`` and ``b/`` in front
of the file's path in the repository (for example ``diff -u --label
a/rtl/xcor_crossbar.v --label b/rtl/xcor_crossbar.v rtl/xcor_crossbar.v
build/xcor_chip_eco1/rtl/xcor_crossbar.v``). The next ``make eco1-sources``
replaces the copy, so you save the patch first. The sign-off configuration of
the ECO is ``signoff/xcor_chip_eco1.toml``.
