# Sign-off of both levels, and the hand-off views

SIGNOFF_OUT := build/signoff
HANDOFF := build/handoff
TILE_STAGES := 1_synth,2_floorplan,3_scan,4_pdn,5_place,6_cts,7_groute,8_route,8_hold,9_final
CHIP_STAGES ?= synth,2_scan,place,cts,repair,groute_tree,9_route,9_eco,9_eco_size,9_eco_shift,fill,final
CHIP_FINAL ?= $(or $(CHIP_BUILD),build/xcor_chip)/6_final
CHIP_REMOVED_CSV ?= $(or $(CHIP_BUILD),build/xcor_chip)/removed_cells.csv
CHECK_REMOVED = python3 flow/common/check_removed.py

.PHONY: signoff signoff-tile signoff-chip signoff-eco1 signoff-scripts signoff-eco1-scripts removed-check removed-selftest handoff \
	handoff-selftest images

# removed-cell counts of every stage at both levels
removed-check:
	$(CHECK_REMOVED) --level xcor_tile $(TILE_REPORTS)/removed_cells.csv $(TILE_STAGES) \
		--level xcor_chip $(CHIP_REMOVED_CSV) $(CHIP_STAGES)

removed-selftest: tests/cases/removed/tile_bad.csv
	@echo "removed-selftest: two removed cells and a missing stage"
	@if $(CHECK_REMOVED) --level xcor_tile $< 1_synth,5_place,8_hold > $(CHECK_BUILD)/removed_selftest.log; then \
		echo "removed-selftest: the check passed the faulty counts"; exit 1; fi
	@grep -q 'FAIL xcor_tile 5_place' $(CHECK_BUILD)/removed_selftest.log && grep -q 'FAIL xcor_tile 8_hold: no count' $(CHECK_BUILD)/removed_selftest.log \
		|| { echo "removed-selftest: wrong failures"; cat $(CHECK_BUILD)/removed_selftest.log; exit 1; }
	@echo "removed-selftest: the check failed on both faults"

# the sign-off command at each level
# SIGNOFF_FLAGS takes --record and --release for a run that renews runs/signoff.csv or
# makes a release.
SIGNOFF_FLAGS ?=
signoff-tile:
	signoff run -j $(THREADS) signoff/xcor_tile.toml --out $(SIGNOFF_OUT)/xcor_tile $(SIGNOFF_FLAGS)

signoff-chip:
	signoff run -j $(THREADS) signoff/xcor_chip.toml --out $(SIGNOFF_OUT)/xcor_chip $(SIGNOFF_FLAGS)

signoff-eco1:
	signoff run -j $(THREADS) signoff/xcor_chip_eco1.toml --out $(SIGNOFF_OUT)/xcor_chip_eco1 $(SIGNOFF_FLAGS)

# the project's own checks, each with its self-test: those that read only the tile or
# the synthesized netlists, and those that read the chip's final database
TILE_SCRIPTS := tile-check check-selftest removed-selftest scan-shift-tile scan-shift-selftest fourstate-tile \
	latency-check latency-selftest ir-sum-selftest antenna-strict-selftest chip-gds-selftest chip-metal-fill-selftest unit unit-selftest \
	bench-selftest handoff-selftest power-breakdown-selftest
CHIP_SCRIPTS := chip-check chip-check-selftest removed-check scan-shift-chip fourstate-chip fourstate-selftest flat-timing \
	flat-timing-selftest clear-arcs clear-arcs-selftest scan-links scan-links-selftest antenna-strict cell-makeup \
	fill-timing fill-timing-selftest
SIGNOFF_SCRIPT_VARIABLES := CHIP_NETLIST=$(CHIP_FINAL).v CHIP_SPEF=$(CHIP_FINAL).spef CHIP_DB=$(CHIP_FINAL).odb \
	FOURSTATE_CHIP_DB=$(CHIP_FINAL).odb TILE_NETLIST=$(TILE)/9_final.v \
	IR_TILE_RUN=$(SIGNOFF_OUT)/xcor_tile IR_CHIP_RUN=$(SIGNOFF_OUT)/xcor_chip

