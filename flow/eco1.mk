# Chip ECO 1: constant row select

ECO1 := build/xcor_chip_eco1
ECO1_PATCHES := eco/rtl.patch eco/model.patch eco/cases.patch eco/bench.patch
ECO1_BASE := rtl/xcor_crossbar.v model/xcor_chip_model.py model/cases_chip.py tb/xcor_chip_tb.sv

.PHONY: eco1-sources

eco1-sources: $(ECO1)/sources.done

# Patch a copy of the released sources and regenerate every chip case with the patched model
# A patch that does not apply exactly stops the build.
$(ECO1)/sources.done: $(ECO1_PATCHES) $(ECO1_BASE) $(wildcard rtl/*.v model/*.py)
	@echo "eco1: patching a copy of rtl, tb and model in $(ECO1)"
	@rm -rf $(ECO1)/rtl $(ECO1)/tb $(ECO1)/model $(ECO1)/tests $@
	@mkdir -p $(ECO1)/tests/cases/chip
	@cp -r rtl tb model $(ECO1)/
	@for patch in $(ECO1_PATCHES); do \
		patch --batch --forward --fuzz=0 --no-backup-if-mismatch -s -p1 -d $(ECO1) < $$patch \
			|| { echo "eco1: $$patch does not apply"; exit 1; }; \
		echo "eco1: applied $$patch"; \
	done
	@echo "eco1: regenerating the chip cases in $(ECO1)/tests/cases/chip"
	@python3 $(ECO1)/model/cases_chip.py > $(ECO1)/cases.log 2>&1 || { tail -n 5 $(ECO1)/cases.log; exit 1; }
	@tail -n 12 $(ECO1)/cases.log
	@touch $@

# The ECO's stages run on the routed chip, each saving a database.
ECO1_START := $(CHIP_BUILD)/6_final.odb
ECO1_RTL = $(filter-out $(ECO1)/rtl/xcor_tile%.v $(ECO1)/rtl/xcor_sram_256x32.v,$(wildcard $(ECO1)/rtl/*.v))
ECO1_ENV = $(CHIP_ENV) CHIP_BUILD=$(ECO1) REPORTS=$(ECO1)/reports
ECO1_OPENROAD = $(ECO1_ENV) $(CHIP_OPENROAD)
ECO1_DEPENDS = $(CHIP_DEPENDS) flow/eco1/common.tcl

.PHONY: eco1 eco1-synth eco1-edit eco1-place eco1-route eco1-repair eco1-antenna eco1-final eco1-gds eco1-views eco1-early

eco1: eco1-gds
eco1-synth: $(ECO1)/1_synth.v
eco1-edit: $(ECO1)/2_edit.odb
eco1-place: $(ECO1)/3_place.odb
eco1-route: $(ECO1)/4_route.odb
eco1-repair: $(ECO1)/6_repair_shift.odb
eco1-antenna: $(ECO1)/7_antenna.odb
eco1-final: $(ECO1)/6_final.odb
eco1-gds: $(ECO1)/6_final.gds $(ECO1)/reports/3_place_crossing.txt

# Run one ECO stage: name, command; records its run time
define eco1_stage
	@mkdir -p $(ECO1)/logs $(ECO1)/reports
	@echo "eco1: $(1)"
	@start=$$(date +%s); $(2); status=$$?; \
	touch $(ECO1)/reports/runtimes.csv; sed -i '/^$(1),/d' $(ECO1)/reports/runtimes.csv; \
	echo "$(1),$$(( $$(date +%s) - start ))" >> $(ECO1)/reports/runtimes.csv; exit $$status
endef

# Time a checkpoint in func and shift at each corner, one session a corner
define eco1_timing
	@for mode in func shift; do for corner in slow fast; do \
		log=$(ECO1)/logs/$(1)_timing_$${mode}_$${corner}.log; \
		$(ECO1_ENV) MODE=$$mode CORNERS=$$corner STAGE=$(1) IN_DB=$(2) PARASITICS=spef $(CHIP_OPENROAD) \
			-log $$log flow/chip/timing.tcl > /dev/null || exit 1; \
		grep -E '^timing $(1) ' $$log; \
	done; done
endef

# Slack of the changed paths in the chip and in the ECO's, one session a corner
.PHONY: eco1-changed-slack
eco1-changed-slack: $(CHIP_BUILD)/6_final.odb $(ECO1)/6_final.odb flow/eco1/changed_slack.tcl
	@rm -f $(ECO1)/reports/changed_slack.txt
	@for db in $(CHIP_BUILD)/6_final.odb $(ECO1)/6_final.odb; do \
		echo "$$db" >> $(ECO1)/reports/changed_slack.txt; \
		for corner in slow fast; do \
			$(CHIP_ENV) REPORTS=$(ECO1)/reports CORNERS=$$corner IN_DB=$$db OUT_REPORT=$(ECO1)/reports/changed_slack.txt \
				$(CHIP_OPENROAD) -log $(ECO1)/logs/changed_slack_$$corner.log flow/eco1/changed_slack.tcl > /dev/null || exit 1; \
		done; \
	done
	@cat $(ECO1)/reports/changed_slack.txt

# The GDS step below builds the ECO as the chip's build folder, which its rules then serve.
ifneq ($(abspath $(CHIP_BUILD)),$(abspath $(ECO1)))

# Resynthesize the patched RTL as the release was synthesized
$(ECO1)/1_synth.v: $(ECO1)/sources.done flow/common/synth.tcl $(CHIP_BLACKBOX_LIBS) $(CHIP_BUILD)/dont_use.txt
	$(call eco1_stage,1_synth,TOP=xcor_chip KEEP_REGISTERS=1 LIBERTY=$(CHIP_STD_LIB) DONT_USE=$(CHIP_BUILD)/dont_use.txt \
		BLACKBOX_LIBS="$(CHIP_BLACKBOX_LIBS)" RTL_FILES="$(ECO1_RTL)" CLOCK_PERIOD_PS=7500 \
		SYNTH_REPORTS=$(ECO1)/reports SYNTH_NETLIST=$@ TMPDIR=/tmp \
		yosys -q -l $(ECO1)/logs/1_synth.log -c flow/common/synth.tcl)
	python3 flow/common/count_removed.py $@ --removed $(CHIP_CELLS)/removed.txt \
		--stage eco1_synth --level xcor_chip --csv $(ECO1)/removed_cells.csv

# Find the new and changed registers and their fan-in cones
$(ECO1)/cones.json: $(ECO1)/1_synth.v $(CHIP_BUILD)/1_synth.v flow/eco1/cones.py
	python3 flow/eco1/cones.py $< --release $(CHIP_BUILD)/1_synth.v --liberty $(CHIP_STD_LIB) --out $@ \
		| tee $(ECO1)/logs/cones.log

$(ECO1)/2_edit.odb: $(ECO1)/cones.json $(ECO1_START) flow/eco1/edit.tcl flow/common/scan_chains.tcl \
		flow/common/chain_trace.tcl $(ECO1_DEPENDS)
	@rm -f $(ECO1)/removed_cells.csv.edit
	$(call eco1_stage,2_edit,START_DB=$(ECO1_START) CONES=$< OUT_DB=$@ \
		$(ECO1_OPENROAD) -log $(ECO1)/logs/2_edit.log flow/eco1/edit.tcl > /dev/null)
	@grep -E '^(eco:.*(cells added|new flops|chain|removed|over the)|count_removed:)' $(ECO1)/logs/2_edit.log

$(ECO1)/3_place.odb: $(ECO1)/2_edit.odb flow/eco1/place.tcl $(ECO1_DEPENDS)
	$(call eco1_stage,3_place,IN_DB=$< OUT_DB=$@ \
		$(ECO1_OPENROAD) -log $(ECO1)/logs/3_place.log flow/eco1/place.tcl > /dev/null)
	@grep -E '^(eco:|count_removed:)' $(ECO1)/logs/3_place.log

# The release nets that the router may lay again beside the touched ones, for the ECO's target
$(ECO1)/reports/3_place_crossing.txt: $(ECO1)/3_place.odb $(CHIP_BUILD)/6_final.def flow/eco1/crossing.py
	@rm -f $@
	openroad -python -exit flow/eco1/crossing.py --def $(CHIP_BUILD)/6_final.def --odb $< \
		--touched $(ECO1)/reports/3_place_nets.txt --out $@ > $(ECO1)/logs/3_place_crossing.log 2>&1 \
		|| { tail -n 5 $(ECO1)/logs/3_place_crossing.log; exit 1; }
	@grep -E '^crossing:' $(ECO1)/logs/3_place_crossing.log

$(ECO1)/4_route.odb: $(ECO1)/3_place.odb flow/eco1/route.tcl $(ECO1_DEPENDS)
	$(call eco1_stage,4_route,IN_DB=$< OUT_DB=$@ TOUCHED=$(ECO1)/reports/3_place_nets.txt STAGE=eco1_route \
		$(ECO1_OPENROAD) -log $(ECO1)/logs/4_route.log flow/eco1/route.tcl > /dev/null)
	@grep -E '^(route:|count_removed:)' $(ECO1)/logs/4_route.log
	$(call eco1_timing,4_route,$@)

# Setup, hold and design rules are repaired on the ECO's own nets, func first.
$(ECO1)/5_repair.odb: $(ECO1)/4_route.odb flow/eco1/repair.tcl flow/chip/eco_common.tcl $(ECO1_DEPENDS)
	$(call eco1_stage,5_repair,$(ECO1_ENV) CORNERS="slow fast" IN_DB=$< OUT_DB=$@ MODE=func STAGE=eco1_repair \
		TOUCHED=$(ECO1)/reports/3_place_nets.txt $(CHIP_OPENROAD) -log $(ECO1)/logs/5_repair.log flow/eco1/repair.tcl > /dev/null)
	@grep -E '^(repair:|eco:|route:|worst slack|count_removed:)|RSZ-00(32|40|59|60|62|64)' $(ECO1)/logs/5_repair.log
	$(call eco1_timing,5_repair,$@)

$(ECO1)/6_repair_shift.odb: $(ECO1)/5_repair.odb flow/eco1/repair.tcl flow/chip/eco_common.tcl $(CHIP_SHIFT_SDC) $(ECO1_DEPENDS)
	$(call eco1_stage,6_repair_shift,$(ECO1_ENV) CORNERS="slow fast" IN_DB=$< OUT_DB=$@ MODE=shift \
		STAGE=eco1_repair_shift TOUCHED=$(ECO1)/reports/eco1_repair_nets.txt \
		$(CHIP_OPENROAD) -log $(ECO1)/logs/6_repair_shift.log flow/eco1/repair.tcl > /dev/null)
	@grep -E '^(repair:|eco:|route:|worst slack|count_removed:)|RSZ-00(32|40|59|60|62|64)' $(ECO1)/logs/6_repair_shift.log
	$(call eco1_timing,6_repair_shift,$@)

$(ECO1)/7_antenna.odb: $(ECO1)/6_repair_shift.odb flow/eco1/antenna.tcl $(ECO1_DEPENDS)
	$(call eco1_stage,7_antenna,IN_DB=$< OUT_DB=$@ STAGE=eco1_antenna \
		$(ECO1_OPENROAD) -log $(ECO1)/logs/7_antenna.log flow/eco1/antenna.tcl > /dev/null)
	@grep -E '^(antenna:|eco:|count_removed:)' $(ECO1)/logs/7_antenna.log

# The chip's final step writes the database, DEF, netlist and SPEF from the ECO's fill.
$(ECO1)/10_fill.odb: $(ECO1)/7_antenna.odb flow/eco1/fill.tcl $(ECO1_DEPENDS)
	$(call eco1_stage,10_fill,IN_DB=$< OUT_DB=$@ \
		$(ECO1_OPENROAD) -log $(ECO1)/logs/10_fill.log flow/eco1/fill.tcl > /dev/null)
	@grep -E '^(fill:|count_removed:)' $(ECO1)/logs/10_fill.log

$(ECO1)/6_final.odb $(ECO1)/6_final.def $(ECO1)/6_final.v $(ECO1)/6_final.spef &: $(ECO1)/10_fill.odb flow/chip/final.tcl \
		flow/chip/timing.tcl $(ECO1_DEPENDS)
	$(call eco1_stage,6_final,$(ECO1_OPENROAD) -log $(ECO1)/logs/6_final.log flow/chip/final.tcl > /dev/null)
	@grep -E '^(band utilization:|count_removed:)' $(ECO1)/logs/6_final.log
	$(call eco1_timing,6_final,$(ECO1)/6_final.odb)

# The chip's GDS recipe streams the ECO's final DEF; its own final views count as made.
# The recipe's sessions read the cell list from the build folder that they are given.
# The old GDS goes first: the inner make takes the final views as old, so it would keep a
# GDS that is older than they are.
$(ECO1)/6_final.gds: $(ECO1)/6_final.odb $(ECO1)/6_final.def $(ECO1)/6_final.spef flow/common/stream_gds.py \
		flow/chip/activ_fill.py flow/chip/metal_fill.py $(CHIP_KEEPOUT_SCRIPTS) $(CHIP_SHIFT_SDC) $(CHIP_DEPENDS) \
		$(CHIP_TILE_VIEWS)/9_final.odb $(CHIP_TILE_VIEWS)/9_final.spef
	rm -f $@
	$(MAKE) --no-print-directory CHIP_BUILD=$(ECO1) -o $(ECO1)/6_final.odb -o $(ECO1)/6_final.def -o $(ECO1)/6_final.spef \
		$(ECO1)/dont_use.txt $(ECO1)/6_final.gds

endif
