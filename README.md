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

![xcor_chip after global route: pad ring, band with the four delay SRAMs, four tiles](runs/chip_groute_1.png)

The specification is in doc/plan.rst (floorplan and clocking) and
doc/interface.rst (ports, registers and every ordering rule). The design review
is in doc/design_review.rst, and the run records are in runs/.

## Status

The design is not signed off. Both levels are placed and globally routed at
full size. The tile has also been routed to GDS. Its latest whole sign-off run
passed 29 checks (timing, DRC, LVS, IR drop and the rest) and misses only the
record of its figures, because its database was not yet built by make in one
pass (runs/tile_signoff_2.rst). The table gives each target
with its latest measured figure; runs/runs.rst lists the runs, and each run has
its record there.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| core clock | 133 MHz (7.5 ns) | met at placement at both levels (below) | release_1 | c68844e |
| placed setup slack, slow corner, `func`, scan flops, 5 % OCV, uncertainty | at least -0.375 ns | tile +1.142 ns, chip +1.150 ns | release_1 | c68844e |
| setup after global route | -- | tile +1.051 ns, chip +0.814 ns | release_1 | c68844e, 835f0f4 |
| hold, slow and fast | not negative | tile +0.085 ns over all corners at sign-off; chip not yet closed after its tree | tile_signoff_2 | 0f977e4 |
| throughput | 750 samples per receiver per 1,000 core cycles (at least 749) | 750 (chip bench `workload`) | signoff bench | 8b21dd2 |
| R to C latency | 5 cycles, equal for every receiver and tap | 5 by construction; checked indirectly by the model comparisons of both benches, no own check yet | -- | -- |
| cells as placed | about 84,000 | 105,204 (4 x 17,634 + 34,668) with `PRESCALE_BITS` = 10, its floor | release_1 | c68844e |
| SRAMs | 12 | 12: eight 256x32 in the tiles, four two-port 256x16 in the band | release_1 | c68844e |
| tile utilization | 56 % | 57.2 % after clock tree and global route | release_1 | c68844e |
| band utilization | about 60 % | 59.9 % placed | release_1 | c68844e |
| channels between tiles | at most 30 um | 30 um | release_1 | c68844e |
| die | square | 3,181 um square | release_1 | c68844e |
| global-route overflow | 0 (design review, findings 8 and 9) | tile 0, chip 0 | release_1 | c68844e, 835f0f4 |
| removed cells, every stage | 0 | 0 at every stage of both levels | release_1 | c68844e |
| sample inputs, SPI, `spi_miso` into 10 pF | 4.5 / 1.0 ns, 18 ns, 20 ns | in the SDC; sign-off timing not yet run | -- | -- |
| static IR drop | 3 % per rail (2 % chip, 1 % tile) | tile 0.06 % fed over its TopMetal1 pins; chip not measured | tile_signoff_2 | 0f977e4 |
| DRC, LVS, antennas | clean | tile: 0 DRC markers, LVS and antennas clean; chip not routed yet | tile_signoff_2 | 0f977e4 |
| benches | pass at both levels | tile 9 runs, chip 8 runs pass | signoff bench | 8b21dd2 |
| mutants | 85 % of 30, 70 % of 20 | tile passes; chip 25 of 30 over all modules (pending: the five survivors change nothing at the pins) and 17 of 20 in control logic | chip_mut4 | 02c2836 |

Closed: the specification, the reference model, the full-size RTL of both
levels, both benches, the constraints by mode, and the flow of both levels
through placement and global route with scan, power grid and the target check.
Open: the chip's clock tree (first run -1.90 ns at the slow corner), its
routing, GDS and sign-off, the tile's sign-off record from a one-pass make build, the cell count
above the estimate, and RTL freeze.
The open items stand in signoff/pending where the sign-off command judges them.

## Test command

```
make ci THREADS=8
```

`make ci` runs `signoff run --only lock,design,bench,mutants` at both levels,
the tile flow through placement with its target check and the check's self-test,
and `signoff run --early` on the placed tile and on the synthesized chip. It is
what `.ci/run` calls, with eight threads a tool. It takes about 20 minutes, most of it in the chip's mutants.

Other targets: `make tile` (tile through global route and its abstract views),
`make chip` (chip through global route), `make tile-check`, `make chip-check`,
`make chip-early`, `make cells` (the generated cell list).

## Tools

| tool | used for |
|---|---|
| `signoff` | sign-off of both levels (only SIGNOFF PASS is signed off) |
| Yosys (with read_slang) | synthesis |
| OpenROAD | floorplan, scan, power grid, placement, clock tree, routing, timing |
| Verilator | testbenches (through `signoff`) |
| KLayout | GDS streaming and layout pictures |
| Python 3 | cell list, removed-cell count, reference model, case generators |
| GNU make | the flow |

The IHP SG13G2 kit is read in place from `$PDK_ROOT/ihp-sg13g2` and
`$FLOW_HOME/platforms/ihp-sg13g2`; no kit file is copied into the repository.
