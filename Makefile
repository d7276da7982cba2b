# XCOR build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
export FLOW_DIR := $(CURDIR)/flow
THREADS ?= 4
export THREADS

# approved cell list
CELLS := build/cells
CELL_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# tile
TILE := build/xcor_tile
TILE_REPORTS := $(TILE)/reports
TILE_RTL := rtl/xcor_tile.v $(sort $(wildcard rtl/xcor_tile_*.v)) rtl/xcor_sram_256x32.v rtl/xcor_clock_gate.v rtl/xcor_sync.v
TILE_SDC := sdc/xcor_tile.sdc
TILE_SRAM := RM_IHPSG13_1P_256x32_c2_bm_bist
TILE_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(TILE_SRAM)_slow_1p08V_125C.lib
TILE_COMMON := flow/common/platform.tcl $(TILE_SDC) $(CELLS)/dont_use.txt

TILE_ENV = DESIGN=xcor_tile REPORTS=$(TILE_REPORTS) SDC=$(CURDIR)/$(TILE_SDC) MACROS=$(TILE_SRAM) \
	DONT_USE=$(CELLS)/dont_use.txt APPROVED=$(CELLS)/approved.txt
OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit

# run one OpenROAD stage: script, log name; records its run time
define tile_stage
	@mkdir -p $(TILE)/logs $(TILE_REPORTS)
	@echo "xcor_tile: $(2)"
	@start=$$(date +%s); \
	$(TILE_ENV) $(3) $(OPENROAD) -log $(TILE)/logs/$(2).log $(1) > /dev/null; status=$$?; \
	touch $(TILE_REPORTS)/runtimes.csv; sed -i '/^$(2),/d' $(TILE_REPORTS)/runtimes.csv; \
	echo "$(2),$$(( $$(date +%s) - start ))" >> $(TILE_REPORTS)/runtimes.csv; \
	tail -n 4 $(TILE)/logs/$(2).log; exit $$status
endef

# count removed cells in a stage's result
define count_removed
	python3 flow/common/count_removed.py $(1) --removed $(CELLS)/removed.txt \
		--stage $(2) --level xcor_tile --csv $(TILE_REPORTS)/removed_cells.csv
endef

.PHONY: all cells tile tile-ci tile-synth tile-floorplan tile-scan tile-pdn tile-place tile-cts tile-groute \
	tile-route tile-hold tile-final tile-gds tile-abstract tile-clean

all: tile

cells: $(CELLS)/dont_use.txt

$(CELLS)/dont_use.txt $(CELLS)/removed.txt $(CELLS)/approved.txt &: flow/common/cell_list.py $(CELL_LIBERTY)
	python3 flow/common/cell_list.py $(CELL_LIBERTY) --out $(CELLS)

# Count the cells of each level as placed and as routed, by the step that added them
# Each chip database is reported under its file name, so an ECO's placement keeps its own stage.
MAKEUP_CHIP := $(or $(CHIP_BUILD),build/xcor_chip)
MAKEUP_CHIP_PLACED ?= $(MAKEUP_CHIP)/4_place.odb
MAKEUP_CHIP_ROUTED ?= $(MAKEUP_CHIP)/6_final.odb
MAKEUP_PLACED_STAGE = $(basename $(notdir $(MAKEUP_CHIP_PLACED)))
MAKEUP_ROUTED_STAGE = $(basename $(notdir $(MAKEUP_CHIP_ROUTED)))
MAKEUP_BUILD ?= build/targets
.PHONY: cell-makeup
cell-makeup:
	@mkdir -p $(MAKEUP_BUILD)
	@rm -f $(MAKEUP_BUILD)/cell_makeup.txt
	@for entry in xcor_tile:5_place:$(TILE)/5_place.odb xcor_tile:9_final:$(TILE)/9_final.odb \
		xcor_chip:$(MAKEUP_PLACED_STAGE):$(MAKEUP_CHIP_PLACED) xcor_chip:$(MAKEUP_ROUTED_STAGE):$(MAKEUP_CHIP_ROUTED); do \
		IFS=: read level stage db <<< "$$entry"; \
		LEVEL=$$level STAGE=$$stage IN_DB=$$db openroad -no_init -no_splash -exit flow/common/cell_makeup.tcl \
			> $(MAKEUP_BUILD)/cell_makeup_$$stage.log 2>&1 || { tail -n 3 $(MAKEUP_BUILD)/cell_makeup_$$stage.log; exit 1; }; \
		grep '^makeup:' $(MAKEUP_BUILD)/cell_makeup_$$stage.log >> $(MAKEUP_BUILD)/cell_makeup.txt; \
	done
	@awk '$$4 == "cells" { cells[$$3] = $$5 } \
		END { printf "cell-makeup: placed %d (4 x %d + %d), routed %d (4 x %d + %d), SRAMs and tiles not counted\n", \
		4 * cells["5_place"] + cells["$(MAKEUP_PLACED_STAGE)"], cells["5_place"], cells["$(MAKEUP_PLACED_STAGE)"], \
		4 * cells["9_final"] + cells["$(MAKEUP_ROUTED_STAGE)"], cells["9_final"], cells["$(MAKEUP_ROUTED_STAGE)"] }' $(MAKEUP_BUILD)/cell_makeup.txt

