signoff_1: both levels rebuilt from an empty build, and the chip's first sign-off run
=====================================================================================

The build folder started empty. ``make tile THREADS=8`` built the tile from
synthesis to its GDS and views in 40 minutes, and ``make chip-gds
CHIP_THREADS=8`` then built the chip from synthesis to its GDS with seal ring
and fill in 2 hours 50 minutes. ``make signoff THREADS=7 CHIP_THREADS=8`` ran
next, with every build stage up to date: the sign-off command at both levels
and every own check with its self-test. The tile's scripts were those of
d8f335b. The chip's flow was that of 169b595, and make signoff that of
1b729c8.

Tile
----

The rebuilt tile gave the same sign-off figures as tile_signoff_4 (setup
+0.415 ns, hold +0.091 ns, 50.55 mW), with 19,163 instances after the hold
step against 19,161 there. make signoff's run of the command ended::

    SIGNOFF PASS xcor_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults

Chip flow
---------

Placement buffered ``scan_en`` and ``test_mode``, which had gone to their
8,400 loads unbuffered. The routed antenna check then took 11 seconds, where it
had taken 41 minutes in chip_groute_3. The route stage added 364 diodes to 139 nets and 5 to 3, and
the ECO stage 10 to 4; each stage ended with 0 router markers and 0 antenna
violations. Wiring is 3.05 m with 351,179 vias.

==============  ================  ================  ================
Stage           func slow         func fast         shift fast
==============  ================  ================  ================
global route    +0.507 / +0.139   +4.495 / +0.028   +18.542 / +0.021
detailed route  -0.129 / +0.208   +4.273 / +0.069   +18.398 / +0.069
ECO             +0.373 / +0.207   +4.389 / +0.069   +18.412 / +0.069
final           +0.373 / +0.207   +4.389 / +0.069   +18.412 / +0.069
==============  ================  ================  ================

Setup / hold slack in ns from the flow's own sessions, one corner each, with
the platform's nominal extraction. The ECO stage split 2 clock nets over the
fanout limit, inserted 51 buffers for slew and fanout, resized 1 cell for
setup, and rerouted 84 nets.

The band's utilization is 60.6 % placed and 68.3 % final (41,813 cells). The
chip has 36,183 instances placed and 42,860 routed before filler cells, so
the design has 4 x 19,163 + 42,860 = 119,512 instances as routed, the pad
ring's included.
make chip-check met all six targets, and every stage removed 0 cells.

The GDS stage took 23 minutes, most of it in the kit's metal fill, which runs
on one core. The Activ and GatPoly fill placed 67,873 shapes of each. The
layout picture (signoff_1_chip.png) was drawn from this GDS by make images.

Chip sign-off
-------------

``signoff run -j 7 signoff/xcor_chip.toml`` on the routed chip passed lock,
design, size, placement, antenna, bench, grid, structure, macros, parasitics,
corners, coverage, exceptions, constrained, sdc, gatesim (22 items), power,
ir and mutants, and failed these::

    FAIL  crossings    1 of 2 items passed
          fail unlisted/func: 523 crossings with no [[crossing]] entry
    FAIL  electrical   15 of 19 items passed
          fail slew/func/slow_1p08V_125C: 21 pins over; worst
          u_delay.g_bank[0].u_bank.u_sram.u_macro/B_DIN[11] 1.086 ns (at most 0.5952)
    FAIL  slack        41 of 42 items passed
          fail setup/func/slow_1p08V_125C: -0.077748 ns, u_delay.g_bank[0].u_bank.
          g_slot[0].u_slot.request_reg/Q to ...g_slot[5].u_slot.request_reg/D;
          3 of 16964 endpoints miss, by 0.1455 ns in all
    FAIL  clocks       10 of 13 items passed
          fail slew/func/typ_1p20V_25C: 241.19 ps (at most 150)
          fail port_skew/shift/slow_1p08V_125C/shift_clock: 1.5076 ns (at most 1.2)
    FAIL  routing      5 of 6 items passed
          fail top_layer: 57 nets above TopMetal1: clk_core on TopMetal2 ...
    FAIL  equiv        5 of 6 items passed
          fail macros: 8 of 928 macro inputs differ from the synthesised netlist:
          u_tile3/scan_in[0], ...
    FAIL  lvs          24 of 26 items passed
          fail macro/RM_IHPSG13_2P_256x16_c2_bm_bist: 1 faults at the macro's edge:
          a wire touches its inner Metal1 at (560.38, 748.59)
          error inside/xcor_tile: nothing shows that this macro is clean
    FAIL  rtl          4 of 6 items passed
          fail registers: 1060 of 8338 registers' next states differ from the RTL
          fail macros: 77 of 928 macro inputs differ from the RTL