# Build both levels, sign them off and run every own check
# Each step runs even after a failed one. The chip's sign-off waits for the tile's, because
# it reads the tile's verdict and power from the tile's run folder, which a run empties first.
# Once the chip is built, signoff-rest runs two lanes side by side (signoff-chip-lane and
# signoff-eco1-lane): the chip's sign-off, then
# the own checks of both levels, its IR sum and power breakdown; and the ECO's build, then its
# sign-off beside its own checks, then its IR sum, which reads that run's drop report.
# The steps call $(MAKE), so even make -n runs them, each step as a dry run that overwrites
# that step's log and adds a line to the summary: read the recipe instead.
SIGNOFF_STEP = step() { for name in "$$@"; do \
		echo "signoff: $$name"; start=$$(date +%s); \
		$(MAKE) --no-print-directory $$name $(SIGNOFF_SCRIPT_VARIABLES) > $(SIGNOFF_OUT)/$$name.log 2>&1; status=$$?; \
		tail -n 2 $(SIGNOFF_OUT)/$$name.log | sed "s/^/  $$name: /"; \
		printf "%-22s %-4s %6d s\n" $$name $$([ $$status -eq 0 ] && echo pass || echo FAIL) $$(( $$(date +%s) - start )) \
			>> $(SIGNOFF_OUT)/summary.txt; \
	done; }
SIGNOFF_VERDICT = cat $(SIGNOFF_OUT)/summary.txt; \
	failed=$$(grep -c ' FAIL ' $(SIGNOFF_OUT)/summary.txt); \
	if [ $$failed -gt 0 ]; then echo "signoff: $$failed steps failed"; exit 1; fi; echo "signoff: every step passed"

.PHONY: signoff-rest signoff-chip-lane signoff-eco1-lane
signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_OUT)/summary.txt
	@$(SIGNOFF_STEP); step tile; step signoff-tile & step chip-gds; wait
	@$(MAKE) --no-print-directory signoff-rest SIGNOFF_REST_VERDICT=
	@$(SIGNOFF_VERDICT)

SIGNOFF_REST_VERDICT ?= 1
signoff-rest:
	@mkdir -p $(SIGNOFF_OUT)
	@$(MAKE) --no-print-directory signoff-chip-lane & $(MAKE) --no-print-directory signoff-eco1-lane; wait
	@$(if $(SIGNOFF_REST_VERDICT),$(SIGNOFF_VERDICT))

signoff-chip-lane:
	@mkdir -p $(SIGNOFF_OUT)
	@$(SIGNOFF_STEP); step signoff-chip $(TILE_SCRIPTS) $(CHIP_SCRIPTS) ir-sum power-breakdown

signoff-eco1-lane:
	@mkdir -p $(SIGNOFF_OUT)
	@$(SIGNOFF_STEP); step eco1-gds; step signoff-eco1 & step signoff-eco1-layout-scripts; wait; step signoff-eco1-ir

# Own checks of chip ECO 1
# The ECO's chip reads the release's tile, so the tile's views, run and reports stay those of
# build/xcor_tile. Every check writes under the ECO's build or into build/handoff_eco1, so the
# release's outputs stay as they are. The ECO has no global route checkpoint: it routes its
# nets incrementally on the release's routed chip, and its final database holds the guides.
# The chain trace requires the edit stage's stitcher report, as the ECO's chains are longer
# than those of reports/4_scan_chains.txt.
ECO1_STAGES := eco1_synth,eco1_edit,eco1_place,eco1_route,eco1_repair,eco1_repair_shift,eco1_antenna,eco1_fill,final
ECO1_SCRIPTS := flat-timing fill-timing ir-sum scan-shift-chip scan-links removed-check chip-check latency-check \
	fourstate-chip cell-makeup antenna-strict handoff
