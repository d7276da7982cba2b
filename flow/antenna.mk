# Antenna check without late diodes

ANTENNA_GDS ?= build/xcor_chip/6_final.gds
ANTENNA_TOP ?= xcor_chip
ANTENNA_BUILD ?= build/antenna
ANTENNA_THREADS ?= 2
ANTENNA_KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK := $(ANTENNA_BUILD)/strict.drc
ANTENNA_CHECK := flow/common/antenna_strict.py
ANTENNA_FAULT := tests/cases/antenna/draw_gate.py

.PHONY: antenna-strict antenna-strict-selftest

# The kit's deck takes a net as protected when a diode joins it on any layer, and then
# allows a ratio of 20000. This copy evaluates each layer with only the layers below it
# joined, counts the ratios of the layers where the net has no diode yet, and holds every
# net to the limit without a diode.
$(ANTENNA_DECK): $(ANTENNA_KIT_DECKS)/antenna.drc flow/antenna.mk
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT_DECKS)'|" $< > $@
	@for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var}) / area' \
			"script_dir = '$(ANTENNA_KIT_DECKS)'"; do \
		count=$$(grep -cF "$$edit" $@); \
		[ "$$count" -eq 1 ] || { echo "antenna: the kit's deck has changed, '$$edit' found $$count times in $@"; exit 1; }; \
	done

# Run the deck and apply the margin: GDS, top cell, output folder
# Every path is absolute because KLayout resolves a relative report path from the deck's
# folder, and it exits with 0 when the deck fails, which leaves the log as the only sign.
define antenna_run
	mkdir -p $(3); rm -f $(3)/antenna.lyrdb $(3)/antenna.log; start=$$(date +%s); \
	klayout -b -r $(abspath $(ANTENNA_DECK)) -rd input=$(abspath $(1)) -rd topcell=$(2) \
		-rd report=$(abspath $(3))/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) > $(3)/antenna.log 2>&1; \
	deck=$$?; echo "klayout: $$(( $$(date +%s) - start )) s, exit $$deck, log $(3)/antenna.log"; \
	$(PYTHON_EXE) $(ANTENNA_CHECK) $(3)/antenna.lyrdb --log $(3)/antenna.log > $(3)/antenna.txt 2>&1; status=$$?; \
	cat $(3)/antenna.txt; [ $$deck -eq 0 ] && exit $$status || exit 1
endef

antenna-strict: $(ANTENNA_DECK) $(ANTENNA_CHECK)
	@[ -f $(ANTENNA_GDS) ] || { echo "antenna-strict: no GDS at $(ANTENNA_GDS)"; exit 1; }
	@echo "antenna-strict: $(ANTENNA_TOP) in $(ANTENNA_GDS)"
	@$(call antenna_run,$(ANTENNA_GDS),$(ANTENNA_TOP),$(ANTENNA_BUILD)/$(ANTENNA_TOP))

# Run one variant of the test gate and require a result: variant, expected exit, expected line
define antenna_expect
	@echo "antenna-strict-selftest: $(1)"
	@mkdir -p $(ANTENNA_BUILD)/selftest/$(1)
	@$(PYTHON_EXE) $(ANTENNA_FAULT) $(ANTENNA_BUILD)/selftest/$(1)/$(1).gds --variant $(1) | sed 's/^/  /'
	@( $(call antenna_run,$(ANTENNA_BUILD)/selftest/$(1)/$(1).gds,antenna_gate,$(ANTENNA_BUILD)/selftest/$(1)) ) \
		| sed 's/^/  /'; status=$${PIPESTATUS[0]}; \
	if [ $$status -ne $(2) ]; then echo "antenna-strict-selftest: $(1) exited with $$status, not $(2)"; exit 1; fi; \
	grep -qF '$(3)' $(ANTENNA_BUILD)/selftest/$(1)/antenna.txt || \
		{ echo "antenna-strict-selftest: $(1) does not report '$(3)'"; exit 1; }
endef

# A gate with no diode must fail at Metal2, and one whose diode joins only on Metal2 must
# fail at Metal1, which the kit's deck passes. A ratio of 210 must stand, and a diode on
# the gate's Metal1 must clear the net.
antenna-strict-selftest: $(ANTENNA_DECK) $(ANTENNA_CHECK) $(ANTENNA_FAULT)
	$(call antenna_expect,bare,1,antenna: FAIL Ant.b_Metal2 ratio 600.0 over 220)
	$(call antenna_expect,late_diode,1,antenna: FAIL Ant.b_Metal1 ratio 461.5 over 220)
	$(call antenna_expect,margin,0,antenna: within margin Ant.b_Metal2 ratio 210.0 (limit 200))
	$(call antenna_expect,diode,0,antenna: 0 nets over the margin, 0 nets within it, 0 diode shape errors)
	@echo "antenna-strict-selftest: the check failed both faulty gates and passed the others"