# The views are made in a second pass, so that they come from the routed tile.
tile: tile-gds
	@$(MAKE) --no-print-directory tile-abstract

tile-ci: tile-place
tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-scan: $(TILE)/3_scan.odb
tile-pdn: $(TILE)/4_pdn.odb
tile-place: $(TILE)/5_place.odb
tile-cts: $(TILE)/6_cts.odb
tile-groute: $(TILE)/7_groute.odb
tile-route: $(TILE)/8_route.odb
tile-hold: $(TILE)/8_hold.odb
tile-final: $(TILE)/9_final.odb
tile-gds: $(TILE)/9_final.gds
tile-abstract: $(TILE)/xcor_tile.lef $(foreach corner,slow typ fast,$(TILE)/xcor_tile_$(corner).lib)

$(TILE)/1_synth.v: flow/common/synth.tcl $(TILE_RTL) $(CELLS)/dont_use.txt
	@mkdir -p $(TILE)/logs $(TILE_REPORTS)
	@echo "xcor_tile: 1_synth"
	@start=$$(date +%s); \
	TOP=xcor_tile RTL_FILES="$(TILE_RTL)" LIBERTY=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		BLACKBOX_LIBS=$(TILE_SRAM_LIB) DONT_USE=$(CELLS)/dont_use.txt CLOCK_PERIOD_PS=7500 \
		SYNTH_REPORTS=$(TILE_REPORTS) SYNTH_NETLIST=$@ \
		yosys -q -l $(TILE)/logs/1_synth.log -c flow/common/synth.tcl; status=$$?; \
	touch $(TILE_REPORTS)/runtimes.csv; sed -i '/^1_synth,/d' $(TILE_REPORTS)/runtimes.csv; \
	echo "1_synth,$$(( $$(date +%s) - start ))" >> $(TILE_REPORTS)/runtimes.csv; exit $$status
	$(call count_removed,$@,1_synth)

$(TILE)/2_floorplan.odb: $(TILE)/1_synth.v flow/tile/floorplan.tcl flow/tile/outline.tcl $(TILE_COMMON)
	$(call tile_stage,flow/tile/floorplan.tcl,2_floorplan,NETLIST=$< OUT_DB=$@)
	$(call count_removed,$@,2_floorplan)

$(TILE)/3_scan.odb: $(TILE)/2_floorplan.odb flow/tile/scan.tcl flow/common/scan_chains.tcl $(TILE_COMMON)
	$(call tile_stage,flow/tile/scan.tcl,3_scan,IN_DB=$< OUT_DB=$@)
	$(call count_removed,$@,3_scan)

$(TILE)/4_pdn.odb: $(TILE)/3_scan.odb flow/tile/pdn.tcl $(TILE_COMMON)
	$(call tile_stage,flow/tile/pdn.tcl,4_pdn,IN_DB=$< OUT_DB=$@)
	$(call count_removed,$@,4_pdn)

$(TILE)/5_place.odb: $(TILE)/4_pdn.odb flow/tile/place.tcl flow/common/scan_chains.tcl $(TILE_COMMON)
	$(call tile_stage,flow/tile/place.tcl,5_place,IN_DB=$< OUT_DB=$@)
	$(call count_removed,$@,5_place)