ECO1_FINAL = $(ECO1)/6_final
ECO1_CHECKS = $(ECO1)/checks
ECO1_ROUTING_SCRIPTS := flow/eco1/route.tcl flow/eco1/repair.tcl flow/eco1/antenna.tcl
ECO1_SCRIPT_VARIABLES = CHIP_NETLIST=$(ECO1_FINAL).v CHIP_SPEF=$(ECO1_FINAL).spef CHIP_DB=$(ECO1_FINAL).odb \
	FOURSTATE_CHIP_DB=$(ECO1_FINAL).odb TILE_NETLIST=$(TILE)/9_final.v \
	IR_TILE_RUN=$(SIGNOFF_OUT)/xcor_tile IR_CHIP_RUN=$(SIGNOFF_OUT)/xcor_chip_eco1 \
	FILL_CHIP_STEM=$(ECO1_FINAL) ANTENNA_GDS=$(ECO1_FINAL).gds LATENCY_CHIP_NETLIST=$(ECO1_FINAL).v \
	CHIP_REMOVED_CSV=$(ECO1)/removed_cells.csv CHIP_STAGES=$(ECO1_STAGES) \
	CHIP_SCAN_REPORT=$(ECO1)/reports/2_edit_scan_chains.txt SCAN_REPORTS_REQUIRED=1 \
	CHIP_CHECK_PLACE_DB=$(ECO1)/3_place.odb CHIP_CHECK_GROUTE_DB=$(ECO1_FINAL).odb \
	CHIP_CHECK_FINAL_DB=$(ECO1_FINAL).odb CHIP_CHECK_ROUTING_SCRIPTS="$(ECO1_ROUTING_SCRIPTS)" \
	MAKEUP_CHIP_PLACED=$(ECO1)/3_place.odb MAKEUP_CHIP_ROUTED=$(ECO1_FINAL).odb \
	CHIP_FINAL=$(ECO1_FINAL) HANDOFF_CHIP=$(ECO1) HANDOFF=build/handoff_eco1 \
	STA_BUILD=$(ECO1_CHECKS)/sta FILL_BUILD=$(ECO1_CHECKS)/fill_timing SCAN_BUILD=$(ECO1_CHECKS)/scan_shift \
	LATENCY_BUILD=$(ECO1_CHECKS)/latency SCAN_LINKS_BUILD=$(ECO1_CHECKS)/scan_links CHECK_BUILD=$(ECO1_CHECKS)/targets \
	MAKEUP_BUILD=$(ECO1_CHECKS)/targets FOURSTATE_BUILD=$(ECO1_CHECKS)/fourstate ANTENNA_BUILD=$(ECO1_CHECKS)/antenna
ECO1_SIGNOFF_LOGS = $(SIGNOFF_OUT)/eco1
ECO1_SUMMARY = $(SIGNOFF_OUT)/eco1_summary.txt

# The ECO's own checks without its IR sum, and the IR sum once its sign-off run has ended
.PHONY: signoff-eco1-layout-scripts signoff-eco1-ir
signoff-eco1-layout-scripts:
	@$(MAKE) --no-print-directory signoff-eco1-scripts ECO1_SCRIPTS="$(filter-out ir-sum,$(ECO1_SCRIPTS))"
signoff-eco1-ir:
	@$(MAKE) --no-print-directory signoff-eco1-scripts ECO1_SCRIPTS=ir-sum ECO1_SUMMARY=$(SIGNOFF_OUT)/eco1_summary_ir.txt

# Run every own check on the ECO's chip, each step even after a failed one
signoff-eco1-scripts:
	@[ -n "$(ECO1)" ] || { echo "signoff-eco1: no ECO build folder, ECO1 is not set"; exit 1; }
	@mkdir -p $(ECO1_SIGNOFF_LOGS)
	@rm -f $(ECO1_SUMMARY)
	@step() { for name in "$$@"; do \
		echo "signoff-eco1: $$name"; start=$$(date +%s); \
		$(MAKE) --no-print-directory $$name $(ECO1_SCRIPT_VARIABLES) > $(ECO1_SIGNOFF_LOGS)/$$name.log 2>&1; status=$$?; \
		tail -n 2 $(ECO1_SIGNOFF_LOGS)/$$name.log | sed "s/^/  $$name: /"; \
		printf "%-22s %-4s %6d s\n" $$name $$([ $$status -eq 0 ] && echo pass || echo FAIL) $$(( $$(date +%s) - start )) \
			>> $(ECO1_SUMMARY); \
	done; }; \
	step $(ECO1_SCRIPTS)
	@cat $(ECO1_SUMMARY)
	@failed=$$(grep -c ' FAIL ' $(ECO1_SUMMARY)); \
	if [ $$failed -gt 0 ]; then echo "signoff-eco1: $$failed steps failed"; exit 1; fi; echo "signoff-eco1: every step passed"

