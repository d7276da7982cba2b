# Scan shift and reader-to-count latency checks

SCAN_BUILD ?= build/scan_shift
SCAN_THREADS ?= 3
SCAN_SEEDS ?= 1 2
TILE_NETLIST ?= build/xcor_tile/9_final.v
CHIP_NETLIST ?= build/xcor_chip/9_final.v
TILE_SCAN_REPORT ?= $(dir $(TILE_NETLIST))reports/5_scan_chains.txt
CHIP_SCAN_REPORT ?= $(dir $(CHIP_NETLIST))reports/4_scan_chains.txt

# A netlist without a stitcher report beside it is traced without comparing chain lengths,
# unless SCAN_REPORTS_REQUIRED is set; then a missing report fails the trace.
SCAN_REPORTS_REQUIRED ?=
scan_report = $(if $(or $(SCAN_REPORTS_REQUIRED),$(wildcard $(2))),$(1) $(2))

SCAN_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SCAN_STD_LIB ?= $(SCAN_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_PAD_LIB ?= $(SCAN_PLATFORM)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
SCAN_PAD_VERILOG ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
SCAN_MACROS ?= RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
SCAN_MACRO_LIBS ?= $(foreach macro,$(SCAN_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

SCAN_CELL_ARGS = --liberty $(SCAN_STD_LIB) --pad-liberty $(SCAN_PAD_LIB) $(foreach lib,$(SCAN_MACRO_LIBS),--macro-liberty $(lib)) \
	--verilog-lib $(SCAN_PAD_VERILOG) --verilog-lib tb/scan_shift/bondpad_70x70.v
SCAN_TRACE = python3 flow/common/scan_shift_trace.py $(SCAN_CELL_ARGS)
SCAN_MODELS = $(SCAN_BUILD)/models/cells.v $(SCAN_BUILD)/models/blackboxes.v tb/scan_shift/sg13g2_slgcp_1.v \
	tb/scan_shift/bondpad_70x70.v

# Verilator's dataflow optimizer is turned off, because it took more than half of the chip
# model's build time and gains nothing over a few thousand shift cycles.
SCAN_VERILATOR = verilator --binary --timing -j $(SCAN_THREADS) --build-jobs $(SCAN_THREADS) -fno-dfg \
	-Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --x-initial unique --x-assign unique

.PHONY: scan-shift-tile scan-shift-chip scan-shift-tile-trace scan-shift-chip-trace scan-shift-selftest \
	scan-shift-chip-netlist latency-check latency-selftest FORCE

# Build the cell models from the kit's Liberty
$(SCAN_BUILD)/models/cells.v $(SCAN_BUILD)/models/blackboxes.v &: flow/common/scan_shift_models.tcl \
		$(SCAN_STD_LIB) $(SCAN_PAD_LIB) $(SCAN_MACRO_LIBS)
	@mkdir -p $(SCAN_BUILD)/models
	STD_LIBERTY=$(SCAN_STD_LIB) PAD_LIBERTY=$(SCAN_PAD_LIB) PAD_VERILOG=$(SCAN_PAD_VERILOG) \
		MACRO_LIBERTY="$(SCAN_MACRO_LIBS)" OUT_DIR=$(SCAN_BUILD)/models TMPDIR=/tmp \
		yosys -q -l $(SCAN_BUILD)/models/yosys.log -c flow/common/scan_shift_models.tcl

# Record the contents of a level's inputs: level, files
# A new netlist path or file then rebuilds the level's model, an unchanged one does not.
define scan_inputs
	@mkdir -p $(SCAN_BUILD)/$(1)
	@for file in $(2); do [ -f $$file ] || { echo "scan-shift-$(1): FAIL no file $$file"; exit 1; }; done
	@md5sum $(2) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

# Trace the chains and write their lengths for the bench: level, arguments
define scan_trace
	@mkdir -p $(SCAN_BUILD)/$(1)
	@echo "scan-shift-$(1): tracing the chains"
	@set -o pipefail; $(SCAN_TRACE) --level $(1) --top xcor_$(1) $(2) --json $(SCAN_BUILD)/$(1)/netlist.json \
		--plusargs $(SCAN_BUILD)/$(1)/chains.args | tee $(SCAN_BUILD)/$(1)/trace.log
endef

# Build a bench model: folder, testbench top, netlists, log
define scan_verilate
	@echo "scan-shift: verilating $(1)"
	@start=$$(date +%s); rm -rf $(SCAN_BUILD)/$(1); \
	$(SCAN_VERILATOR) --top-module $(2) -Mdir $(SCAN_BUILD)/$(1) $(SCAN_MODELS) $(3) \
		tb/scan_shift/scan_shift_driver.sv tb/scan_shift/$(2).sv > $(4) 2>&1; status=$$?; \
	echo "scan-shift: verilated $(1) in $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] || { grep -m 5 '%Error' $(4); echo "scan-shift: FAIL verilator, see $(4)"; exit 1; }
endef

# Shift with every seed: model, chain lengths, log prefix
define scan_run
	@for seed in $(SCAN_SEEDS); do \
		echo "scan-shift: shifting with seed $$seed"; \
		$(1) $$(cat $(2)) +seed=$$seed +verilator+rand+reset+2 +verilator+seed+$$seed +verilator+quiet \
			> $(3)_$$seed.log 2>&1; status=$$?; \
		grep -E '^(scan_shift: chain|BENCH)' $(3)_$$seed.log; \
		[ $$status -eq 0 ] && [ "$$(grep '^BENCH' $(3)_$$seed.log)" = "BENCH PASS" ] || exit 1; \
	done
endef

# Tile
$(SCAN_BUILD)/tile/inputs.md5: $(SCAN_MODELS) FORCE
	$(call scan_inputs,tile,$(TILE_NETLIST) $(SCAN_MODELS))

$(SCAN_BUILD)/tile/obj/Vscan_shift_tile_tb: $(SCAN_BUILD)/tile/inputs.md5 tb/scan_shift/scan_shift_driver.sv \
		tb/scan_shift/scan_shift_tile_tb.sv
	$(call scan_verilate,tile/obj,scan_shift_tile_tb,$(TILE_NETLIST),$(SCAN_BUILD)/tile/verilator.log)

scan-shift-tile-trace:
	$(call scan_trace,tile,--netlist $(TILE_NETLIST) $(call scan_report,--report,$(TILE_SCAN_REPORT)))

scan-shift-tile: scan-shift-tile-trace $(SCAN_BUILD)/tile/obj/Vscan_shift_tile_tb
	$(call scan_run,$(SCAN_BUILD)/tile/obj/Vscan_shift_tile_tb,$(SCAN_BUILD)/tile/chains.args,$(SCAN_BUILD)/tile/shift)
	@echo "scan-shift-tile: pass"

# Chip, with every tile bound to the tile netlist
$(SCAN_BUILD)/chip/inputs.md5: $(SCAN_MODELS) FORCE
	$(call scan_inputs,chip,$(TILE_NETLIST) $(CHIP_NETLIST) $(SCAN_MODELS))

$(SCAN_BUILD)/chip/obj/Vscan_shift_chip_tb: $(SCAN_BUILD)/chip/inputs.md5 tb/scan_shift/scan_shift_driver.sv \
		tb/scan_shift/scan_shift_chip_tb.sv
	$(call scan_verilate,chip/obj,scan_shift_chip_tb,$(TILE_NETLIST) $(CHIP_NETLIST),$(SCAN_BUILD)/chip/verilator.log)

scan-shift-chip-trace:
	$(call scan_trace,chip,--netlist $(TILE_NETLIST) --netlist $(CHIP_NETLIST) \
		$(call scan_report,--report,$(CHIP_SCAN_REPORT)) \
		$(call scan_report,--tile-report,$(TILE_SCAN_REPORT)))

scan-shift-chip: scan-shift-chip-trace $(SCAN_BUILD)/chip/obj/Vscan_shift_chip_tb
	$(call scan_run,$(SCAN_BUILD)/chip/obj/Vscan_shift_chip_tb,$(SCAN_BUILD)/chip/chains.args,$(SCAN_BUILD)/chip/shift)
	@echo "scan-shift-chip: pass"

# Write a chip netlist from a database, for a run that stops before its final netlist
SCAN_CHIP_DB ?= $(or $(CHIP_BUILD),build/xcor_chip)/7_repair.odb

scan-shift-chip-netlist:
	@mkdir -p $(SCAN_BUILD)/chip
	IN_DB=$(SCAN_CHIP_DB) OUT_NETLIST=$(SCAN_BUILD)/chip/xcor_chip.v openroad -no_init -no_splash -threads 1 \
		-exit -log $(SCAN_BUILD)/chip/netlist.log flow/common/scan_shift_write_netlist.tcl > /dev/null
	@echo "scan-shift-chip-netlist: $(SCAN_BUILD)/chip/xcor_chip.v from $(SCAN_CHIP_DB)"

# Run the trace and the bench on edited tile netlists
# The bench takes the lengths of the intact netlist, so that it does not follow a fault.
SCAN_EDITS := $(SCAN_BUILD)/selftest

# Trace and shift one edited netlist, keeping both exit codes: name
define scan_edited
	@echo "scan-shift-selftest: $(1)"
	@$(SCAN_TRACE) --level tile --top xcor_tile --netlist $(SCAN_EDITS)/$(1).v --json $(SCAN_EDITS)/$(1).json \
		--plusargs $(SCAN_EDITS)/$(1).args > $(SCAN_EDITS)/$(1)_trace.log; \
	echo $$? > $(SCAN_EDITS)/$(1)_trace.status; \
	grep -E '^scan_shift: (chain|.*on none|FAIL)' $(SCAN_EDITS)/$(1)_trace.log | cut -c 1-200 | sed 's/^/  /'
	$(call scan_verilate,selftest/$(1)_obj,scan_shift_tile_tb,$(SCAN_EDITS)/$(1).v,$(SCAN_EDITS)/$(1)_verilator.log)
	@$(SCAN_EDITS)/$(1)_obj/Vscan_shift_tile_tb $$(cat $(SCAN_BUILD)/tile/chains.args) +seed=1 \
		+verilator+rand+reset+2 +verilator+seed+1 +verilator+quiet > $(SCAN_EDITS)/$(1)_shift.log 2>&1; \
	echo $$? > $(SCAN_EDITS)/$(1)_shift.status; \
	grep -E '^(scan_shift: chain|BENCH)' $(SCAN_EDITS)/$(1)_shift.log | cut -c 1-200 | sed 's/^/  /'
endef

# Expect both to fail with their own verdict: name
define scan_expect_failure
	$(call scan_edited,$(1))
	@if [ "$$(cat $(SCAN_EDITS)/$(1)_trace.status)" = 0 ]; then echo "scan-shift-selftest: the trace passed $(1)"; exit 1; fi
	@grep -q '^scan_shift: FAIL trace' $(SCAN_EDITS)/$(1)_trace.log || \
		{ echo "scan-shift-selftest: the trace did not reach its verdict on $(1)"; exit 1; }
	@if [ "$$(cat $(SCAN_EDITS)/$(1)_shift.status)" = 0 ]; then echo "scan-shift-selftest: the bench passed $(1)"; exit 1; fi
	@grep -q '^BENCH FAIL [0-9]* of [0-9]* chains' $(SCAN_EDITS)/$(1)_shift.log || \
		{ echo "scan-shift-selftest: the bench did not reach its verdict on $(1)"; exit 1; }
endef

# A falling-edge flop in a chain adds no shift cycle, so the retimed copy must pass with the intact lengths.
scan-shift-selftest: scan-shift-tile-trace $(SCAN_MODELS) tests/cases/scan_shift/edit_chains.py
	@mkdir -p $(SCAN_EDITS)
	python3 tests/cases/scan_shift/edit_chains.py $(TILE_NETLIST) --swapped $(SCAN_EDITS)/swapped.v \
		--broken $(SCAN_EDITS)/broken.v --retimed $(SCAN_EDITS)/retimed.v
	$(call scan_expect_failure,swapped)
	$(call scan_expect_failure,broken)
	$(call scan_edited,retimed)
	@[ "$$(cat $(SCAN_EDITS)/retimed_trace.status)" = 0 ] && grep -q 'retiming flops 1, falling edge 1' \
		$(SCAN_EDITS)/retimed_trace.log && [ "$$(cat $(SCAN_EDITS)/retimed_shift.status)" = 0 ] || \
		{ echo "scan-shift-selftest: the retimed netlist did not pass"; exit 1; }
	@cmp -s $(SCAN_EDITS)/retimed.args $(SCAN_BUILD)/tile/chains.args || \
		{ echo "scan-shift-selftest: the falling-edge flop changed the shift cycles"; exit 1; }
	@echo "scan-shift-selftest: the trace and the bench failed on both faulty netlists and passed the retimed one"

# Reader-to-count latency on the synthesized chip with its tiles
LATENCY_CHIP_NETLIST ?= $(or $(CHIP_BUILD),build/xcor_chip)/1_synth.v
LATENCY_TILE_NETLIST ?= $(TILE_NETLIST)
LATENCY_BUILD ?= $(SCAN_BUILD)/latency
LATENCY_ARGS ?=
LATENCY_CHECK = python3 flow/common/latency_check.py $(SCAN_CELL_ARGS) $(LATENCY_ARGS)

latency-check:
	@mkdir -p $(LATENCY_BUILD)
	@set -o pipefail; $(LATENCY_CHECK) --netlist $(LATENCY_TILE_NETLIST) --netlist $(LATENCY_CHIP_NETLIST) \
		--json $(LATENCY_BUILD)/netlist.json --table $(LATENCY_BUILD)/readers.txt | tee $(LATENCY_BUILD)/check.log

# Check a netlist with one register stage more or less: name, edit, failure, its number of
# R lines, and the netlist edited (chip, or tile for the tiles' netlist)
latency_edited = $(if $(filter tile,$(5)),$(LATENCY_TILE_NETLIST),$(LATENCY_CHIP_NETLIST))
latency_netlists = $(if $(filter tile,$(5)),$(LATENCY_BUILD)/$(1).v $(LATENCY_CHIP_NETLIST),$(LATENCY_TILE_NETLIST) $(LATENCY_BUILD)/$(1).v)
define latency_expect_failure
	@echo "latency-selftest: $(1)"
	@python3 tests/cases/latency/edit_stage.py $(call latency_edited,$(1),$(2),$(3),$(4),$(5)) $(LATENCY_BUILD)/$(1).v $(2)
	@$(LATENCY_CHECK) $(addprefix --netlist ,$(call latency_netlists,$(1),$(2),$(3),$(4),$(5))) \
		--json $(LATENCY_BUILD)/$(1).json --table $(LATENCY_BUILD)/$(1)_readers.txt > $(LATENCY_BUILD)/$(1).log; \
	status=$$?; grep -E '^latency: +[0-9]|FAIL' $(LATENCY_BUILD)/$(1).log | head -n 14 | cut -c 1-160 | sed 's/^/  /'; \
	if [ $$status -eq 0 ]; then echo "latency-selftest: the check passed $(1)"; exit 1; fi; \
	if [ "$$(grep -c '^latency: FAIL R ' $(LATENCY_BUILD)/$(1).log)" != $(4) ] || \
		[ "$$(grep -c '^latency: FAIL $(3)' $(LATENCY_BUILD)/$(1).log)" != $(4) ]; then \
		echo "latency-selftest: the check did not fail $(4) R registers on $(1) with: $(3)"; exit 1; fi
endef

# The extra stage follows receiver 13 (bank 1, tap 5), lane Q. Without X for row 20 of the
# crossbar, every R reaches the C registers of that row in tile 1 one cycle early. The
# enable stage delays one prescaler's low-half gate in every tile, so the R registers
# behind that gate's agreement reach its flops at depth 6 as well.
LATENCY_EXTRA_REGISTER ?= u_delay.g_bank[1].u_bank.g_tap[5].u_tap.sample_q_reg
LATENCY_BYPASS_REGISTER ?= u_crossbar.row_x[20]_reg
LATENCY_ENABLE_GATE ?= g_column[0].u_column.g_pair[0].u_pair.u_cell0.u_prescale_ii.u_low_gate.u_cell

latency-selftest: tests/cases/latency/edit_stage.py
	@mkdir -p $(LATENCY_BUILD)
	$(call latency_expect_failure,extra_stage,--extra '$(LATENCY_EXTRA_REGISTER)',R receiver 13 Q reaches C at depth 6$$,1)
	$(call latency_expect_failure,bypass,--bypass '$(LATENCY_BYPASS_REGISTER)',R receiver [0-9]* [IQ] reaches C at depth 4.5$$,64)
	$(call latency_expect_failure,enable_stage,--extra-enable '$(LATENCY_ENABLE_GATE)',R receiver [0-9]* [IQ] reaches C at depth 5.6$$,64,tile)
	@echo "latency-selftest: the check failed on all three edited netlists"
