# Flat chip timing, SPI clear arcs and supply drop over two levels

STA_BUILD ?= build/sta
STA_THREADS ?= 2
CHIP_NETLIST ?= build/xcor_chip/9_final.v
CHIP_SPEF ?= build/xcor_chip/9_final.spef
TILE_NETLIST ?= build/xcor_tile/9_final.v
TILE_SPEF ?= build/xcor_tile/9_final.spef
STA_SDC_func ?= sdc/xcor_chip.sdc
STA_SDC_shift ?= sdc/xcor_chip_shift.sdc

# Both SPEFs are nominal, and each session scales them to its corner.
# A chip database named here stands in for the chip's netlist and SPEF, with parasitics
# estimated from its global route (or placement), and every result is marked as an estimate.
CHIP_ESTIMATE_DB ?=
CHIP_ESTIMATE_TILE_LIB ?= $(dir $(TILE_NETLIST))xcor_tile_slow.lib

STA_ESTIMATE := $(if $(CHIP_ESTIMATE_DB),1)
STA_CHIP_NETLIST := $(if $(CHIP_ESTIMATE_DB),$(STA_BUILD)/estimate/chip.v,$(CHIP_NETLIST))
STA_CHIP_SPEF := $(if $(CHIP_ESTIMATE_DB),$(STA_BUILD)/estimate/chip.spef,$(CHIP_SPEF))
STA_SCRIPTS := flow/common/flat_timing.tcl flow/common/clear_arcs.tcl flow/common/spef_stitch.py

STA_ENV = CHIP_NETLIST=$(STA_CHIP_NETLIST) CHIP_SPEF=$(STA_CHIP_SPEF) TILE_NETLIST=$(TILE_NETLIST) \
	TILE_SPEF=$(TILE_SPEF) ESTIMATE=$(STA_ESTIMATE) TILE_INSTANCES="u_tile0 u_tile1 u_tile2 u_tile3" TILE_CLOCKS=clk \
	MACROS="RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist" \
	CLEAR_PORT=spi_cs_n CLEAR_CLOCK=spi_sck CLEAR_GROUPS="hold_addr hold_data hold_write request"
STA_RUN = sta -no_init -no_splash -threads $(STA_THREADS) -exit flow/common/flat_timing.tcl

# Run one session and show its result lines: check, mode, corner, SDC, output folder, extra environment
define sta_session
	mkdir -p $(5); start=$$(date +%s); \
	$(STA_ENV) $(6) CHECK=$(1) MODE=$(2) CORNER=$(3) SDC=$(4) OUT=$(5) $(STA_RUN) > $(5)/session.log 2>&1; \
	session=$$?; grep -E '^(flat timing|clear arcs)' $(5)/session.log | grep -vE '^(flat timing: (slack|clear_arcs),|clear arcs: )'; \
	echo "  ($(2) $(3): $$(( $$(date +%s) - start )) s, exit $$session, log $(5)/session.log)"
endef

# Run one session on a faulty input and require the failure named by a pattern
define sta_expect_failure
	@echo "$(1): $(2)"
	@$(call sta_session,$(3),$(4),$(5),$(6),$(STA_BUILD)/selftest/$(2),$(8)); \
	if [ $$session -eq 0 ]; then echo "$(1): $(2) passed the check"; exit 1; fi; \
	if ! grep -qE '$(7)' $(STA_BUILD)/selftest/$(2)/session.log; then \
		echo "$(1): $(2) did not fail with '$(7)'"; tail -n 3 $(STA_BUILD)/selftest/$(2)/session.log; exit 1; fi
endef

.PHONY: sta-inputs flat-timing flat-timing-selftest clear-arcs clear-arcs-selftest ir-sum ir-sum-selftest

# Write the estimated chip netlist and SPEF, or make sure the final ones exist
sta-inputs:
ifneq ($(CHIP_ESTIMATE_DB),)
	@mkdir -p $(STA_BUILD)/estimate
	@echo "sta: estimating chip parasitics from $(CHIP_ESTIMATE_DB)"
	@MACROS=RM_IHPSG13_2P_256x16_c2_bm_bist CORNERS=slow THREADS=$(STA_THREADS) IN_DB=$(CHIP_ESTIMATE_DB) \
		EXTRA_LIBS="$(wildcard $(CHIP_ESTIMATE_TILE_LIB)) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib" \
		OUT_NETLIST=$(STA_CHIP_NETLIST) OUT_SPEF=$(STA_CHIP_SPEF) \
		openroad -no_init -no_splash -threads $(STA_THREADS) -exit -log $(STA_BUILD)/estimate/estimate.log \
		flow/common/chip_estimate.tcl > /dev/null
	@tail -n 1 $(STA_BUILD)/estimate/estimate.log
