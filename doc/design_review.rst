=============
Design review
=============

Before any design work the plan was checked against the requirements by
working concrete cases through it and recomputing its budgets. Every fault
that could be shown with a failing case was fixed in the specification. The
table gives each case, its severity, the fix and the bench run or flow run
that covers it. Bench runs are selected with ``+test=`` in the chip testbench
(``xcor_chip_tb``) or the tile testbench (``xcor_tile_tb``). Flow runs are
recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - ``spi_cs_n`` rises 0 to 25 ns after the last edge of a ``CTRL`` write.
       As a reset of the whole SPI block it clears the word and its request
       while the core still synchronizes it, and the write is lost or zeros
       are written.
     - serious
     - ``spi_cs_n`` resets only the bit counter and command state. The word,
       its address and the request toggle sit in a holding register that only
       ``rst_n`` resets.
     - chip ``test=spi``: ``spi_cs_n`` 0 ns and 18 ns after the last
       edge, a burst cut in its third word
   * - 2
     - ``rst_n`` is released inside a burst write. The SPI side starts counting
       at a data bit and writes later words to a misframed address.
     - moderate
     - After its reset the core ignores requests until it has seen ``spi_cs_n``
       high.
     - chip ``test=resets``: release at several bit positions, no register
       changes
   * - 3
     - A delay change needs new words, but a schedule of 16 slots on valid
       cycles only keeps pace with consumption. Taps at the boundary come from
       words never loaded, in unflagged frames.
     - serious
     - Schedule on core cycles, four-word windows (two for the active and two
       for the next delays), next delays 128 cycles or more before the mark
       reaches R. The bank became a two-port macro (finding 10).
     - chip ``test=delay_change``: changes in two consecutive frames across a word
       boundary, delays 0 and 480, against the model
   * - 4
     - Selects copied with the delays switch the crossbar about 43 cycles
       before the new frame's data reach X, and late captures of the previous,
       unflagged frame count new routing against old data.
     - moderate
     - Each user switches when the frame mark reaches its stage: reader at R,
       crossbar between R and X, timer at its boundary.
     - chip ``test=select_change``: row 0 of tile 0 moved to receiver 23, both
       frames against the model
   * - 5
     - After a reset or restart with ``DELAY`` 480, taps read stale history for
       about 690 cycles, into the second frame at ``FRAME_LEN`` 1 or 2, which
       is not flagged.
     - moderate
     - Frame 0 starts after B + 481 samples and is flagged. A stop takes effect
       at the next frame boundary.
     - chip ``test=short_frames`` (gate-level runs start the SRAMs at
       random), ``FRAME_LEN`` 1 and 2
   * - 6
     - Late captures are written in the first cycles of the next sweep. With
       the bank bit flipped at ``frame_start`` they land in the new bank, and a
       host read meets an integrator write on one SRAM.
     - serious
     - Every integrator access carries its bank bit. The readout bank flips 16
       cycles after ``frame_start``, in a slot the first sweep leaves free.
     - tile ``test=frame_len1``: ``FRAME_LEN`` 1, reads in the first four
       cycles after ``frame_start``, word 255
   * - 7
     - ``FRAME_LEN`` 0 defines no frame, above 2^23 sweeps an integrator can
       wrap, and a full readout of a short frame spans a swap unseen.
     - moderate
     - 23-bit ``FRAME_LEN`` with 0 stored as 1, ``FRAME_COUNT`` in ``STATUS``,
       344 sweeps stated as the minimum for a full readout.
     - chip ``test=spi`` (``FRAME_LEN`` 0 and 0x7FFFFF) and ``test=swap_readout``
       (a burst across a swap seen by ``FRAME_COUNT``)
   * - 8
     - With the sweep mux at the east end of each column, 2,560 prescaler bits
       cross a cut that offers about 2,200 tracks on Metal3 and Metal5.
     - serious
     - Mux levels spread through the array, about 40 bits per column at the
       east end.
     - tile flow ``tile_groute_1``: overflow at placement and global route
   * - 9
     - The top's 0.58 mm2 overfills a 450 um band once halos are counted, and
       the delay unit takes about 1,100 um of its height.
     - moderate
     - Band of 540 um with the SRAMs in its west half, die about 2.65 mm,
       crossbar north of the delay unit.
     - chip flow ``chip_place_1``: band utilization and overflow

