# XCOR: 32-receiver one-bit cross-correlator

XCOR is the complete correlator of a small-satellite aperture-synthesis
radiometer, built in IHP SG13G2 with an approved subset of the standard cells.
It takes 32 one-bit receivers at 100 MS/s on a forwarded clock, delays each
receiver by up to 480 samples in SRAM, routes the delayed I and Q taps through a
crossbar to four array tiles, and integrates the I-I and I-Q agreements of all
496 baselines in ping-pong SRAM banks that a host reads over SPI. The core runs
at 133 MHz. The chip (`xcor_chip`) holds the pad ring, the top logic with four
256x16 SRAMs, and four instances of one hardened tile (`xcor_tile`, 16x8 cells
and two 256x32 SRAMs each).

<img src="runs/release_1_0_chip.png" width="360" alt="xcor_chip: pad ring and seal ring, the band with its four delay SRAMs at the west edge, and the four tiles to the east">

The specification is in doc/plan.rst (floorplan and clocking) and
doc/interface.rst (ports, registers and every ordering rule). The design review
is in doc/design_review.rst, and the run records are in runs/.

## Status

Release 1.0 is commit 3942fed. Its release run, release_1_0
(runs/release_1_0.rst), started from a clean checkout of that commit and an
empty build folder: `make signoff` with the sign-off command in its `--release`
form, which allows no open item and holds each figure to the record in
runs/signoff.csv, gave `SIGNOFF PASS xcor_tile` (30 checks) and
`SIGNOFF PASS xcor_chip` (31 checks). Every own check and self-test passed, and
`make handoff` then wrote all 24 hand-off views. The chip of that run carries
the timing-aware metal fill. The commits after 3942fed change only run records
and documents. The RTL is frozen at 437f965 with the tile outline
(runs/rtl_freeze.rst).

The figures in runs/signoff.csv were recorded by run signoff_4 (commit
22e16b6); the release run repeated each of them exactly.

signoff/pending has no row.