# Hand-off views of both levels
# The views are written from the builds as they stand. The target starts no flow stage,
# so that the tile's views never run ahead of a chip that was built from older ones.
HANDOFF_WORK = $(HANDOFF)_work
HANDOFF_TILE_SDC = $(TILE_ENV) REPORTS=$(HANDOFF_WORK) IN_DB=$(TILE)/9_final.odb SDC_FILES=$(TILE_SDC)
HANDOFF_CHIP_ENV = $(CHIP_ENV) REPORTS=$(HANDOFF_WORK) THREADS=$(THREADS) IN_DB=$(CHIP_FINAL).odb
CHECK_HANDOFF = python3 flow/common/check_handoff.py
HANDOFF_VIEWS := \
	xcor_tile/xcor_tile.gds xcor_tile/xcor_tile.lef xcor_tile/xcor_tile_slow.lib xcor_tile/xcor_tile_typ.lib \
	xcor_tile/xcor_tile_fast.lib xcor_tile/xcor_tile.v xcor_tile/xcor_tile.spef xcor_tile/xcor_tile_func.sdc \
	xcor_tile/xcor_tile_shift.sdc xcor_tile/removed_cells.csv \
	xcor_chip/xcor_chip.gds xcor_chip/xcor_chip.lef xcor_chip/xcor_chip_slow.lib xcor_chip/xcor_chip_fast.lib \
	xcor_chip/xcor_chip.v xcor_chip/xcor_chip.spef xcor_chip/xcor_chip_func.sdc xcor_chip/xcor_chip_shift.sdc \
	xcor_chip/pad_order.csv xcor_chip/removed_cells.csv \
	cells/approved.txt cells/dont_use.txt cells/removed.txt cells/cell_list.csv

# run one hand-off session: name, command; its log and run time go to the work folder
define handoff_session
	@echo "handoff: $(1)"
	@start=$$(date +%s); $(2) > $(HANDOFF_WORK)/$(1).log 2>&1; status=$$?; \
	echo "$(1),$$(( $$(date +%s) - start ))" >> $(HANDOFF_WORK)/runtimes.csv; \
	grep -E '^(abstract|sdc|pads):' $(HANDOFF_WORK)/$(1).log | sed 's/^/  /'; \
	if [ $$status -ne 0 ]; then tail -n 5 $(HANDOFF_WORK)/$(1).log; exit 1; fi
endef

# builds that the hand-off folder must neither hold nor lie in
HANDOFF_CHIP ?= $(or $(CHIP_BUILD),build/xcor_chip)
HANDOFF_KEPT = $(abspath $(TILE)) $(abspath $(HANDOFF_CHIP)) $(abspath $(CELLS))