# report one stage at both corners, one session a corner
define tile_timing
	$(call tile_stage,flow/tile/timing.tcl,$(1)_timing_slow,IN_DB=$(2) STAGE=$(1) PARASITICS=$(3) CORNERS=slow)
	$(call tile_stage,flow/tile/timing.tcl,$(1)_timing_fast,IN_DB=$(2) STAGE=$(1) PARASITICS=$(3) CORNERS=fast)
endef

# Clock tree and timing repair see both corners in one session.
$(TILE)/6_cts.odb: $(TILE)/5_place.odb flow/tile/cts.tcl flow/tile/timing.tcl $(TILE_COMMON)
	$(call tile_stage,flow/tile/cts.tcl,6_cts,IN_DB=$< OUT_DB=$@ CORNERS="slow fast")
	$(call count_removed,$@,6_cts)
	$(call tile_timing,6_cts,$@,placement)

$(TILE)/7_groute.odb: $(TILE)/6_cts.odb flow/tile/groute.tcl flow/common/layout_image.py $(TILE_COMMON)
	$(call tile_stage,flow/tile/groute.tcl,7_groute,IN_DB=$< OUT_DB=$@ CORNERS="slow fast")
	$(call count_removed,$@,7_groute)

$(TILE)/8_route.odb: $(TILE)/7_groute.odb flow/tile/route.tcl flow/tile/finish_route.tcl flow/common/antenna_rounds.tcl $(TILE_COMMON)
	$(call tile_stage,flow/tile/route.tcl,8_route,IN_DB=$< OUT_DB=$@)
	$(call count_removed,$@,8_route)

# Hold is repaired again on the routed tile's extracted wiring.
$(TILE)/8_route.spef: $(TILE)/8_route.odb flow/tile/extract.tcl flow/common/platform.tcl
	$(call tile_stage,flow/tile/extract.tcl,8_extract,IN_DB=$< OUT_SPEF=$@)

$(TILE)/8_hold.odb: $(TILE)/8_route.odb $(TILE)/8_route.spef flow/tile/hold.tcl flow/tile/finish_route.tcl flow/common/antenna_rounds.tcl $(TILE_COMMON)
	$(call tile_stage,flow/tile/hold.tcl,8_hold,IN_DB=$< SPEF=$(TILE)/8_route.spef OUT_DB=$@ CORNERS="slow fast")
	$(call count_removed,$@,8_hold)

$(TILE)/9_final.odb: $(TILE)/8_hold.odb flow/tile/final.tcl flow/tile/timing.tcl $(TILE_COMMON)
	$(call tile_stage,flow/tile/final.tcl,9_final,IN_DB=$< OUT_DB=$@)
	$(call count_removed,$@,9_final)
	$(call tile_timing,9_final,$@,extraction)