Causes, read from the reports:

- crossings: the chip's settings listed no crossing. Entries for the
  synchronizers, resets and qualified data were added (55a1040),
  and ``signoff run --only crossings`` then passed 9 of 9 items.
- equiv: the stitched chains drive each tile's ``scan_in``, which the RTL ties
  low. The tile ignores ``scan_in`` while its ``scan_en`` is low, which the
  tile's own equivalence proves, so the chip's check now holds those pins low.
  ``signoff run --only equiv`` then passed 6 of 6 items.
- lvs, inside/xcor_tile: make signoff ran the tile's sign-off beside the
  chip's, and the tile's run had emptied the folder from which the chip's LVS
  reads the tile's verdict. make signoff now starts the chip's run after the
  tile's. ``signoff run --only lvs`` on the same chip, once the tile's run
  had ended, passed 24 of 25 items, and only the macro-edge fault below
  stayed.
- lvs, macro edge: the Metal1 rail of the row below one delay SRAM (y 748.22
  to 748.66 um) reaches 0.15 um over the SRAM's bottom edge (748.51 um).
- electrical: single-drive scan flops reach the delay SRAMs' data and address
  pins over 0.1 to 0.16 pF of wire. A timing session on the final database
  with the flow's nominal extraction shows 11 of them over (0.981 ns worst),
  so the flow's repair had left them; it judges driver pins.
- slack: an a21oi_1 drives 187 fF at a 2.38 ns slew into the endpoint. The
  flow's timing, on nominal extraction, gave +0.373 ns; sign-off scales the
  capacitance by 1.12 at the slow corner.
- clocks: one register's clock pin hangs on an upper tree net 500 um from its
  driver. In shift, the three clock pins are one clock, and the clk_sample
  tree reaches its registers at about 1.0 ns against a mean of 2.5 ns on the
  core tree, which is balanced to the tiles' insertion delay.
- routing: the 57 nets are the chip's ports, each ending on the kit's bond pad
  on TopMetal2. No signal wire of the flow lies above TopMetal1.
- rtl: synthesis merged 81 registers of the RTL with equal ones, among them
  the per-tile copies of the read address and marks, and the check matches
  none of the 1,060 registers that depend on them.

Hand-off views
--------------

``make handoff`` then wrote both levels' GDS, netlists and SPEF, the tile's LEF
and three Liberty views, each mode's SDC, the cell list, the removed-cell
counts and the chip's pad order (81 pads: north 22, east 14, south 23, west
22) into build/handoff in about a minute.

Density
-------

The density deck, a part of drc, finished after 54 minutes and fails::

    Activ      Density % = 39.88%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 17.27%  [Min = 15.00%]
    Metal1     Density % = 38.26%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 31.17%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 37.16%  [Min = 35.00%,  Max = 60.00%]

with 99 windows of 800 um under the local limits of Metal1 to Metal5 (M1Fil.h
4, M2Fil.h 25, M3Fil.h 24, M4Fil.h 22, M5Fil.h 24) and 1 M2.j item. The kit's
metal fill places squares of 1 and 4 um on pitches of 3 and 6 um, 0.42 um
clear of every wire, which adds too little among the routed tiles and the band.
The Activ and GatPoly fill of the project's own script meets its limits.

Not finished
------------