Later work changed the architecture once, and the change was reviewed the same
way.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 10
     - All receivers of a bank change from 0 to 480 at one mark. For d = 480
       the word that holds x[n-520] is overwritten by the write of the word 32
       later, before the mark reaches the core input, so the reader must track
       the new position while the old one still feeds the taps. That costs one
       write and two reads per receiver per 16 samples, 24 accesses in 21.3
       core cycles on one single-port macro, and taps at the mark come from
       words that were never read.
     - serious
     - Each bank is one ``RM_IHPSG13_2P_256x16_c2_bm_bist``: writes on port
       B, reads on port A, two window words for the active and two for the
       next delays. Still four 256x16 SRAMs and 12 in all. The band holds
       0.230 mm2 of SRAM instead of 0.113 mm2.
     - chip ``test=delay_change``: every receiver 0 to 480 and back in
       consecutive frames, at every word offset, against the model

A second review of the plan worked four more cases. Each was turned into a
test or a timing check and run on the design as it stood. Cases 11 and 13 failed
and were fixed, case 12 passed its check, and case 14 was already handled.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - The stop mark makes the last frame readable, but the next run's frame 0
       mark swaps the banks again. For the whole of frame 0 you read the
       stop sweep's partial frame, and frame 0 overwrites the last complete
       frame.
     - serious
     - A tile swaps its banks only at a ``frame_start`` that comes exactly 512
       cycles after the previous ``sweep_start``. The first mark of a run
       starts a frame in the write bank without a swap, and ``STATUS`` changes
       only at marks that swap.
     - tile ``test=stop_restart`` and chip ``test=restart``. Both fail on the
       previous RTL (``make bench-selftest``).
   * - 12
     - ``spi_cs_n`` rises 0 ns after the edge that samples a word's last bit.
       Its asynchronous clear of the bit counter can reach the holding
       register's enable before that edge has passed through the ``spi_sck``
       tree. Sign-off normally disables clear-to-output arcs.
     - moderate
     - None needed on the layout that was checked. Hold repair runs with these
       arcs disabled, because with them enabled the resizer stalled and left
       func hold unrepaired (plan, section Resets). ``make clear-arcs`` times
       the paths on every routed chip in ``make signoff``.
     - ``make clear-arcs``: with preset and clear arcs enabled, the worst hold
       from ``spi_cs_n`` to the holding and request flops was +0.376 ns at the
       fast corner on the routed chip of run signoff_3.
   * - 13
     - Scan links from ``spi_sck`` and ``clk_sample`` flops into ``clk_core``
       flops go from a small clock tree to a large one, so they depend on
       hold buffers and on equal waveforms at the three clock pins.
     - serious
     - The tester's clock pins may differ by up to 1 ns in ``shift``. Each top
       segment takes its flops clock by clock, with ``clk_core`` last, and
       every change of clock gets a flop on the falling edge of the launching
       clock, which gives about 19 ns of hold margin.
     - ``make scan-links``: before the fix, 77 of 123 links missed hold at the
       slow corner with no skew at all (worst -1.849 ns). After it, the worst
       was +18.797 ns with 1 ns of skew either way.
   * - 14
     - ``rst_n`` is released inside a write burst. The core sees ``spi_cs_n``
       high one cycle before the request toggle of the last word, stops
       ignoring requests and writes that word.
     - moderate
     - Already handled. After the transaction flag falls, the core waits four
       cycles before it serves requests and tracks the toggle meanwhile.
     - ``make unit``: the toggle arrives up to two cycles after the flag, around
       the release. A copy that serves requests at once fails
       (``make unit-selftest``).

The review recomputed the following and left them unchanged: the fold mapping
(exactly 496 baselines, each cell with the lane bits it needs), the five-cycle
latency from R to C, the 10-bit prescaler floor, the read-add-write schedule of
512 accesses per sweep, the SRAM read into a register (about 1.4 ns of slack
at the slow corner), the ``spi_miso`` and ``sample_in`` budgets, the pad slots
per side, the tile's share of the IR drop and the scan shift time.

The crossbar, prescaler and adder paths, the clock insertion across the
hierarchy and the chip's share of the IR drop were not reached. They are left
to the first placed runs of the tile and the chip, and their figures go into
the run records in ``runs/``.


Clock gating of the tile and the delay unit
--------------------------------------------

