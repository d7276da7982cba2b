# Continuous integration

CI_OUT := build/ci
SIGNOFF = signoff run -j $(THREADS)

.PHONY: ci ci-function ci-tile-function ci-chip-function ci-own ci-tile-flow ci-chip-flow ci-latency ci-eco1-function \
	ci-eco1-flow

ci: ci-function ci-own ci-tile-flow ci-chip-flow ci-latency ci-eco1-flow
	@echo "ci: 10 passed, 0 failed"

# The three function runs take two lanes side by side, CI_LANE_THREADS jobs each: the chip's,
# and the tile's followed by the ECO's. Each lane's output follows once both have ended.
CI_LANE_THREADS ?= 7
ci-function:
	@mkdir -p $(CI_OUT)
	@$(MAKE) --no-print-directory ci-chip-function THREADS=$(CI_LANE_THREADS) > $(CI_OUT)/lane_chip.log 2>&1 & \
	lane=$$!; \
	$(MAKE) --no-print-directory ci-tile-function ci-eco1-function THREADS=$(CI_LANE_THREADS) \
		> $(CI_OUT)/lane_tile_eco1.log 2>&1; second=$$?; \
	wait $$lane; first=$$?; \
	cat $(CI_OUT)/lane_chip.log $(CI_OUT)/lane_tile_eco1.log; \
	echo "ci-function: chip lane exit $$first, tile and ECO lane exit $$second"; \
	[ $$first -eq 0 ] && [ $$second -eq 0 ]

# Bench, coverage and mutants on the RTL, at both levels
ci-tile-function:
	$(SIGNOFF) signoff/xcor_tile.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/tile_function

ci-chip-function:
	$(SIGNOFF) signoff/xcor_chip.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/chip_function

# Own benches and checks that need no layout, each with its faulty input
ci-own: unit unit-selftest bench-selftest

# Tile flow through placement, its targets and its constraints before routing
ci-tile-flow: tile-place tile-check check-selftest
	$(SIGNOFF) signoff/xcor_tile.toml --early $(TILE)/5_place.odb --out $(CI_OUT)/tile_early

# Chip constraints on the synthesized netlist, with the tile's views from its placement
ci-chip-flow: chip-synth $(TILE)/xcor_tile.lef $(foreach corner,slow typ fast,$(TILE)/xcor_tile_$(corner).lib)
	$(SIGNOFF) signoff/xcor_chip.toml --early build/xcor_chip/1_synth.v --out $(CI_OUT)/chip_early

# Reader-to-count latency on both synthesized netlists
ci-latency: chip-synth tile-synth
	$(MAKE) --no-print-directory latency-check latency-selftest LATENCY_TILE_NETLIST=$(TILE)/1_synth.v

# ECO 1: its patched sources, then lock, design, bench, coverage and mutants of its own configuration
ci-eco1-function: eco1-sources
	$(SIGNOFF) signoff/xcor_chip_eco1.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/eco1_function

# ECO 1's constraints on its resynthesized netlist, with the tile's views from its placement
ci-eco1-flow: eco1-synth $(TILE)/xcor_tile.lef $(foreach corner,slow typ fast,$(TILE)/xcor_tile_$(corner).lib)
	$(SIGNOFF) signoff/xcor_chip_eco1.toml --early $(ECO1)/1_synth.v --out $(CI_OUT)/eco1_early