handoff:
	@target="$(abspath $(HANDOFF))/"; case "$(CURDIR)/" in "$$target"*) echo "handoff: $(HANDOFF) holds the project"; exit 1 ;; esac; \
	for kept in $(HANDOFF_KEPT); do case "$$kept/" in "$$target"*) echo "handoff: $(HANDOFF) holds $$kept"; exit 1 ;; esac; \
		case "$$target" in "$$kept/"*) echo "handoff: $(HANDOFF) lies in $$kept"; exit 1 ;; esac; done
	@rm -rf $(HANDOFF) $(HANDOFF_WORK) && mkdir -p $(HANDOFF)/xcor_tile $(HANDOFF)/xcor_chip $(HANDOFF)/cells $(HANDOFF_WORK)
	@echo "handoff: tile from $(TILE), chip from $(CHIP_FINAL).odb, to $(HANDOFF)"
	cp $(TILE)/9_final.gds $(HANDOFF)/xcor_tile/xcor_tile.gds
	cp $(TILE)/xcor_tile.lef $(foreach corner,slow typ fast,$(TILE)/xcor_tile_$(corner).lib) $(HANDOFF)/xcor_tile/
	cp $(TILE)/9_final.v $(HANDOFF)/xcor_tile/xcor_tile.v
	cp $(TILE)/9_final.spef $(HANDOFF)/xcor_tile/xcor_tile.spef
	cp $(TILE_REPORTS)/removed_cells.csv $(HANDOFF)/xcor_tile/removed_cells.csv
	$(call handoff_session,tile_sdc_func,$(HANDOFF_TILE_SDC) MODE=func OUT_SDC=$(HANDOFF)/xcor_tile/xcor_tile_func.sdc \
		$(OPENROAD) flow/common/write_mode_sdc.tcl)
	$(call handoff_session,tile_sdc_shift,$(HANDOFF_TILE_SDC) MODE=shift OUT_SDC=$(HANDOFF)/xcor_tile/xcor_tile_shift.sdc \
		$(OPENROAD) flow/common/write_mode_sdc.tcl)
	cp $(CELLS)/approved.txt $(CELLS)/dont_use.txt $(CELLS)/removed.txt $(CELLS)/cell_list.csv $(HANDOFF)/cells/
	cp $(CHIP_FINAL).gds $(HANDOFF)/xcor_chip/xcor_chip.gds
	cp $(CHIP_FINAL).v $(HANDOFF)/xcor_chip/xcor_chip.v
	cp $(CHIP_FINAL).spef $(HANDOFF)/xcor_chip/xcor_chip.spef
	cp $(HANDOFF_CHIP)/removed_cells.csv $(HANDOFF)/xcor_chip/removed_cells.csv
	$(call handoff_session,chip_pad_order,IN_DB=$(CHIP_FINAL).odb OUT_CSV=$(HANDOFF)/xcor_chip/pad_order.csv \
		$(OPENROAD) flow/common/pad_order.tcl)
	$(call handoff_session,chip_lef,$(HANDOFF_CHIP_ENV) VIEW=lef OUT_VIEW=$(HANDOFF)/xcor_chip/xcor_chip.lef \
		$(OPENROAD) flow/chip/abstract.tcl)
	$(call handoff_session,chip_sdc_func,$(HANDOFF_CHIP_ENV) VIEW=sdc MODE=func \
		OUT_VIEW=$(HANDOFF)/xcor_chip/xcor_chip_func.sdc $(OPENROAD) flow/chip/abstract.tcl)
	$(call handoff_session,chip_sdc_shift,$(HANDOFF_CHIP_ENV) VIEW=sdc MODE=shift \
		OUT_VIEW=$(HANDOFF)/xcor_chip/xcor_chip_shift.sdc $(OPENROAD) flow/chip/abstract.tcl)
	$(call handoff_session,chip_model_slow,$(HANDOFF_CHIP_ENV) VIEW=lib CORNERS=slow SPEF=$(CHIP_FINAL).spef \
		OUT_VIEW=$(HANDOFF)/xcor_chip/xcor_chip_slow.lib $(OPENROAD) flow/chip/abstract.tcl)
	$(call handoff_session,chip_model_fast,$(HANDOFF_CHIP_ENV) VIEW=lib CORNERS=fast SPEF=$(CHIP_FINAL).spef \
		OUT_VIEW=$(HANDOFF)/xcor_chip/xcor_chip_fast.lib $(OPENROAD) flow/chip/abstract.tcl)
	@awk -F, '{ printf "handoff: %-16s %4d s\n", $$1, $$2 }' $(HANDOFF_WORK)/runtimes.csv
	$(CHECK_HANDOFF) $(HANDOFF) $(HANDOFF_VIEWS)
	@echo "handoff: views in $(HANDOFF)"

# The check must fail on a complete folder once views are removed, emptied or left without arcs
HANDOFF_SELFTEST := build/handoff_selftest

