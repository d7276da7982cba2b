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

<img src="runs/signoff_7_chip.png" width="360" alt="xcor_chip, run signoff_7: pad ring and seal ring, the band with its four delay SRAMs at the west edge, and the four tiles to the east">

The specification is in doc/plan.rst (floorplan and clocking) and
doc/interface.rst (ports, registers and every ordering rule). The design review
is in doc/design_review.rst, and the run records are in runs/.

## Status

Release 1.1 is commit 49dff0a. It cuts power by clock gating (doc/plan.rst,
section Clock gating). Its release run, release_1_1 (runs/release_1_1.rst),
started from a clean checkout of that commit and an empty build folder and
gave `SIGNOFF PASS xcor_tile` (30 checks) and `SIGNOFF PASS xcor_chip`
(31 checks) in the sign-off command's `--release` form, with every own check
and self-test passing and all 24 hand-off views written. Every figure equals
that of the recording run signoff_5 (runs/signoff_5.rst, commit ecb5338,
whose flow, RTL and constraints 49dff0a keeps), which recorded
runs/signoff.csv at that commit. In the specification's power windows the tile draws
28.16 mW and the chip 172.60 mW, against 50.60 and 266.78 mW for release 1.0
(run power_1) and the goals of 38.0 and 215.0 mW. The tile keeps the outline
and pins frozen at 437f965 (runs/rtl_freeze.rst); its RTL changed for the
gates. The chip's die grew from 3,220 to 3,222 um, because the band is sized
from the top's synthesized cells, which the delay unit's gates added to; the
signal pads stayed where they were.

Release 1.0 is commit 3942fed (run release_1_0, runs/release_1_0.rst), and a
checkout of 3942fed still builds it. A checkout of 49dff0a builds release 1.1.

### The current layout (not released)

Later commits build release 1.1's RTL with a corrected flow, so their layout
is not release 1.1's. The tile's power grid has Metal5 straps over every cell
row beside its TopMetal1 straps, as the requirements ask (doc/plan.rst,
section Power and routing), and every slow or fast session of the flow and of
the own checks reads the extracted parasitics at the sign-off command's scale
(1.12 at the slow corner, 0.88 at the fast one), the tile's slow and fast
Liberty and its hold repair among them. In release 1.1 the tile's views were
timed on nominal parasitics extracted within their own session, which put
the tile's clock insertion 0.33 ns short at the slow corner (1.176 against
1.503 ns on the same tile), and flat timing read nominal parasitics at both
corners.

Run signoff_6 (runs/signoff_6.rst) built the tile, the chip and ECO 1 on it
from an empty build folder. The tile signed off, `SIGNOFF PASS xcor_tile`
with 29 checks: setup +0.094 ns, hold +0.097 ns, 28.18 mW, and its
`grid` check in tile-check finds Metal5 straps of both nets over every cell
row. The chip's sign-off failed `electrical` on a delay-unit flop that drove
335 fF against 300 fF and on a net at 2.546 ns of slew against 2.507 ns,
which the chip's ECO steps had not buffered. They now buffer capacitance
violators too, and run signoff_7 (runs/signoff_7.rst, commit a2fa045)
rebuilt the chip from its first ECO step and ended `SIGNOFF PASS xcor_chip` with 30 checks (setup +0.376 ns, hold +0.034 ns, 172.78 mW), recorded in runs/signoff.csv.
There, each tile alone under the chip's metal fill missed setup by 0.155 ns
at the slow corner on its reset path, because the fill over the tiles
ignored the tile's timing. The chip's fill now keeps clear of the tile's
clock network and of its nets under 1 ns, with a wider halo under 0.25 ns
(doc/plan.rst, section Power and routing), and run signoff_8
(runs/signoff_8.rst, commit e590c5d) filled the same chip and ECO 1 again
and signed both off: `SIGNOFF PASS xcor_chip` (30 checks, figures as in
signoff_7) and `SIGNOFF PASS xcor_chip_eco1` (31 checks), with fill timing
passing at both (each tile alone +0.028 ns of slow setup under the fill).
signoff/pending lists what is open.

### Release 1.2: ECO 1, constant row select (not released)