The table gives each target with its latest measured figure; runs/runs.rst
lists the runs, and each run has its record there.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| core clock | 133 MHz (7.5 ns) | met at sign-off at both levels | release_1_0 | 3942fed |
| setup slack, worst mode and corner, 5 % OCV | not negative | tile +0.415 ns; chip +0.249 ns at sign-off | release_1_0 | 3942fed |
| hold, slow and fast | not negative | tile +0.091 ns; chip +0.030 ns at sign-off; flat +0.004 ns worst and +0.040 ns into the tiles at the fast corner (`make flat-timing`) | release_1_0 | 3942fed |
| throughput | 750 samples per receiver per 1,000 core cycles (at least 749) | 750 (chip bench `workload`) | release_1_0 | 3942fed |
| R to C latency | 5 cycles, equal for every receiver and tap | 5 for all 64 R bits into 10,240 count registers (`make latency-check`) | release_1_0 | 3942fed |
| cells as placed | about 84,000 (corrected in the plan's size table) | 107,900 placed: 4 x 17,714 in the tiles (15,130 synthesized, 2 scan, 2,582 repair buffers) and 37,044 in the top (30,026 synthesized, 10 scan, 6,678 repair buffers, 330 pad-ring cells); 120,672 routed, adding the clock trees (4 x 794 + 2,676), hold buffers (4 x 408 + 3,521), more repair buffers (4 x 48 + 58) and antenna diodes (4 x 197 + 729); no tap cells; SRAMs, tiles and filler not counted (`make cell-makeup`) | release_1_0 | 3942fed |
| SRAMs | 12 | 12: eight 256x32 in the tiles, four two-port 256x16 in the band | release_1_0 | 3942fed |
| tile utilization | 56 % | 56.1 % routed | release_1_0 | 3942fed |
| band utilization | about 60 % | 60.6 % placed, 68.4 % routed | release_1_0 | 3942fed |
| channels between tiles | at most 30 um | 30 um | release_1_0 | 3942fed |
| die | square | 3,220 um square | release_1_0 | 3942fed |
| removed cells, every stage | 0 | 0 at every stage of both levels (`make removed-check`) | release_1_0 | 3942fed |
| static IR drop | 3 % per rail (2 % chip, 1 % tile) | tile 0.06 % (0.675 mV VDD, 0.698 mV VSS); chip 0.91 % VDD (10.949 mV) fed at its supply pads, set by the tiles' 202 mW (run ir_1 traced it); both levels added 0.969 % VDD and 0.692 % VSS (`make ir-sum`) | release_1_0 | 3942fed |
| DRC, LVS, antennas | clean | tile clean; chip LVS clean, antennas pass in the sign-off command and in `make antenna-strict`, density passes, the kit's main deck finds no marker outside the pads' black boxes; the extra rules are left out at the chip, as at a release of over 10,000 cells | release_1_0 | 3942fed |
| benches | pass at both levels | tile 9 runs, chip 16 items, also on both final netlists (22 gate-level items at the chip) | release_1_0 | 3942fed |
| coverage, lines and branches | 90 % at both levels | tile 100 % / 100 %, chip 100 % / 99.13 % | release_1_0 | 3942fed |
| mutants | 85 % of 30, 70 % of 20 | tile 29 of 30 and 20 of 20; chip 26 of 30 and 17 of 20 | release_1_0 | 3942fed |
| scan chains | 8 chains, shift through every chain | all 8 chip chains and the tile's 2 shift correctly on the final netlists (`make scan-shift-chip`, `scan-shift-tile`); chain lengths 1,044 to 1,045 top flops, 0.10 % apart (`make chip-check`) | release_1_0 | 3942fed |
| routing layers | signals on Metal1 to TopMetal1, TopMetal2 only for supplies and bond pads | 42,838 signal and clock nets of the routed chip: 419,168 segments and 357,635 vias, none above TopMetal1; 57 port pins on TopMetal2, each on its bond pad; 452,807 global-route guides, none above TopMetal1 (`make chip-check`) | release_1_0 | 3942fed |
| timing with metal fill | not negative | with the timing-aware fill of the signed-off GDS, tied to ground: chip +0.077 ns setup and +0.030 ns hold, flat +0.011 ns hold, tiles alone +0.219 ns setup (`make fill-timing`); the sign-off command's drc and lvs passed on that GDS | release_1_0 | 3942fed |

Open: the chip has 107,900 cells as placed, against the estimate of about
84,000. The plan's size table gives the reasons.

Known limitations, each with the run that measured it:

- The kit's extra DRC rules were left out at the chip, as at a release of over
  10,000 cells (release_1_0).
- The metal fill is not in the sign-off command's parasitics. With the
  timing-aware fill tied to ground, the least setup slack is +0.077 ns and the
  least hold slack +0.030 ns at the chip, and +0.011 ns in flat timing. The
  kit's TopMetal1 fill and the fill over the tiles are not timing-aware, and
  the Activ and GatPoly fill is not extracted (release_1_0, `make fill-timing`).
- The chip's static VDD drop is 10.9 mV, set by the tiles' 202 mW drawn at
  their pin centres. Only the east and west pads are tied to the core ring
  (ir_1, release_1_0).
- The thinnest hold margin is +0.030 ns at sign-off and +0.004 ns in flat
  timing (shift, slow corner) (release_1_0).
- The hold of `spi_cs_n` through the SPI flops that it clears is measured, not
  repaired: +0.376 ns at the fast corner. Hold repair with the preset and clear
  arcs enabled stalls, because the reset nets then become data paths that miss
  setup (release_1_0, arcs_1).
- `spi_miso` and `scan_out` drive 10 pF, above the output pad's
  `max_capacitance` of 2.1 pF at the slow corner (chip sign-off settings).
- The IOVDD current and the supply current in shift were not analysed
  (release_1_0).
- Only the shift of the scan chains is specified and checked (release_1_0).
- Below 342 sweeps a frame cannot be read completely within the frame
  (interface specification, Reading a frame).

The integration notes (doc/integration.rst) cover the chip's use, test and
hand-off views.

## Test command

```
make ci THREADS=8
```

`make ci` is what `.ci/run` calls, with eight threads a tool. It runs:

- `signoff run --only lock,design,bench,coverage,mutants` at both levels;
- the register unit bench and the bench self-test on faulty copies (`make unit unit-selftest bench-selftest`);
- the tile flow through placement, its target check and the check's self-test;
- `signoff run --early` on the placed tile and on the synthesized chip;
- the reader-to-count latency check and its self-test on both synthesized netlists.

## Other targets

| Target | Result |
|---|---|
| `make tile` | tile to GDS, with its LEF and slow, typical and fast Liberty (one session a corner) |
| `make chip-place`, `chip-cts` and later chip stages | chip through each stage |
| `make signoff` | both levels to GDS, the sign-off command at both levels, and every own check with its self-test; `build/signoff/summary.txt` lists each step |
| `make handoff` | from the build as it stands: GDS, LEF, Liberty (tile slow, typical, fast; chip slow, fast), netlists, parasitics, SDC by mode, cell lists, pad order and removed-cell counts in `build/handoff`; fails on a missing or empty view (`handoff-selftest`) |
| `make cell-makeup` | each level's cells as placed and as routed, by the step that added them |
| `make scan-shift-tile`, `scan-shift-chip` | shift simulation through every chain |
| `make fourstate-tile`, `fourstate-chip` | four-state simulation (Icarus): no output or tile control pin unknown after reset |
| `make flat-timing` | chip and tile netlists with their parasitics in one session per corner and mode |
| `make clear-arcs` | hold from `spi_cs_n` through the cleared SPI state, with preset and clear arcs enabled |
| `make scan-links` | shift hold at every scan link between clocks, with 1 ns between the clock pins |
| `make latency-check` | R to C at exactly five register stages for every receiver and tap |
| `make ir-sum` | each rail's worst drop over the tile and the chip, against 3 % |
| `make removed-check` | 0 removed cells at every stage of both levels |
| `make tile-check`, `chip-check` | utilization, keep-outs, pin sides, macro orientation, chains, channels and routing layers, and at the chip the global-route guides and every routed signal wire |
| `make images` | layout pictures from the GDS of each level |
| `make chip-gds-selftest`, `chip-metal-fill-selftest` | the Activ and metal fill scripts stop on a die without a seal ring, the metal fill also on another top cell, and the metal fill of a small die passes the kit's filler rules |
| `make antenna-strict` | the kit's antenna deck without credit for a diode that joins only on a higher metal, on the chip's GDS, with a 10 % margin over each rule's limit |

Every own check has a target of the same name with `-selftest`, which runs it on
a faulty input from `tests/cases/` and requires the failure.

## Tools

| tool | used for |
|---|---|
| `signoff` | sign-off of both levels (only SIGNOFF PASS is signed off) |
| Yosys (with read_slang) | synthesis |
| OpenROAD | floorplan, scan, power grid, placement, clock tree, routing, timing |
| Verilator | testbenches (through `signoff`), unit bench, gate-level shift simulation |
| Icarus Verilog | four-state simulation |
| OpenSTA (`sta`) | flat timing and the clear-arc check |
| KLayout | GDS streaming, seal ring and fill, the strict antenna deck and layout pictures |
| Python 3 | cell list, removed-cell count, reference model, case generators |
| GNU make | the flow |

The IHP SG13G2 kit is read in place from `$PDK_ROOT/ihp-sg13g2` and
`$FLOW_HOME/platforms/ihp-sg13g2`; no kit file is copied into the repository.