else
	@missing=; for file in $(CHIP_NETLIST) $(CHIP_SPEF) $(TILE_NETLIST) $(TILE_SPEF); do \
		[ -f $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "sta: missing$$missing (set CHIP_ESTIMATE_DB for an estimate)"; exit 1; fi
endif

# Flat timing in every mode at both corners, one session each
flat-timing: sta-inputs $(STA_SCRIPTS)
	@failed=0; for mode in func shift; do \
		sdc=$$( [ $$mode = func ] && echo $(STA_SDC_func) || echo $(STA_SDC_shift) ); \
		for corner in slow fast; do \
			$(call sta_session,slack,$$mode,$$corner,$$sdc,$(STA_BUILD)/flat_timing/$${mode}_$$corner); \
			[ $$session -eq 0 ] || failed=$$((failed + 1)); \
		done; \
	done; \
	{ echo "mode,corner,setup_wns_ns,setup_tns_ns,hold_wns_ns,hold_tns_ns,boundary_setup_in_ns,boundary_setup_out_ns,boundary_hold_in_ns,boundary_hold_out_ns,parasitics,loaded_unannotated,partly_annotated"; \
	  cat $(STA_BUILD)/flat_timing/*_*/summary.csv 2>/dev/null; } > $(STA_BUILD)/flat_timing/summary.csv; \
	column -t -s, $(STA_BUILD)/flat_timing/summary.csv; \
	if [ $$failed -gt 0 ]; then echo "flat-timing: $$failed of 4 sessions failed"; exit 1; fi; \
	echo "flat-timing: 4 sessions passed$(if $(STA_ESTIMATE), (chip parasitics estimated: not a sign-off result))"

STA_TIGHT_FAILURE := ^flat timing func slow: .*FAIL \(setup
STA_DERATE_FAILURE := ^flat timing: ERROR: the constraints derate early
STA_SPEF_FAILURE := ^flat timing: ERROR: cannot read .*no_chip.spef
STA_CELL_FAILURE := ^flat timing: ERROR: no timing view for sg13g2_unknown_cell
STA_SCALE_FAILURE = ^flat timing: ERROR: .* has the capacitance unit $(1) PF, not the nominal 1 PF
STA_NO_SPEF := CHIP_SPEF=$(STA_BUILD)/selftest/no_chip.spef ESTIMATE=
STA_UNKNOWN_CELL := CHIP_NETLIST=$(STA_BUILD)/selftest/unknown_cell.v
STA_SLOW_CHIP := CHIP_SPEF=$(STA_BUILD)/selftest/chip_slow_scale.spef
STA_FAST_TILE := TILE_SPEF=$(STA_BUILD)/selftest/tile_fast_scale.spef

# The netlist case adds a cell that no Liberty holds to a copy of the chip netlist. The
# scale cases give the fast session a chip SPEF at the slow corner's scale, and the slow
# session a tile SPEF at the fast corner's.
flat-timing-selftest: sta-inputs $(STA_SCRIPTS) tests/cases/flat_timing/tight_clock.sdc tests/cases/flat_timing/no_derate.sdc
	$(call sta_expect_failure,flat-timing-selftest,tight_clock,slack,func,slow,tests/cases/flat_timing/tight_clock.sdc,$(STA_TIGHT_FAILURE))
	$(call sta_expect_failure,flat-timing-selftest,no_derate,slack,func,slow,tests/cases/flat_timing/no_derate.sdc,$(STA_DERATE_FAILURE))
	$(call sta_expect_failure,flat-timing-selftest,no_chip_spef,slack,func,slow,$(STA_SDC_func),$(STA_SPEF_FAILURE),$(STA_NO_SPEF))
	@mkdir -p $(STA_BUILD)/selftest
	@sed '/^endmodule/i\ sg13g2_unknown_cell u_unknown_cell (.A(spi_cs_n));' $(STA_CHIP_NETLIST) \
		> $(STA_BUILD)/selftest/unknown_cell.v
	$(call sta_expect_failure,flat-timing-selftest,unknown_cell,slack,func,slow,$(STA_SDC_func),$(STA_CELL_FAILURE),$(STA_UNKNOWN_CELL))
	@sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT 1.12 PF/' $(STA_CHIP_SPEF) > $(STA_BUILD)/selftest/chip_slow_scale.spef
	$(call sta_expect_failure,flat-timing-selftest,chip_slow_scale_fast,slack,func,fast,$(STA_SDC_func),$(call STA_SCALE_FAILURE,1.12),$(STA_SLOW_CHIP))
	@sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT 0.88 PF/' $(TILE_SPEF) > $(STA_BUILD)/selftest/tile_fast_scale.spef
	$(call sta_expect_failure,flat-timing-selftest,tile_fast_scale_slow,slack,func,slow,$(STA_SDC_func),$(call STA_SCALE_FAILURE,0.88),$(STA_FAST_TILE))
	@echo "flat-timing-selftest: the check failed on all 6 faulty inputs"

# Hold from spi_cs_n through the registers it clears, with clear arcs enabled
clear-arcs: sta-inputs $(STA_SCRIPTS)
	@failed=0; for corner in slow fast; do \
		$(call sta_session,clear_arcs,func,$$corner,$(STA_SDC_func),$(STA_BUILD)/clear_arcs/$$corner); \
		[ $$session -eq 0 ] || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -gt 0 ]; then echo "clear-arcs: $$failed of 2 corners failed"; exit 1; fi; \
	echo "clear-arcs: both corners passed$(if $(STA_ESTIMATE), (chip parasitics estimated: not a sign-off result))"

STA_EARLY_FAILURE := ^clear arcs fast: .*FAIL \(.* ns

clear-arcs-selftest: sta-inputs $(STA_SCRIPTS) tests/cases/flat_timing/spi_cs_early.sdc
	$(call sta_expect_failure,clear-arcs-selftest,spi_cs_early,clear_arcs,func,fast,tests/cases/flat_timing/spi_cs_early.sdc,$(STA_EARLY_FAILURE))
	@echo "clear-arcs-selftest: the check failed on the faulty input"

# Static drop of each rail over the tile and the chip
IR_TILE_RUN ?= build/signoff/xcor_tile
IR_CHIP_RUN ?= build/signoff/xcor_chip
IR_SUM = python3 flow/common/ir_sum.py --supply 1.2 --limit-pct 3

ir-sum: flow/common/ir_sum.py
	@mkdir -p $(STA_BUILD)
	$(IR_SUM) --tile-run $(IR_TILE_RUN) --chip-run $(IR_CHIP_RUN) --out $(STA_BUILD)/ir_sum.rpt

# Run the sum on a faulty input and require the failure named by a pattern
define ir_expect_failure
	@echo "ir-sum-selftest: $(1)"
	@$(IR_SUM) --tile-run $(2) --chip-run $(3) > $(STA_BUILD)/selftest/ir_$(1).log; status=$$?; \
	sed 's/^/  /' $(STA_BUILD)/selftest/ir_$(1).log; \
	if [ $$status -eq 0 ]; then echo "ir-sum-selftest: $(1) passed the check"; exit 1; fi; \
	if ! grep -qE '$(4)' $(STA_BUILD)/selftest/ir_$(1).log; then echo "ir-sum-selftest: $(1) did not fail with '$(4)'"; exit 1; fi
endef

IR_HIGH_FAILURE := ^ir_sum: FAIL \(VDD over
IR_MISSING_FAILURE := ^ir_sum: ERROR: no run folder
IR_TILE_FAILURE := ^ir_sum: ERROR: .* has no VDD pin of an instance

# The tile's own run given as the chip's has no tile pins to read.
ir-sum-selftest: flow/common/ir_sum.py
	@mkdir -p $(STA_BUILD)/selftest
	$(call ir_expect_failure,high_drop,$(IR_TILE_RUN),tests/cases/ir_sum/chip_high_drop,$(IR_HIGH_FAILURE))
	$(call ir_expect_failure,no_chip_run,$(IR_TILE_RUN),$(STA_BUILD)/selftest/no_chip_run,$(IR_MISSING_FAILURE))
	$(call ir_expect_failure,tile_as_chip,$(IR_TILE_RUN),$(IR_TILE_RUN),$(IR_TILE_FAILURE))
	@echo "ir-sum-selftest: the check failed on all 3 faulty inputs"
