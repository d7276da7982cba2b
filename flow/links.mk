# Scan links between clock trees

CHIP_DB ?= build/xcor_chip/7_repair.odb
SCAN_LINKS_BUILD ?= build/scan_links
SCAN_LINKS_PARASITICS ?= placement
SCAN_LINKS_CHECK := flow/chip/check_scan_links.tcl
SCAN_LINKS_FAULT := tests/cases/scan_links/remove_retiming.tcl

.PHONY: scan-links scan-links-selftest

# Run the check on one database at one corner: database, corner, folder for log and report
# The check only reads the database, so no chip stage is ever started from here.
define scan_links_check
	$(CHIP_ENV) REPORTS=$(3) CORNERS=$(2) IN_DB=$(1) PARASITICS=$(SCAN_LINKS_PARASITICS) \
		$(CHIP_OPENROAD) $(SCAN_LINKS_CHECK) > $(3)/scan_links_$(2).log 2>&1
endef

# hold at every link between clocks, slow and fast, one session a corner
scan-links: $(SCAN_LINKS_CHECK) flow/common/chain_trace.tcl
	@[ -f $(CHIP_DB) ] || { echo "scan-links: no chip database at $(CHIP_DB)"; exit 1; }
	@mkdir -p $(SCAN_LINKS_BUILD)
	@status=0; for corner in slow fast; do \
		echo "scan-links: $(CHIP_DB) at the $$corner corner"; \
		$(call scan_links_check,$(CHIP_DB),$$corner,$(SCAN_LINKS_BUILD)) || status=1; \
		grep -E '^(FAIL |scan links: ([a-z_/]+ -> |pass|FAIL))' $(SCAN_LINKS_BUILD)/scan_links_$$corner.log \
			|| tail -n 3 $(SCAN_LINKS_BUILD)/scan_links_$$corner.log; \
	done; exit $$status

# The check must fail on a copy of the database with one retiming flop removed and its
# link joined straight through.
scan-links-selftest: $(SCAN_LINKS_CHECK) flow/common/chain_trace.tcl $(SCAN_LINKS_FAULT)
	@[ -f $(CHIP_DB) ] || { echo "scan-links-selftest: no chip database at $(CHIP_DB)"; exit 1; }
	@mkdir -p $(SCAN_LINKS_BUILD)/selftest
	@echo "scan-links-selftest: removing a retiming flop from $(CHIP_DB)"
	@IN_DB=$(CHIP_DB) OUT_DB=$(SCAN_LINKS_BUILD)/selftest/no_retiming.odb openroad -no_init -no_splash -exit \
		$(SCAN_LINKS_FAULT) > $(SCAN_LINKS_BUILD)/selftest/no_retiming.log 2>&1 \
		|| { tail -n 3 $(SCAN_LINKS_BUILD)/selftest/no_retiming.log; exit 1; }
	@grep '^remove_retiming:' $(SCAN_LINKS_BUILD)/selftest/no_retiming.log
	@log=$(SCAN_LINKS_BUILD)/selftest/scan_links_slow.log; \
	$(call scan_links_check,$(SCAN_LINKS_BUILD)/selftest/no_retiming.odb,slow,$(SCAN_LINKS_BUILD)/selftest); status=$$?; \
	grep -E '^(FAIL |scan links: (FAIL|pass))' $$log | sed 's/^/  /'; \
	export LAUNCH="$$(sed -n 's/^remove_retiming: scan_retiming_[0-9]* after \(.*\) feeds .*/\1/p' \
		$(SCAN_LINKS_BUILD)/selftest/no_retiming.log)"; \
	if [ $$status -eq 0 ]; then echo "scan-links-selftest: the check passed a link without its retiming flop"; exit 1; fi; \
	if ! awk '$$1 == "scan" && $$10 == ENVIRON["LAUNCH"] && $$8 + 0 < 0 { found = 1 } END { exit !found }' $$log; then \
		echo "scan-links-selftest: the check did not fail on the link from $$LAUNCH"; tail -n 3 $$log; exit 1; fi; \
	awk '$$1 == "scan" && $$10 == ENVIRON["LAUNCH"]' $$log | sed 's/^/  /'; \
	echo "scan-links-selftest: the check failed on the link without its retiming flop"
