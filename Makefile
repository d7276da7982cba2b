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
	DONT_USE=$(CELLS)/dont_use.txt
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

.PHONY: all cells tile tile-ci tile-synth tile-floorplan tile-scan tile-pdn tile-place tile-groute \
	tile-abstract tile-clean

all: tile

cells: $(CELLS)/dont_use.txt

$(CELLS)/dont_use.txt $(CELLS)/removed.txt $(CELLS)/approved.txt &: flow/common/cell_list.py $(CELL_LIBERTY)
	python3 flow/common/cell_list.py $(CELL_LIBERTY) --out $(CELLS)

tile: tile-groute tile-abstract
tile-ci: tile-place
tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-scan: $(TILE)/3_scan.odb
tile-pdn: $(TILE)/4_pdn.odb
tile-place: $(TILE)/5_place.odb
tile-groute: $(TILE)/6_groute.odb
tile-abstract: $(TILE)/xcor_tile.lef $(TILE)/xcor_tile_slow.lib $(TILE)/xcor_tile_fast.lib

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

$(TILE)/2_floorplan.odb: $(TILE)/1_synth.v flow/tile/floorplan.tcl $(TILE_COMMON)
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

$(TILE)/6_groute.odb: $(TILE)/5_place.odb flow/tile/groute.tcl flow/common/layout_image.py $(TILE_COMMON)
	$(call tile_stage,flow/tile/groute.tcl,6_groute,IN_DB=$< OUT_DB=$@)
	$(call count_removed,$@,6_groute)

# Abstract views come from the placed tile, so the chip can start before the tile
# is routed; each corner's Liberty is written in a session of its own.
$(TILE)/xcor_tile.lef: $(TILE)/5_place.odb flow/tile/abstract.tcl $(TILE_COMMON)
	$(call tile_stage,flow/tile/abstract.tcl,7_abstract_lef,IN_DB=$< VIEW=lef OUT_VIEW=$@)

$(TILE)/xcor_tile_%.lib: $(TILE)/5_place.odb flow/tile/abstract.tcl $(TILE_COMMON)
	$(call tile_stage,flow/tile/abstract.tcl,7_abstract_$*,IN_DB=$< VIEW=lib CORNERS=$* OUT_VIEW=$@)

tile-clean:
	rm -rf $(TILE)

-include flow/chip.mk