The clock gating of section Clock gating in the specification changed the
tile's clocking, so it was reviewed the same way, against the requirements and
the specification alone. The tile's gates were reviewed first, and the delay
unit's slot gates in a second review of the revised section. The review worked a capture without ``tap_valid``, a
capture without agreement, the cycle after a capture, a frame boundary, a
reset in mid-frame and the first cycle after it, shift through every gate,
hold on the gated branches at the fast corner, the enable's setup at the slow
corner and the skew between gated and free flops of one path. Those cases
held; the faults below were found in the section's figures and budgets.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - The section gave no area for 672 gates and their enables in an outline
       that was frozen at 56.1 % routed. The gates alone take 20,725 um2, and
       each nonzero test of a sweep or group register needs about ten cells.
     - moderate
     - The specification states the measured utilization in Sizes and margins.
       The nonzero tests stay: they follow from the registers' own function,
       and windows decoded from the strobes would be a second copy of the
       sweep schedule.
     - ``make tile-check`` (utilization) on the gated tile, and the tile's
       sign-off run
   * - 16
     - The latest enable term is ``rst_n``, not the carry: it reaches the pin
       3.0 ns after the mean clock and fans out to all 672 gates, whose clock
       pins lie a gate delay ahead of the flops.
     - minor
     - The specification names ``rst_n`` as the latest enable term, ahead of
       the group registers' nonzero test and the capture strobes.
     - The tile's ``func`` setup at the slow corner in its sign-off run
       (clock-gating checks)
   * - 17
     - Three counts disagreed: two group registers (20 bits, not about 40) leave
       a column, a group register is open 32 cycles in 512, not 33, and the
       table's rows read as one half of a register.
     - minor
     - Corrected, and the rows are labelled as tile totals.
     - The synthesized flop and gate counts (2,560, 640 and 160 gated flops,
       585 free, 672 gates)
   * - 18
     - The Liberty marks ``sg13g2_slgcp_1`` as ``dont_use``. Had the generated
       list kept that flag, every gate would count as a removed cell.
     - minor
     - The specification states that the list approves it as the clock gate
       and that it stands only inside ``xcor_clock_gate``.
     - ``make removed-check``: 0 removed cells at every stage of both levels

   * - 19
     - The section did not say when a slot's claim bit falls. Read as a
       claim that must fall after the bank's read, it would stay set behind a
       closed gate, and two grants in one bank in consecutive cycles would read
       the wrong word.
     - serious as read, none in the design
     - The claim bit only records the parity of the last grant and keeps it
       until the next grant, which is the only time that it is read. The
       specification now states every register's set and clear events.
     - chip ``test=workload`` and ``test=delay_change``: all eight receivers of
       a bank at different delays, against the model
   * - 20
     - The section did not define a missing word. Had a valid flag meant "the
       entry holds the needed word", it would have to fall when the position
       moves on, in a cycle without a grant or a clear.
     - serious as read, none in the design
     - A word is missing when its valid flag is clear or its tag differs from
       the needed address, so the flags change only at a grant or a clear. The
       specification now says so.
     - chip ``test=delay_change`` (changes in consecutive frames, delays 0 and
       480) and ``test=workload``, against the model

The second review also worked a grant and a clear in the same cycle, a clear
without a grant, the cycle after a grant, a delay change with refill reads,
reset and the first cycle after it, and shift through the new gates, and found
them to hold. It could not decide the enables' timing from the specification,
which the sign-off command's timing of the chip covers.

The cases that held are covered as follows. A capture in a cycle without
``tap_valid`` loads 0 and one without agreement loads 0: the tile cases
restart prescalers 2,062 times without ``tap_valid`` (tile ``test=edges``) and
1,369 times without agreement (tile ``test=workload``) in words that the bench
compares exactly (``python3 model/capture_census.py`` lists every case). The
cycle after a capture, the frame boundary and a reset in mid-frame are
covered by the same exact words in tile ``test=frame_len1``,
``test=reset_mid`` and ``test=reset_start``. Shift through every gate is
covered by ``make scan-shift-tile`` and ``make scan-shift-chip`` on the final
netlists. Hold on the gated branches, the enables' setup and the skew between
gated and free flops are covered by the sign-off command's timing at both
corners and by ``make flat-timing``.


Functional ECO 1: constant row select
-------------------------------------

