# Chip and tile timing with the metal fill of the final GDS

FILL_BUILD ?= build/fill_timing
FILL_THREADS ?= 4
FILL_CHIP_STEM ?= $(or $(CHIP_BUILD),build/xcor_chip)/6_final
FILL_TILE_STEM ?= $(TILE)/9_final
FILL_TILES := u_tile0 u_tile1 u_tile2 u_tile3
FILL_OPENROAD = openroad -no_init -no_splash -threads $(FILL_THREADS) -exit
FILL_REPORT = python3 flow/chip/fill_timing_report.py
FILL_SCRIPTS := flow/chip/fill_shapes.py flow/chip/fill_extract.tcl flow/chip/fill_timing_report.py \
	flow/chip/timing.tcl flow/tile/timing.tcl $(STA_SCRIPTS)

.PHONY: fill-timing fill-timing-selftest

# Extract a database with or without fill boxes: name, database, boxes, SPEF
# The database is linked beside the SPEF, where the timing scripts look for it.
define fill_extract
	@echo "fill-timing: extracting $(1)"
	@THREADS=$(FILL_THREADS) IN_DB=$(2) FILL_BOXES=$(3) OUT_SPEF=$(4) \
		$(FILL_OPENROAD) -log $(FILL_BUILD)/logs/extract_$(1).log flow/chip/fill_extract.tcl > /dev/null || \
		{ grep -E 'ERROR|Error' $(FILL_BUILD)/logs/extract_$(1).log | head -n 3; exit 1; }
	@grep -E '^fill_extract: (wrote|[0-9]+ fill boxes)' $(FILL_BUILD)/logs/extract_$(1).log | sed 's/^/  /'
	@ln -sfn $(abspath $(2)) $(basename $(4)).odb
endef

# Run flat timing on a pair of SPEFs and go on after a failed check, which the report judges:
# name, chip SPEF, tile SPEF
define fill_flat
	echo "fill-timing: flat timing $(1)"; \
	$(MAKE) --no-print-directory flat-timing STA_BUILD=$(FILL_BUILD)/flat/$(1) CHIP_ESTIMATE_DB= STA_THREADS=$(FILL_THREADS) \
		CHIP_NETLIST=$(FILL_CHIP_STEM).v CHIP_SPEF=$(2) TILE_NETLIST=$(FILL_TILE_STEM).v TILE_SPEF=$(3) \
		> $(FILL_BUILD)/logs/flat_$(1).log 2>&1; \
	grep -E '^flat timing (func|shift) (slow|fast): setup' $(FILL_BUILD)/logs/flat_$(1).log | sed 's/^/  /'
endef

