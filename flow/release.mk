# Sign-off of both levels, and the hand-off views

SIGNOFF_OUT := build/signoff
HANDOFF := build/handoff
TILE_STAGES := 1_synth,2_floorplan,3_scan,4_pdn,5_place,6_cts,7_groute,8_route,8_hold,9_final
CHIP_STAGES ?= synth,2_scan,place,cts,repair,groute_tree,9_route,9_eco,9_eco_shift,fill,final
CHIP_FINAL ?= $(or $(CHIP_BUILD),build/xcor_chip)/6_final
CHECK_REMOVED = python3 flow/common/check_removed.py

.PHONY: signoff signoff-tile signoff-chip signoff-scripts removed-check removed-selftest handoff images

# removed-cell counts of every stage at both levels
removed-check:
	$(CHECK_REMOVED) --level xcor_tile $(TILE_REPORTS)/removed_cells.csv $(TILE_STAGES) \
		--level xcor_chip $(or $(CHIP_BUILD),build/xcor_chip)/removed_cells.csv $(CHIP_STAGES)

removed-selftest: tests/cases/removed/tile_bad.csv
	@echo "removed-selftest: two removed cells and a missing stage"
	@if $(CHECK_REMOVED) --level xcor_tile $< 1_synth,5_place,8_hold > $(CHECK_BUILD)/removed_selftest.log; then \
		echo "removed-selftest: the check passed the faulty counts"; exit 1; fi
	@grep -q 'FAIL xcor_tile 5_place' $(CHECK_BUILD)/removed_selftest.log && grep -q 'FAIL xcor_tile 8_hold: no count' $(CHECK_BUILD)/removed_selftest.log \
		|| { echo "removed-selftest: wrong failures"; cat $(CHECK_BUILD)/removed_selftest.log; exit 1; }
	@echo "removed-selftest: the check failed on both faults"

# the sign-off command at each level
signoff-tile:
	signoff run -j $(THREADS) signoff/xcor_tile.toml --out $(SIGNOFF_OUT)/xcor_tile

signoff-chip:
	signoff run -j $(THREADS) signoff/xcor_chip.toml --out $(SIGNOFF_OUT)/xcor_chip

# the project's own checks, each with its self-test: those that read only the tile or
# the synthesized netlists, and those that read the chip's final database
TILE_SCRIPTS := tile-check check-selftest removed-selftest scan-shift-tile scan-shift-selftest fourstate-tile \
	latency-check latency-selftest ir-sum-selftest antenna-strict-selftest chip-gds-selftest chip-metal-fill-selftest unit unit-selftest \
	bench-selftest
CHIP_SCRIPTS := chip-check removed-check scan-shift-chip fourstate-chip fourstate-selftest flat-timing \
	flat-timing-selftest clear-arcs clear-arcs-selftest scan-links scan-links-selftest antenna-strict
SIGNOFF_SCRIPT_VARIABLES := CHIP_NETLIST=$(CHIP_FINAL).v CHIP_SPEF=$(CHIP_FINAL).spef CHIP_DB=$(CHIP_FINAL).odb \
	FOURSTATE_CHIP_DB=$(CHIP_FINAL).odb TILE_NETLIST=$(TILE)/9_final.v \
	IR_TILE_RUN=$(SIGNOFF_OUT)/xcor_tile IR_CHIP_RUN=$(SIGNOFF_OUT)/xcor_chip