The ECO of the specification's section Functional ECO 1 changes the function and
the register map, so it was reviewed against the requirements, the
specification and the interface specification alone. Rows 21 to 25 are the
faults found in the job's own definition before the work began, and rows 26 to
31 those that the review of the plan found. The review worked a ``ONE`` write
in mid-frame, in the load-point cycle and in the frame mark's cycle,
``CHANGED`` and ``FIRST``, a stop and restart, a reset in mid-frame and an
access in the first cycle after it, readback of every ``ROW_SEL`` with bit 6
set and clear, a folded tile's row that is both a and b of a cell, shift
through every chain, and the new logic's setup at the slow corner and hold at
the fast corner. Writes cannot land in the load-point cycle, because writes are
held 16 cycles either side of it, and a write in the frame mark's cycle
reaches only the pending bit. The other cases held as well, apart from the
faults below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - The chip testbench reads its cases from tests/cases/chip/, so a patched
       copy of it would still read release 1.1's cases. The ``spi`` case
       writes all ones to a ``ROW_SEL`` and expects 0x3F, and the ECO returns
       0x7F. The testbench already has twelve runs, the most that the
       sign-off command allows.
     - serious
     - The patched model regenerates every chip case into
       build/xcor_chip_eco1/tests/cases/chip/, and the patched testbench reads
       them there. The new checks go into the cases of existing runs.
     - ECO testbench on RTL and both netlists in the ECO's sign-off run, all
       twelve runs timed together against 40 s
   * - 22
     - Without a design file of its own, the ECO's configuration would judge
       release 1.1's RTL in ``rtl``, bench, coverage and mutants. A design
       file that names copies under build/ fails ``design`` in a clean
       checkout unless the patches are applied first.
     - serious
     - designs/xcor_chip_eco1.json names the patched RTL, testbench, cases and
       model, and CI runs ``make eco1-sources`` before the ECO's sign-off runs.
     - CI (``ci-eco1-function``), ``rtl`` and ``equiv`` of the ECO's sign-off
       run
   * - 23
     - The 192 new flops fail chip-check off the chains, and on one segment
       they make it 1,236 flops against 1,044.
     - serious
     - The new flops go into the ``clk_core`` part of all eight top segments,
       25 and 7 x 24.
     - ``make chip-check``, ``scan-shift-chip`` and ``scan-links`` on the ECO
       chip
   * - 24
     - From its third round the chip's antenna repair frees and legalizes
       unchanged cells within 10 um of a violating pin, so they move, and the
       routed database has fill in every free site.
     - serious
     - The ECO's antenna stage adds diodes only, on free sites, and frees no
       cell. Fill is removed only under new cells, and a target holds the
       moved cells at 0.
     - ``[frozen]`` placement and ``cells_moved`` in the ECO's sign-off run
   * - 25
     - CI would run only lock, design and bench of the ECO, so a mutant draw
       that the patch moves below the bar would show only in the hours-long
       ``make signoff``.
     - moderate
     - CI also runs coverage, mutants and ``--early`` of the ECO's
       configuration.
     - CI (``ci-eco1-function``, ``ci-eco1-flow``)
   * - 26
     - A free site was defined only as a site that holds fill. A release
       wire's pin-access patch or via on Metal1 can reach over such a site, and
       a new cell placed there shorts it, while only touched nets are routed
       again.
     - serious
     - Signals are routed on Metal2 and above, so only pin-access shapes can
       reach a fill site. The detailed router checks the regions of every
       touched net, new cells' pins included, and each ECO stage stops on a
       router marker.
     - 0 router markers in every ECO routing stage, and ``drc`` and ``lvs``
       of the ECO's sign-off run
   * - 27
     - The copied leaf buffers load the gated trees' parent nets, and a split
       buffer adds a stage to the release loads that it takes. Both change
       release paths, which the repair may not touch.
     - moderate
     - The sign-off command times every path of the ECO chip in both modes at
       both corners. A release path that missed would have its nets opened to
       the repair. The plan now states where the copies and split buffers are
       placed.
     - ``slack`` of the ECO's sign-off run, ``make flat-timing`` on the ECO
       chip
   * - 28
     - The ECO section named no verification and gave chain lengths from an
       older run.
     - moderate
     - The section now lists the ECO's checks, and the chain lengths come
       from the ECO's own stitcher report.
     - the ECO's sign-off run and own checks (runs/eco1_1.rst)
   * - 29
     - The rule that a cell with a constant row counts the ones of its other
       operand holds per agreement word, not per cell. On a folded tile's
       diagonal, cell (k+8, k) has row k as a and b_i, so its I-I word still
       counts every valid sample and its I-Q word counts the ones of
       ``row_tap[k+8]``.
     - minor
     - The interface specification gives the rule per word, with the folded
       cases in a table.
     - chip cases with ``ONE`` on rows of a square and a folded tile, exact
       words against the model
   * - 30
     - Host software that finds out whether a chip has ``ONE`` by writing and
       reading it back flags the next frame as ``CHANGED`` when it does so in
       RUN.
     - minor
     - The interface specification says to probe while the frame timer is in
       IDLE.
     - the ``spi`` case, readback of bit 6 set and clear
   * - 31
     - The plan said that the OR and the row mux add two gates to the row
       paths' margin, where they take from it, and only the OR is in series
       with the 64:1 multiplexer.
     - minor
     - The plan now states it, with the slack after the ECO.
     - ``slack`` of the ECO's sign-off run