handoff-selftest: flow/common/check_handoff.py tests/cases/handoff/faults.txt tests/cases/handoff/model.lib \
		tests/cases/handoff/no_arcs.lib
	@rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST)
	@echo "handoff-selftest: a complete folder of stand-in views"
	@for view in $(HANDOFF_VIEWS); do mkdir -p $(HANDOFF_SELFTEST)/views/$$(dirname $$view); \
		case $$view in *.lib) cp tests/cases/handoff/model.lib $(HANDOFF_SELFTEST)/views/$$view ;; \
			*) echo "stand-in for $$view" > $(HANDOFF_SELFTEST)/views/$$view ;; esac; done
	@$(CHECK_HANDOFF) $(HANDOFF_SELFTEST)/views $(HANDOFF_VIEWS) > $(HANDOFF_SELFTEST)/complete.log || \
		{ echo "handoff-selftest: the check failed the complete folder"; grep FAIL $(HANDOFF_SELFTEST)/complete.log; exit 1; }
	@echo "handoff-selftest: the faults of tests/cases/handoff/faults.txt"
	@grep -Ev '^(#|$$)' tests/cases/handoff/faults.txt | while read fault view message; do \
		echo "  $$fault $$view"; \
		case $$fault in missing) rm $(HANDOFF_SELFTEST)/views/$$view ;; \
			empty) : > $(HANDOFF_SELFTEST)/views/$$view ;; \
			no_arcs) cp tests/cases/handoff/no_arcs.lib $(HANDOFF_SELFTEST)/views/$$view ;; \
			*) echo "handoff-selftest: unknown fault $$fault"; exit 1 ;; esac; done
	@if $(CHECK_HANDOFF) $(HANDOFF_SELFTEST)/views $(HANDOFF_VIEWS) > $(HANDOFF_SELFTEST)/faulty.log; then \
		echo "handoff-selftest: the check passed the faulty folder"; exit 1; fi
	@grep -Ev '^(#|$$)' tests/cases/handoff/faults.txt | while read fault view message; do \
		grep -qx "FAIL $$view: $$message" $(HANDOFF_SELFTEST)/faulty.log || \
			{ echo "handoff-selftest: no failure '$$message' for $$view"; cat $(HANDOFF_SELFTEST)/faulty.log; exit 1; }; done
	@faults=$$(grep -Evc '^(#|$$)' tests/cases/handoff/faults.txt); failed=$$(grep -c '^FAIL' $(HANDOFF_SELFTEST)/faulty.log); \
		if [ $$faults -ne $$failed ]; then echo "handoff-selftest: $$failed failures for $$faults faults"; exit 1; fi; \
		echo "handoff-selftest: the check failed on all $$faults faulty views"

# layout pictures from the GDS of each level
LYP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

images: $(TILE)/9_final.gds
	$(PYTHON_EXE) flow/common/gds_image.py $(TILE)/9_final.gds $(TILE)/xcor_tile.png --width 1200 --tech $(LYP)
	@[ -f $(CHIP_FINAL).gds ] || { echo "images: no chip GDS at $(CHIP_FINAL).gds"; exit 1; }
	$(PYTHON_EXE) flow/common/gds_image.py $(CHIP_FINAL).gds $(or $(CHIP_BUILD),build/xcor_chip)/xcor_chip.png --width 1200 --tech $(LYP)

# Power by group and by unit from each level's sign-off run
POWER_TABLE = $(SIGNOFF_OUT)/$(1)/power/instances.tsv
.PHONY: power-breakdown power-breakdown-selftest
power-breakdown:
	@mkdir -p build/targets
	python3 flow/common/power_breakdown.py $(call POWER_TABLE,xcor_tile) --level tile | tee build/targets/power_tile.txt
	python3 flow/common/power_breakdown.py $(call POWER_TABLE,xcor_chip) --level chip | tee build/targets/power_chip.txt

power-breakdown-selftest: tests/cases/power/bad_row.tsv
	@mkdir -p build/targets
	@echo "power-breakdown-selftest: a row whose power is no number"
	@if python3 flow/common/power_breakdown.py $< --level tile > build/targets/power_selftest.log 2>&1; then \
		echo "power-breakdown-selftest: the table was read"; exit 1; fi
	@grep -q "no power in 'nan-mW'" build/targets/power_selftest.log \
		|| { echo "power-breakdown-selftest: wrong failure"; cat build/targets/power_selftest.log; exit 1; }
	@echo "power-breakdown-selftest: the breakdown stopped as it must"