# The build's databases are read as they stand and are no prerequisites here, so that
# this target never starts the chip or tile flow. Every step runs again on each call.
fill-timing: $(FILL_SCRIPTS)
	@for file in $(FILL_CHIP_STEM).odb $(FILL_CHIP_STEM).def $(FILL_CHIP_STEM).gds $(FILL_CHIP_STEM).v \
			$(FILL_TILE_STEM).odb $(FILL_TILE_STEM).v; do \
		[ -f $$file ] || { echo "fill-timing: missing $$file"; exit 1; }; done
	@[ $(FILL_CHIP_STEM).gds -nt $(FILL_CHIP_STEM).def ] || \
		{ echo "fill-timing: $(FILL_CHIP_STEM).gds is older than its DEF, so its fill may not match the wiring"; exit 1; }
	@rm -rf $(FILL_BUILD)/logs $(FILL_BUILD)/reports $(FILL_BUILD)/tile $(FILL_BUILD)/flat $(FILL_BUILD)/*.spef \
		$(FILL_BUILD)/*.odb $(FILL_BUILD)/fill_boxes.txt $(FILL_BUILD)/fill_shapes.rpt $(FILL_BUILD)/fill_timing.rpt
	@mkdir -p $(FILL_BUILD)/logs $(FILL_BUILD)/reports $(FILL_BUILD)/tile/reports
	@date +%s > $(FILL_BUILD)/started

# Read the fill back from the final GDS, for the die and for each tile in its own coordinates
	@echo "fill-timing: reading the fill of $(FILL_CHIP_STEM).gds"
	@$(PYTHON_EXE) flow/chip/fill_shapes.py $(FILL_CHIP_STEM).gds --def $(FILL_CHIP_STEM).def \
		--out $(FILL_BUILD)/fill_boxes.txt --macro-out $(FILL_BUILD)/tile/INSTANCE_fill_boxes.txt \
		--report $(FILL_BUILD)/fill_shapes.rpt > $(FILL_BUILD)/logs/fill_shapes.log 2>&1 || \
		{ tail -n 3 $(FILL_BUILD)/logs/fill_shapes.log; exit 1; }
	@grep -E '^fill_shapes: (wrote [0-9]+ boxes to|done)' $(FILL_BUILD)/logs/fill_shapes.log | sed 's/^/  /'

	$(call fill_extract,chip_without_fill,$(FILL_CHIP_STEM).odb,,$(FILL_BUILD)/without_fill.spef)
	$(call fill_extract,chip_with_fill,$(FILL_CHIP_STEM).odb,$(FILL_BUILD)/fill_boxes.txt,$(FILL_BUILD)/with_fill.spef)
	$(call fill_extract,tile_without_fill,$(FILL_TILE_STEM).odb,,$(FILL_BUILD)/tile/without_fill.spef)
	$(call fill_extract,u_tile0_with_fill,$(FILL_TILE_STEM).odb,$(FILL_BUILD)/tile/u_tile0_fill_boxes.txt,$(FILL_BUILD)/tile/u_tile0_with_fill.spef)
	$(call fill_extract,u_tile1_with_fill,$(FILL_TILE_STEM).odb,$(FILL_BUILD)/tile/u_tile1_fill_boxes.txt,$(FILL_BUILD)/tile/u_tile1_with_fill.spef)
	$(call fill_extract,u_tile2_with_fill,$(FILL_TILE_STEM).odb,$(FILL_BUILD)/tile/u_tile2_fill_boxes.txt,$(FILL_BUILD)/tile/u_tile2_with_fill.spef)
	$(call fill_extract,u_tile3_with_fill,$(FILL_TILE_STEM).odb,$(FILL_BUILD)/tile/u_tile3_fill_boxes.txt,$(FILL_BUILD)/tile/u_tile3_with_fill.spef)

# Time the chip with the tiles' views, one session for each mode and corner
	@for stage in without_fill with_fill; do for mode in func shift; do for corner in slow fast; do \
		log=$(FILL_BUILD)/logs/chip_$${stage}_$${mode}_$$corner.log; \
		$(CHIP_ENV) REPORTS=$(FILL_BUILD)/reports THREADS=$(FILL_THREADS) MODE=$$mode CORNERS=$$corner \
			STAGE=$$stage IN_DB=$(FILL_BUILD)/$$stage.odb PARASITICS=spef \
			$(FILL_OPENROAD) -log $$log flow/chip/timing.tcl > /dev/null || \
			{ echo "fill-timing: the chip session failed, see $$log"; exit 1; }; \
		grep '^timing ' $$log; \
	done; done; done

# Time each tile alone with the fill over it
	@for stage in without_fill $(addsuffix _with_fill,$(FILL_TILES)); do for corner in slow fast; do \
		log=$(FILL_BUILD)/logs/tile_$${stage}_$$corner.log; \
		$(TILE_ENV) REPORTS=$(FILL_BUILD)/tile/reports THREADS=$(FILL_THREADS) CORNERS=$$corner \
			STAGE=$$stage IN_DB=$(FILL_BUILD)/tile/$$stage.odb PARASITICS=extraction \
			$(FILL_OPENROAD) -log $$log flow/tile/timing.tcl > /dev/null || \
			{ echo "fill-timing: the tile session failed, see $$log"; exit 1; }; \
		grep '^timing ' $$log | sed 's/^timing /timing tile /'; \
	done; done

# Time the flat chip without fill, with the top's fill, and with the tiles' fill too
# Flat timing reads one tile SPEF for all four tiles, so each carries the fill over
# the instance with the least setup slack alone.
	@worst=$$(awk -F, '$$2 == "slow" && $$1 ~ /_with_fill$$/ {print $$4, $$1}' $(FILL_BUILD)/tile/reports/timing_summary.csv \
		| sort -g | head -n 1 | cut -d ' ' -f 2); \
	worst=$${worst%_with_fill}; \
	[ -n "$$worst" ] || { echo "fill-timing: no tile with fill in the tile summary"; exit 1; }; \
	$(call fill_flat,without_fill,$(FILL_BUILD)/without_fill.spef,$(FILL_BUILD)/tile/without_fill.spef); \
	$(call fill_flat,top_fill,$(FILL_BUILD)/with_fill.spef,$(FILL_BUILD)/tile/without_fill.spef); \
	$(call fill_flat,all_fill_$$worst,$(FILL_BUILD)/with_fill.spef,$(FILL_BUILD)/tile/$${worst}_with_fill.spef); \
	echo "$$worst" > $(FILL_BUILD)/flat/tile_fill_instance

# Judge every figure with fill
	@worst=$$(cat $(FILL_BUILD)/flat/tile_fill_instance); \
	$(FILL_REPORT) --run $(FILL_BUILD) --chip $(FILL_BUILD)/reports/timing_summary.csv \
		--tile $(FILL_BUILD)/tile/reports/timing_summary.csv --tiles "$(FILL_TILES)" \
		--flat without_fill=$(FILL_BUILD)/flat/without_fill/flat_timing/summary.csv \
		--flat top_fill=$(FILL_BUILD)/flat/top_fill/flat_timing/summary.csv \
		--flat all_fill_$$worst=$(FILL_BUILD)/flat/all_fill_$$worst/flat_timing/summary.csv \
		--spef chip $(FILL_BUILD)/without_fill.spef $(FILL_BUILD)/with_fill.spef \
		$(foreach tile,$(FILL_TILES),--spef $(tile) $(FILL_BUILD)/tile/without_fill.spef $(FILL_BUILD)/tile/$(tile)_with_fill.spef) \
		--fill $(FILL_BUILD)/fill_shapes.rpt --out $(FILL_BUILD)/fill_timing.rpt; status=$$?; \
	echo "fill-timing: $$(( $$(date +%s) - $$(cat $(FILL_BUILD)/started) )) s, report $(FILL_BUILD)/fill_timing.rpt"; \
	exit $$status

# Run the report on a faulty chip summary and require the failure named by a pattern
define fill_expect_failure
	@echo "fill-timing-selftest: $(1)"
	@$(FILL_REPORT) --chip tests/cases/fill_timing/$(1).csv > $(FILL_BUILD)/selftest/$(1).log 2>&1; status=$$?; \
	tail -n 1 $(FILL_BUILD)/selftest/$(1).log | sed 's/^/  /'; \
	if [ $$status -eq 0 ]; then echo "fill-timing-selftest: $(1) passed the check"; exit 1; fi; \
	if ! grep -qE '$(2)' $(FILL_BUILD)/selftest/$(1).log; then \
		echo "fill-timing-selftest: $(1) did not fail with '$(2)'"; exit 1; fi
endef

fill-timing-selftest: flow/chip/fill_timing_report.py tests/cases/fill_timing/negative_hold.csv \
		tests/cases/fill_timing/unreadable_setup.csv tests/cases/fill_timing/missing_row.csv
	@mkdir -p $(FILL_BUILD)/selftest
	$(call fill_expect_failure,negative_hold,^fill_timing: FAIL \(negative with fill: chip shift fast hold -0.012 ns\))
	$(call fill_expect_failure,unreadable_setup,^fill_timing: ERROR: cannot read the figure .INF. of with_fill func slow)
	$(call fill_expect_failure,missing_row,^fill_timing: ERROR: .* has 0 rows for with_fill shift slow)
	@echo "fill-timing-selftest: the check failed on all 3 faulty inputs"