Release 1.1 stands, and release 1.2 is not released. ECO 1 adds bit 6 (`ONE`)
to every `ROW_SEL` register: while a frame's configuration has it set, the row
carries a constant 1, so each cell that takes it counts the ones of its other
operand, which is each receiver's fraction of ones for offset correction
(doc/interface.rst, Taps, lanes and results). A chip on which the bit is never
written behaves as release 1.1, and release 1.1 reads the bit back as 0. The
change is made as an ECO on the routed chip (doc/plan.rst, section
Functional ECO 1): the RTL, model, testbench and case changes are patches in
eco/ that `make eco1-sources` applies to a copy in build/xcor_chip_eco1/, and
`make eco1-gds` runs the ECO's stages (resynthesis, netlist edit, placement on
free sites, incremental routing, repair of the ECO's nets, antennas, fill,
final and GDS). Its sign-off configuration is signoff/xcor_chip_eco1.toml.

The ECO's function passes its own configuration's design, bench, coverage and
mutants (100 % lines, 98.88 % branches, mutants 26 of 30 and 16 of 20; run
eco1_1). On release 1.1's chip, run eco1_4 (runs/eco1_4.rst) ended
`SIGNOFF PASS xcor_chip_eco1` with 31 checks. On the current layout, run
signoff_6 (runs/signoff_6.rst) built the ECO on signoff_6's chip in 31
minutes: 813 cells added, 8 removed, 0 router markers after the route stage,
no change from either repair stage, and 59 antenna diodes. Its sign-off run
had passed 26 checks, `frozen` among them, and failed `electrical` on the
release nets that it inherits from that chip, when it was stopped. Rebuilt
on the mended chip of run signoff_7 (`make eco1-gds` at a2fa045), the ECO
routes to 0 markers and takes 54 antenna diodes. Run signoff_8
(runs/signoff_8.rst, commit e590c5d) filled it again with the fill that
keeps clear of the tiles' critical wiring and ended `SIGNOFF PASS
xcor_chip_eco1` with 31 checks, recorded in runs/signoff.csv.

| ECO target | Value | Measured (run signoff_8) |
|---|---|---|
| cells added | at most 862 (813 from the edit, up to 49 from repair and antennas) | 813 (`goals`) |
| cells removed | at most 8 (the old next-state logic of `read_data[6]`) | 8 (`goals`) |
| cells moved | 0 | 0 (`goals`, `frozen`) |
| nets rerouted | at most 1,790 (1,090 touched by the edit, 642 release nets with Metal2 over a new pin, 58 for repair and antennas) | 1,737 (`goals`) |
| chains | balanced within 1 % | 1,068 to 1,070 top flops, 0.19 % (`make chip-check` on the ECO) |
| setup and hold | not negative | +0.378 ns setup, +0.020 ns hold at sign-off; flat timing +0.378 ns setup and +0.020 ns hold (shift, slow corner) |
| power | at most 215.0 mW | 172.97 mW |
| timing with metal fill | not negative | chip +0.245 ns setup (func, slow), +0.034 ns hold; each tile alone +0.028 ns setup (u_tile0, slow) |

The rerouted-net target counts, beside the touched nets, the release nets
that the router must lay again because a Metal2 wire of theirs passes over a
new cell's pin (`flow/eco1/crossing.py`, after placement).

signoff/pending lists what is open for the ECO: chip-check's utilization
window, which is a placement target and reads 69.8 % on the ECO's database,
a routed chip.

The table gives each target with its latest measured figure; runs/runs.rst
lists the runs, and each run has its record there.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| core clock | 133 MHz (7.5 ns) | met at sign-off at both levels | signoff_6, signoff_7 | 4c2b740, a2fa045 |
| setup slack, worst mode and corner, 5 % OCV | not negative | tile +0.094 ns; chip +0.376 ns at sign-off; flat +0.376 ns (`make flat-timing`, both levels' parasitics at the slow corner's scale) | signoff_6, signoff_7 | 4c2b740, a2fa045 |
| hold, slow and fast | not negative | tile +0.097 ns; chip +0.034 ns at sign-off; flat +0.034 ns worst and +0.153 ns into the tiles at the fast corner (`make flat-timing`) | signoff_6, signoff_7 | 4c2b740, a2fa045 |
| power, func, typical corner, the workload's window | tile at most 38.0 mW, chip at most 215.0 mW | tile 28.18 mW, chip 172.78 mW (release 1.0: 50.60 and 266.78 mW in the same windows, run power_1) | signoff_6, signoff_7 | 4c2b740, a2fa045 |
| throughput | 750 samples per receiver per 1,000 core cycles (at least 749) | 750 (chip bench `workload`) | signoff_7 | a2fa045 |
| R to C latency | 5 cycles, equal for every receiver and tap | 5 for all 64 R bits into 10,240 count registers, the gates' enables followed to their flops (`make latency-check`) | signoff_7 | a2fa045 |
| cells as placed | about 84,000 (corrected in the plan's size table) | 119,064 placed: 4 x 20,495 in the tiles and 37,084 in the top; 129,962 routed: 4 x 21,558 and 43,730; SRAMs, tiles and filler not counted (`make cell-makeup`) | signoff_7 | a2fa045 |
| SRAMs | 12 | 12: eight 256x32 in the tiles, four two-port 256x16 in the band | signoff_7 | a2fa045 |
| tile utilization | 56 % | 56.0 % placed, 58.5 % routed | signoff_6 | 4c2b740 |
| band utilization | about 60 % | 60.7 % placed, 68.7 % routed | signoff_7 | a2fa045 |
| channels between tiles | at most 30 um | 30 um | signoff_7 | a2fa045 |
| die | square | 3,222 um square | signoff_7 | a2fa045 |
| removed cells, every stage | 0 | 0 at every stage of both levels (`make removed-check`) | signoff_7 | a2fa045 |
| static IR drop | 3 % per rail (2 % chip, 1 % tile) | tile 0.06 % (0.700 mV VDD, 0.656 mV VSS) on the grid with Metal5 straps; chip 0.71 % VDD (8.52 mV) and 0.52 % VSS (6.24 mV) fed at its supply pads; both levels add 0.717 % VDD (8.608 mV) and 0.477 % VSS (5.729 mV) (`make ir-sum`) | signoff_6, signoff_7 | 4c2b740, a2fa045 |
| DRC, LVS, antennas | clean | tile clean; chip LVS clean, drc passes, antennas pass in the sign-off command and in `make antenna-strict`; the extra rules are left out at the chip, as at a release of over 10,000 cells; the chip's GDS with its present fill passed drc and `make antenna-strict` in signoff_8 | signoff_6, signoff_8 | 4c2b740, e590c5d |
| benches | pass at both levels | tile 9 runs, chip 12 runs (17 items), also on both final netlists (18 gate-level items at the tile, 24 at the chip) | signoff_6, signoff_7 | 4c2b740, a2fa045 |
| coverage, lines and branches | 90 % at both levels | tile 100 % / 100 %, chip 100 % / 98.85 % | signoff_6, signoff_7 | 4c2b740, a2fa045 |
| mutants | 85 % of 30, 70 % of 20 | tile 26 of 30 and 20 of 20; chip 26 of 30 and 16 of 20 | signoff_6, signoff_7 | 4c2b740, a2fa045 |
| scan chains | 8 chains, shift through every chain | all 8 chip chains and the tile's 2 shift correctly through every gate on the final netlists (`make scan-shift-chip`, `scan-shift-tile`); chain lengths 1,044 to 1,045 top flops, 0.10 % apart (`make chip-check`) | signoff_6, signoff_7 | 4c2b740, a2fa045 |
| power grid | partitions: grid on Metal5 and TopMetal1 | tile: Metal1 rails, Metal5 straps (1.6 um, each net every 37.8 um) and TopMetal1 straps; every cell row under a Metal5 strap of each net (`make tile-check`, target `grid`) | signoff_6 | 4c2b740 |
| routing layers | signals on Metal1 to TopMetal1, TopMetal2 only for supplies and bond pads | 42,607 signal and clock nets of the routed chip: 419,233 segments and 356,999 vias, none above TopMetal1; 57 port pins on TopMetal2, each on its bond pad; 450,290 global-route guides, none above TopMetal1 (`make chip-check`) | signoff_7 | a2fa045 |
| timing with metal fill | not negative | fill tied to ground: the chip +0.242 ns setup (func, slow) and +0.035 ns hold (fast); each tile alone under the fill over it +0.028 ns setup (u_tile0, slow; +0.072 ns without fill) and +0.098 ns hold (fast); flat +0.242 ns and +0.035 ns (`make fill-timing`) | signoff_8 | e590c5d |

The chip has 119,064 cells as placed, against the estimate of about 84,000;
the plan's size table gives the reasons.

Known limitations, each with the run that measured it:

- Release 1.1 moved the chip's outline: the die is 3,222 um square, 2 um more
  than release 1.0's, and the north, south and west supply pads moved by 1 to
  2 um; the signal pads and the east side's pads kept their positions
  (release_1_1, pad_order.csv of both releases).
- The kit's extra DRC rules were left out at the chip, as at a release of over
  10,000 cells (release_1_1).
- The metal fill is not in the sign-off command's parasitics. With the
  timing-aware fill tied to ground, the chip keeps +0.242 ns of setup and
  +0.035 ns of hold, and each tile alone +0.028 ns of setup. The kit's
  TopMetal1 fill is not timing-aware (without it the tile's worst path read
  7 ps better in run fill_timing_3), and the Activ and GatPoly fill is not
  extracted (signoff_8, `make fill-timing`).
- The tile's worst setup path runs from `rst_n` through its reset buffers to a
  sweep register's clock gate, +0.094 ns at sign-off, and its clock-pin slew
  at the typical corner is 138.9 ps against the limit of 150 ps (signoff_6).
- The chip's static VDD drop is 8.5 mV, set by the tiles drawn at their pin
  centres. Only the east and west pads are tied to the core ring (ir_1,
  signoff_7).
- The thinnest hold margin is +0.034 ns at sign-off and in flat timing (fast
  corner, both modes), and +0.153 ns into the tiles (signoff_7).
- The hold of `spi_cs_n` through the SPI flops that it clears is measured, not
  repaired: +0.361 ns at the fast corner. Hold repair with the preset and clear
  arcs enabled stalls, because the reset nets then become data paths that miss
  setup (release_1_1, arcs_1).
- `spi_miso` and `scan_out` drive 10 pF, above the output pad's
  `max_capacitance` of 2.1 pF at the slow corner (chip sign-off settings).
- Mutants fell to 26 of 30 at the tile and 16 of 20 in the chip's control
  draw. The tile's survivors are lost resets of an agreement and a sweep flop,
  which the locked bench cannot show because it holds `rst_n` low over at
  least one clock edge, and the tile SRAM's clock inverted. Read from the RTL
  (no run shows it): a tile reads one macro only in alternate cycles
  (integration reads two cycles after a capture strobe, host reads in read
  slots of the same parity, writes in the other cycles), and the macro's model
  changes its output only on a read, so the word sampled the cycle after a
  read is the same on either clock edge. Only sweep marks less than 512 cycles
  apart, which the timer never issues (interface specification, Sweeps, frames
  and load points), could show it. Among the chip's
  are a prescaler carry held at 1, which only a gate that opens without a
  capture or a carry could show, and an integrator bit that needs long runs
  (release_1_1).
- Of the top's registers, release 1.1 gates only the window slots' claim, tag
  and valid flops beyond the gates of release 1.0; the slots' next-position
  registers (2.6 mW in power_1) and the other free registers were left on the
  free clock.
- The IOVDD current and the supply current in shift were not analysed
  (release_1_1).
- Only the shift of the scan chains is specified and checked (release_1_1).
- Below 344 sweeps a full readout of a frame cannot be confirmed within the
  frame (interface specification, Reading a frame).

The integration notes (doc/integration.rst) cover the chip's use, test and
hand-off views.

## Test command

```
make ci THREADS=8
```

`make ci` is what `.ci/run` calls, with eight threads a tool. It runs:

- `signoff run --only lock,design,bench,coverage,mutants` at both levels and
  of ECO 1's configuration, in two lanes side by side with seven jobs each
  (`CI_LANE_THREADS`): the chip's, and the tile's followed by the ECO's;
- the register unit bench and the bench self-test on faulty copies (`make unit unit-selftest bench-selftest`);
- the tile flow through placement, its target check and the check's self-test;
- `signoff run --early` on the placed tile and on the synthesized chip;
- the reader-to-count latency check and its self-test on both synthesized netlists;
- `make eco1-sources` ahead of the ECO's lane, and `signoff run --early` on
  ECO 1's resynthesized netlist.

CI took about 57 minutes before ECO 1's checks were added. With them it took
7,284 s (121 minutes) in CI's own run of commit 3ba0a87, and 8,275 s
(138 minutes) in its run of commit 49bce90, against the requirements' aim of
20 minutes and CI's limit of 180 minutes; the ECO's coverage and mutants are
most of the difference (74 minutes on this machine). With the function runs in
two lanes, `.ci/run` on a clean clone of commit 9703b92 (empty HOME, no lock
folder beside it) passed in 5,065 s (84 minutes); the chip's mutants took
4,128 s and the ECO's 4,607 s there, side by side.
The chip testbench's twelve runs take about 198 s together in release 1.1 and
208 s in ECO 1, against the 40 s that the sign-off command asks for.

## Other targets

| Target | Result |
|---|---|
| `make tile` | tile to GDS, with its LEF and slow, typical and fast Liberty (one session a corner) |
| `make chip-place`, `chip-cts` and later chip stages | chip through each stage |
| `make signoff` | both levels to GDS, the sign-off command at both levels, and every own check with its self-test, then ECO 1's build, sign-off and own checks beside the chip's (`make signoff-rest`, whose two lanes are `signoff-chip-lane` and `signoff-eco1-lane`); `build/signoff/summary.txt` lists each step |
| `make handoff` | from the build as it stands: GDS, LEF, Liberty (tile slow, typical, fast; chip slow, fast), netlists, parasitics, SDC by mode, cell lists, pad order and removed-cell counts in `build/handoff`; fails on a missing or empty view (`handoff-selftest`) |
| `make cell-makeup` | each level's cells as placed and as routed, by the step that added them |
| `make power-breakdown` | each level's sign-off power by group (clock network, registers, combinational, SRAM, pads) and by unit |
| `make scan-shift-tile`, `scan-shift-chip` | shift simulation through every chain |
| `make fourstate-tile`, `fourstate-chip` | four-state simulation (Icarus): no output or tile control pin unknown after reset |
| `make flat-timing` | chip and tile netlists with both levels' parasitics at the session's corner scale (1.12 slow, 0.88 fast, as the sign-off command scales them), one session per corner and mode |
| `make clear-arcs` | hold from `spi_cs_n` through the cleared SPI state, with preset and clear arcs enabled |
| `make scan-links` | shift hold at every scan link between clocks, with 1 ns between the clock pins |
| `make latency-check` | R to C at exactly five register stages for every receiver and tap |
| `make ir-sum` | each rail's worst drop over the tile and the chip, against 3 % |
| `make removed-check` | 0 removed cells at every stage of both levels |
| `make tile-check`, `chip-check` | utilization, keep-outs, pin sides, macro orientation, chains, channels and routing layers, at the tile the Metal5 straps of the grid over every cell row, and at the chip the global-route guides and every routed signal wire |
| `make images` | layout pictures from the GDS of each level |
| `make chip-gds-selftest`, `chip-metal-fill-selftest` | the Activ and metal fill scripts stop on a die without a seal ring, the metal fill also on another top cell and on a tile keep-out for a layout without tiles, and the metal fill of a small die passes the kit's filler rules |
| `make eco1-sources`, `eco1-gds` | ECO 1's patched sources and cases, and its stages from the routed chip to GDS |
| `make signoff-eco1`, `signoff-eco1-scripts` | the sign-off command on ECO 1's configuration, and every own check on ECO 1's chip (`make signoff` runs them side by side as `signoff-eco1-layout-scripts`, all but the IR sum, and then `signoff-eco1-ir`, which reads the sign-off run's drop report) |
| `make eco1-changed-slack` | func setup and hold slack at the row output registers, the ONE bit registers and `read_data[6]`, in the chip and ECO 1's, one session a corner |

The ECO's routing rounds take `ECO1_DRT_ITERATIONS` (the router's last iteration in a round, 30), `ECO1_ROUTE_ROUNDS` (mending rounds, 3) and `ECO1_CELL_GAP` (free sites kept on each side of a new cell, 1) and `ECO1_ROUTE_SCOPE` (`all`, the default: the router lays every net again from its guides, as the chip's own ECO step does; `changed`: each detailed route lays only the nets without wires and holds every other net's wires, which stalled at about 1,200 markers in run eco1_3) from the environment, for probes of the router; the build uses the defaults.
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
| GNU patch | ECO 1's patches |

The IHP SG13G2 kit is read in place from `$PDK_ROOT/ihp-sg13g2` and
`$FLOW_HOME/platforms/ihp-sg13g2`; no kit file is copied into the repository.