# Stream from the DEF with the kit's layer map, cell and SRAM layouts.
$(TILE)/9_final.gds: $(TILE)/9_final.odb flow/common/stream_gds.py
	@echo "xcor_tile: 9_gds"
	@start=$$(date +%s); \
	klayout -b -r flow/common/stream_gds.py -rd design=xcor_tile -rd in_def=$(TILE)/9_final.def \
		-rd tech=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt -rd map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
		-rd lefs="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
			$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(TILE_SRAM).lef" \
		-rd gds="$(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(TILE_SRAM).gds" \
		-rd out=$@.tmp > $(TILE)/logs/9_gds.log 2>&1; status=$$?; \
	touch $(TILE_REPORTS)/runtimes.csv; sed -i '/^9_gds,/d' $(TILE_REPORTS)/runtimes.csv; \
	echo "9_gds,$$(( $$(date +%s) - start ))" >> $(TILE_REPORTS)/runtimes.csv; \
	tail -n 4 $(TILE)/logs/9_gds.log; exit $$status
	mv $@.tmp $@

# Abstract views come from the routed tile once it exists, else from the placed
# one, so the chip can start early; each corner's Liberty is written in a session
# of its own.
TILE_ABSTRACT_DB = $(if $(wildcard $(TILE)/9_final.odb),$(TILE)/9_final.odb,$(TILE)/5_place.odb)

$(TILE)/xcor_tile.lef: $(TILE_ABSTRACT_DB) flow/tile/abstract.tcl $(TILE_COMMON)
	$(call tile_stage,flow/tile/abstract.tcl,10_abstract_lef,IN_DB=$< VIEW=lef OUT_VIEW=$@)

$(TILE)/xcor_tile_%.lib: $(TILE_ABSTRACT_DB) flow/tile/abstract.tcl $(TILE_COMMON)
	$(call tile_stage,flow/tile/abstract.tcl,10_abstract_$*,IN_DB=$< VIEW=lib CORNERS=$* OUT_VIEW=$@)

tile-clean:
	rm -rf $(TILE)

-include flow/chip.mk

# floorplan and scan target check
CHECK := flow/common/check_targets.tcl
CHECK_BUILD := build/targets
CHECK_OPENROAD = openroad -no_init -no_splash -threads 2 -exit
CHECK_CHIP := $(or $(CHIP_BUILD),build/xcor_chip)

.PHONY: tile-check chip-check chip-check-selftest check-selftest

# the tile stages read their settings
$(TILE)/2_floorplan.odb $(TILE)/5_place.odb $(TILE)/7_groute.odb: flow/tile/settings.tcl

# check one level: placed database, targets, log name, and the global route when it is newer
define check_level
	@mkdir -p $(CHECK_BUILD)
	@route=$(4); [ -f "$$route" ] && [ "$$route" -nt $(1) ] || route=; \
	IN_DB=$(1) TARGETS=$(2) GROUTE_DB=$$route $(CHECK_OPENROAD) $(CHECK) | tee $(CHECK_BUILD)/$(3).log
endef

tile-check: $(TILE)/5_place.odb $(CHECK) flow/common/chain_trace.tcl flow/tile/targets.tcl flow/tile/settings.tcl
	$(call check_level,$<,flow/tile/targets.tcl,tile_check,$(TILE)/7_groute.odb)

# The chip check reads the chip's placement, global route and routed database as
# they stand and never starts the chip flow. Each of them must exist, so the check
# fails rather than skips a stage that was not built.
# CHIP_CHECK_ROUTING_SCRIPTS names the scripts of a chip ECO whose routing layers are
# checked beside those of the chip flow.
CHIP_CHECK_PLACE_DB ?= $(CHECK_CHIP)/4_place.odb
CHIP_CHECK_GROUTE_DB ?= $(CHECK_CHIP)/8_groute.odb
CHIP_CHECK_FINAL_DB ?= $(CHECK_CHIP)/6_final.odb
CHIP_CHECK_ROUTING_SCRIPTS ?=
CHIP_CHECK_INPUTS = IN_DB=$(CHIP_CHECK_PLACE_DB) TARGETS=flow/chip/targets.tcl$(if $(CHIP_CHECK_ROUTING_SCRIPTS), ROUTING_SCRIPTS="$(CHIP_CHECK_ROUTING_SCRIPTS)")

chip-check: $(CHECK) flow/common/chain_trace.tcl flow/chip/targets.tcl
	@[ -f $(CHIP_CHECK_PLACE_DB) ] || { echo "chip-check: no chip placement at $(CHIP_CHECK_PLACE_DB)"; exit 1; }
	@mkdir -p $(CHECK_BUILD)
	$(CHIP_CHECK_INPUTS) GROUTE_DB=$(CHIP_CHECK_GROUTE_DB) FINAL_DB=$(CHIP_CHECK_FINAL_DB) \
		$(CHECK_OPENROAD) $(CHECK) | tee $(CHECK_BUILD)/chip_check.log

# run the chip check on a faulty input: name, global route, routed database, the target it must fail
define expect_chip_violation
	@echo "chip-check-selftest: $(1)"
	@log=$(CHECK_BUILD)/selftest_chip_$(1).log; \
	$(CHIP_CHECK_INPUTS) GROUTE_DB=$(2) FINAL_DB=$(3) $(CHECK_OPENROAD) $(CHECK) > $$log; status=$$?; \
	grep -E '^(FAIL $(4):|routed: (net|port) )' $$log | cut -c 1-160 | sed 's/^/  /'; \
	if [ $$status -eq 0 ]; then echo "chip-check-selftest: $(1) passed the check"; exit 1; fi; \
	if ! grep -q '^FAIL $(4):' $$log || ! grep -q '^check: .* violated' $$log; then \
		echo "chip-check-selftest: $(1) did not fail on $(4)"; tail -n 3 $$log; exit 1; fi
endef

chip-check-selftest: $(CHECK) flow/common/chain_trace.tcl flow/chip/targets.tcl tests/cases/targets/chip_faults.tcl
	@[ -f $(CHIP_CHECK_FINAL_DB) ] || { echo "chip-check-selftest: no routed chip at $(CHIP_CHECK_FINAL_DB)"; exit 1; }
	@mkdir -p $(CHECK_BUILD)
	@echo "chip-check-selftest: writing faulty copies of $(CHIP_CHECK_FINAL_DB)"
	@IN_DB=$(CHIP_CHECK_FINAL_DB) OUT_DIR=$(CHECK_BUILD) $(CHECK_OPENROAD) tests/cases/targets/chip_faults.tcl \
		| tee $(CHECK_BUILD)/selftest_chip_faults.log | sed 's/^/  /'
	$(call expect_chip_violation,wire_topmetal2,$(CHIP_CHECK_GROUTE_DB),$(CHECK_BUILD)/chip_wire_topmetal2.odb,routed)
	$(call expect_chip_violation,pin_off_pad,$(CHIP_CHECK_GROUTE_DB),$(CHECK_BUILD)/chip_pin_off_pad.odb,routed)
	$(call expect_chip_violation,final_missing,$(CHIP_CHECK_GROUTE_DB),$(CHECK_BUILD)/chip_no_final.odb,routed)
	$(call expect_chip_violation,groute_missing,$(CHECK_BUILD)/chip_no_groute.odb,$(CHIP_CHECK_FINAL_DB),routing)
	@echo "chip-check-selftest: the check failed on all 4 faulty inputs"

# run the check on a faulty input: name, database, targets, global route, the target it must fail
define expect_violation
	@echo "check-selftest: $(1)"
	@log=$(CHECK_BUILD)/selftest_$(1).log; \
	IN_DB=$(2) TARGETS=$(3) GROUTE_DB=$(4) $(CHECK_OPENROAD) $(CHECK) > $$log; status=$$?; \
	grep '^FAIL $(5):' $$log | cut -c 1-160 | sed 's/^/  /'; \
	if [ $$status -eq 0 ]; then echo "check-selftest: $(1) passed the check"; exit 1; fi; \
	if ! grep -q '^FAIL $(5):' $$log || ! grep -q '^check: .* violated' $$log; then \
		echo "check-selftest: $(1) did not fail on $(5)"; tail -n 3 $$log; exit 1; fi
endef

check-selftest: $(TILE)/5_place.odb $(CHECK) flow/common/chain_trace.tcl flow/tile/targets.tcl tests/cases/targets/tile_faults.tcl \
		tests/cases/targets/tile_low_window.tcl
	@mkdir -p $(CHECK_BUILD)
	@echo "check-selftest: writing faulty copies of $<"
	@IN_DB=$< OUT_DIR=$(CHECK_BUILD) $(CHECK_OPENROAD) tests/cases/targets/tile_faults.tcl > $(CHECK_BUILD)/selftest_faults.log
	$(call expect_violation,sram_r0,$(CHECK_BUILD)/tile_sram_r0.odb,flow/tile/targets.tcl,,macros)
	$(call expect_violation,pin_north,$(CHECK_BUILD)/tile_pin_north.odb,flow/tile/targets.tcl,,pins)
	$(call expect_violation,chain_broken,$(CHECK_BUILD)/tile_chain_broken.odb,flow/tile/targets.tcl,,chains)
	$(call expect_violation,chain_meta_end,$(CHECK_BUILD)/tile_chain_meta_end.odb,flow/tile/targets.tcl,,chains)
	$(call expect_violation,halo_cell,$(CHECK_BUILD)/tile_halo_cell.odb,flow/tile/targets.tcl,,keep-outs)
	$(call expect_violation,guide_topmetal1,$<,flow/tile/targets.tcl,$(CHECK_BUILD)/tile_guide_topmetal1.odb,routing)
	$(call expect_violation,low_window,$<,tests/cases/targets/tile_low_window.tcl,,utilization)
	$(call expect_violation,no_metal5_straps,$(CHECK_BUILD)/tile_no_metal5_straps.odb,flow/tile/targets.tcl,,grid)
	@echo "check-selftest: the check failed on all 8 faulty inputs"

include flow/ci.mk
include flow/sim.mk
include flow/scan.mk
include flow/sta.mk
include flow/bench.mk
include flow/links.mk
include flow/release.mk
include flow/antenna.mk
include flow/fill.mk
include flow/eco1.mk
