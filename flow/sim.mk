# Unit testbenches and four-state reset simulation

SIM_BUILD ?= build/sim
SIM_THREADS ?= 2

.PHONY: unit unit-selftest fourstate-tile fourstate-chip fourstate-selftest

# register block testbench
REGS_BENCH := tb/xcor_regs_tb.sv
REGS_SHORT_ARM := tests/cases/regs/xcor_regs_short_arm.v
REGS_VERILATOR = verilator --binary --timing -Wno-ZERODLY -j $(SIM_THREADS) --top-module xcor_regs_tb

# build the register testbench: folder, register block source
define regs_build
	@mkdir -p $(1)
	@echo "unit: building xcor_regs_tb with $(2)"
	@$(REGS_VERILATOR) -Mdir $(1) -o xcor_regs_tb $(REGS_BENCH) $(2) rtl/xcor_sync.v > $(1)/build.log 2>&1 \
		|| { tail -n 20 $(1)/build.log; exit 1; }
endef

# run the register testbench and keep its verdict and exit status: folder
define regs_run
	@echo "unit: running $(1)/xcor_regs_tb"
	@start=$$(date +%s); \
	timeout 60 $(1)/xcor_regs_tb > $(1)/run.log 2>&1; echo $$? > $(1)/status; \
	grep -v '^- ' $(1)/run.log | sed 's/^/  /'; \
	grep '^BENCH ' $(1)/run.log | tail -n 1 > $(1)/verdict; \
	echo "unit: xcor_regs_tb ran in $$(( $$(date +%s) - start )) s, exit status $$(cat $(1)/status)"
endef

$(SIM_BUILD)/regs/xcor_regs_tb: $(REGS_BENCH) rtl/xcor_regs.v rtl/xcor_sync.v
	$(call regs_build,$(SIM_BUILD)/regs,rtl/xcor_regs.v)

$(SIM_BUILD)/regs_short_arm/xcor_regs_tb: $(REGS_BENCH) $(REGS_SHORT_ARM) rtl/xcor_sync.v
	$(call regs_build,$(SIM_BUILD)/regs_short_arm,$(REGS_SHORT_ARM))

unit: $(SIM_BUILD)/regs/xcor_regs_tb
	$(call regs_run,$(SIM_BUILD)/regs)
	@grep -qx 'BENCH PASS' $(SIM_BUILD)/regs/verdict && grep -qx 0 $(SIM_BUILD)/regs/status \
		&& ! grep -q '^BENCH FAIL' $(SIM_BUILD)/regs/run.log || { echo "unit: xcor_regs_tb failed"; exit 1; }
	@echo "unit: xcor_regs_tb passed"

# The faulty register block arms as soon as it sees the SPI side idle.
unit-selftest: $(SIM_BUILD)/regs_short_arm/xcor_regs_tb
	$(call regs_run,$(SIM_BUILD)/regs_short_arm)
	@grep -q '^BENCH FAIL' $(SIM_BUILD)/regs_short_arm/verdict \
		|| { echo "unit-selftest: xcor_regs_tb did not fail on $(REGS_SHORT_ARM)"; exit 1; }
	@echo "unit-selftest: xcor_regs_tb failed on $(REGS_SHORT_ARM) as expected"

# four-state reset simulation
# The chip netlist is written from the chip database unless a netlist is given.
FOURSTATE = python3 flow/common/fourstate.py
FOURSTATE_BUILD ?= $(SIM_BUILD)/fourstate
FOURSTATE_TILE_NETLIST ?= build/xcor_tile/9_final.v
FOURSTATE_CHIP_DB ?= $(or $(CHIP_BUILD),build/xcor_chip)/10_fill.odb
FOURSTATE_CHIP_NETLIST ?=
FOURSTATE_CHIP_INPUT = $(if $(FOURSTATE_CHIP_NETLIST),--chip-netlist $(FOURSTATE_CHIP_NETLIST),--chip-db $(FOURSTATE_CHIP_DB))

# Flops whose reset pin the self-test ties off: they hold their value, so they stay unknown.
FOURSTATE_TILE_FAULT ?= rd_data[0]_reg
FOURSTATE_CHIP_FAULT ?= u_frame_timer.state[1]_reg

fourstate-tile:
	$(FOURSTATE) tile --tile-netlist $(FOURSTATE_TILE_NETLIST) --build $(FOURSTATE_BUILD)/tile

fourstate-chip:
	$(FOURSTATE) chip --tile-netlist $(FOURSTATE_TILE_NETLIST) $(FOURSTATE_CHIP_INPUT) --build $(FOURSTATE_BUILD)/chip

fourstate-selftest:
	$(FOURSTATE) tile --tile-netlist $(FOURSTATE_TILE_NETLIST) --build $(FOURSTATE_BUILD)/tile_fault \
		--tie-reset '$(FOURSTATE_TILE_FAULT)' --expect-fail
	$(FOURSTATE) chip --tile-netlist $(FOURSTATE_TILE_NETLIST) $(FOURSTATE_CHIP_INPUT) \
		--build $(FOURSTATE_BUILD)/chip_fault --tie-reset '$(FOURSTATE_CHIP_FAULT)' --expect-fail
	@echo "fourstate-selftest: both faulty netlists failed"