# Build every level to GDS, run the command at both levels and every own check.
# Each step runs even when an earlier one failed, and the summary lists them all. The
# tile's sign-off runs beside the chip's build, and the own checks beside the chip's
# sign-off; the supply drop sum waits for both runs.
# The chip's run starts only once the tile's has ended, because it reads the tile's verdict
# from the tile's run folder, which a run empties when it starts.
signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_OUT)/summary.txt
	@step() { for name in "$$@"; do \
		echo "signoff: $$name"; start=$$(date +%s); \
		$(MAKE) --no-print-directory $$name $(SIGNOFF_SCRIPT_VARIABLES) > $(SIGNOFF_OUT)/$$name.log 2>&1; status=$$?; \
		tail -n 2 $(SIGNOFF_OUT)/$$name.log | sed "s/^/  $$name: /"; \
		printf "%-22s %-4s %6d s\n" $$name $$([ $$status -eq 0 ] && echo pass || echo FAIL) $$(( $$(date +%s) - start )) \
			>> $(SIGNOFF_OUT)/summary.txt; \
	done; }; \
	step tile; \
	step signoff-tile & step chip-gds; wait; \
	step signoff-chip & step $(TILE_SCRIPTS) $(CHIP_SCRIPTS); wait; \
	step ir-sum
	@cat $(SIGNOFF_OUT)/summary.txt
	@failed=$$(grep -c ' FAIL ' $(SIGNOFF_OUT)/summary.txt); \
	if [ $$failed -gt 0 ]; then echo "signoff: $$failed steps failed"; exit 1; fi; echo "signoff: every step passed"

# hand-off views of both levels
handoff: tile
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/xcor_tile $(HANDOFF)/xcor_chip $(HANDOFF)/cells
	cp $(TILE)/9_final.gds $(HANDOFF)/xcor_tile/xcor_tile.gds
	cp $(TILE)/xcor_tile.lef $(foreach corner,slow typ fast,$(TILE)/xcor_tile_$(corner).lib) $(HANDOFF)/xcor_tile/
	cp $(TILE)/9_final.v $(HANDOFF)/xcor_tile/xcor_tile.v
	cp $(TILE)/9_final.spef $(HANDOFF)/xcor_tile/xcor_tile.spef
	cp $(TILE_REPORTS)/removed_cells.csv $(HANDOFF)/xcor_tile/removed_cells.csv
	for mode in func shift; do \
		$(TILE_ENV) IN_DB=$(TILE)/9_final.odb MODE=$$mode SDC_FILES=$(TILE_SDC) OUT_SDC=$(HANDOFF)/xcor_tile/xcor_tile_$$mode.sdc \
			$(OPENROAD) flow/common/write_mode_sdc.tcl > $(HANDOFF)/xcor_tile/sdc_$$mode.log || exit 1; \
	done
	cp $(CELLS)/approved.txt $(CELLS)/dont_use.txt $(CELLS)/removed.txt $(CELLS)/cell_list.csv $(HANDOFF)/cells/
	@[ -f $(CHIP_FINAL).odb ] || { echo "handoff: no chip database at $(CHIP_FINAL).odb"; exit 1; }
	cp $(CHIP_FINAL).gds $(HANDOFF)/xcor_chip/xcor_chip.gds
	cp $(CHIP_FINAL).v $(HANDOFF)/xcor_chip/xcor_chip.v
	cp $(CHIP_FINAL).spef $(HANDOFF)/xcor_chip/xcor_chip.spef
	cp $(or $(CHIP_BUILD),build/xcor_chip)/removed_cells.csv $(HANDOFF)/xcor_chip/removed_cells.csv
	cp sdc/xcor_chip.sdc $(HANDOFF)/xcor_chip/xcor_chip_func.sdc
	cp sdc/xcor_chip_shift.sdc $(HANDOFF)/xcor_chip/xcor_chip_shift.sdc
	IN_DB=$(CHIP_FINAL).odb OUT_CSV=$(HANDOFF)/xcor_chip/pad_order.csv $(OPENROAD) flow/common/pad_order.tcl
	@echo "handoff: views in $(HANDOFF)"

# layout pictures from the GDS of each level
LYP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

images: $(TILE)/9_final.gds
	$(PYTHON_EXE) flow/common/gds_image.py $(TILE)/9_final.gds $(TILE)/xcor_tile.png --width 1200 --tech $(LYP)
	@[ -f $(CHIP_FINAL).gds ] || { echo "images: no chip GDS at $(CHIP_FINAL).gds"; exit 1; }
	$(PYTHON_EXE) flow/common/gds_image.py $(CHIP_FINAL).gds $(or $(CHIP_BUILD),build/xcor_chip)/xcor_chip.png --width 1200 --tech $(LYP)