The chip's drc check ran the kit's deck in tiles, its density deck and six
decks of extra rules, each of those on one core. After 70 minutes, four of the
extra decks were still running and two had not started,
so levels, goals, faults and record had not run either. The sign-off run had
no verdict line when the session's runs ended, and the chip has no DRC result.

Own checks
----------

``build/signoff/summary.txt`` of the run (seconds)::

    tile                   pass      1 s
    chip-gds               pass      0 s
    chip-check             pass      9 s
    removed-check          pass      1 s
    scan-shift-chip        pass    210 s
    fourstate-chip         pass     62 s
    fourstate-selftest     pass     73 s
    flat-timing            FAIL    382 s
    flat-timing-selftest   pass     82 s
    clear-arcs             pass    176 s
    clear-arcs-selftest    pass     84 s
    scan-links             pass     75 s
    scan-links-selftest    pass     39 s
    signoff-tile           pass   1863 s
    tile-check             pass      5 s
    check-selftest         pass     19 s
    removed-selftest       pass      0 s
    scan-shift-tile        pass      8 s
    scan-shift-selftest    pass    177 s
    fourstate-tile         pass      7 s
    latency-check          pass     23 s
    latency-selftest       pass     43 s
    ir-sum-selftest        pass      2 s
    antenna-strict-selftest pass     20 s
    chip-gds-selftest      pass      5 s
    unit                   pass     18 s
    unit-selftest          pass     16 s
    bench-selftest         pass     76 s
    antenna-strict         FAIL   3563 s

The sign-off command's chip run had not ended when this record was written
(see below), so make signoff's last step, the supply drop sum, had not started
either. ``make ir-sum`` was then run on
the two run folders by hand::

    ir_sum: VDD: tile 0.675 mV + chip 1.943 mV at u_tile0/VDD (4 tile pins) = 2.618 mV, 0.218 % (pass)
    ir_sum: VSS: tile 0.698 mV + chip 1.113 mV at u_tile1/VSS (4 tile pins) = 1.811 mV, 0.151 % (pass)

The chip's own ir check passed with 0.26 % on VDD (3.12 mV) and 0.21 % on VSS
(2.48 mV), fed at its supply pads.

Flat timing (``make flat-timing``) met setup in every mode and corner (func
slow +0.373 ns) and missed hold at the fast corner by 0.051 ns (TNS -0.327
ns) in both modes, on chip registers into the tiles::

    flat timing func fast: tile boundary setup into 4.999, out of 5.799,
                           hold into -0.051, out of 0.581 ns

The worst path runs from tile0_col_tap_q[4]_reg to u_tile0/col_q_p[4]_reg. The
tile's fast view asks for 0.474 ns of hold at col_tap_q[4], and flat timing
finds about 0.12 ns more inside the tile behind its clock input buffer. The
likely cause is that the view is written with an ideal transition at the clock
pin, while the chip's clock tap reaches each tile's pin over a long wire. A
probe wrote the fast view again with a transition set on the clock port: at
0.15 ns the hold constraint at col_tap_q[4] rose from 0.474 to 0.525 ns, and at
0.3 ns to 0.554 ns. The transition therefore explains part of the 0.12 ns, and
the rest is not yet explained.

The strict antenna check (``make antenna-strict``, 59 minutes on one core)
failed six nets of the band over the margin, which the sign-off command's
antenna check and the kit's deck pass::

    antenna: FAIL Ant.b_Metal4 ratio 239.0 over 220 (limit 200) in xcor_chip at (558.845, 636.493)
    antenna: FAIL Ant.b_Metal5 ratio 226.9 over 220 (limit 200) in xcor_chip at (558.845, 1151.832)
    antenna: 6 nets over the margin, 2 nets within it, 0 diode shape errors (margin 10% over each limit)

All six lie among the delay SRAMs at the band's west edge (x 535 to 586 um),
where a diode joins the net only on a higher metal.

The clear-arc check passed with +0.160 ns at the fast corner (hold_data), so
the margin that the flow did not aim for is there on this layout. The scan
links passed with +18.286 ns at the fast corner with 1 ns of skew. All eight
chip chains and the tile's two shifted through on the final netlists.
