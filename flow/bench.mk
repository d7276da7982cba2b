# Bench self-test on faulty copies of the sources

BENCH_FAULTS := build/bench_faults

.PHONY: bench-selftest

# run a bench on a patched copy of the sources: name, configuration, patches, the run that must fail
define expect_bench_failure
	@echo "bench-selftest: $(1)"
	@rm -rf $(BENCH_FAULTS)/$(1) && mkdir -p $(BENCH_FAULTS)/$(1)/tests/cases
	@cp -r designs signoff tb rtl $(BENCH_FAULTS)/$(1)/ && cp -r tests/cases/tile tests/cases/chip $(BENCH_FAULTS)/$(1)/tests/cases/
	@for p in $(3); do patch -s -d $(BENCH_FAULTS)/$(1) -p1 < $$p || exit 1; done
	@cd $(BENCH_FAULTS)/$(1) && signoff run $(2) --only bench --out $(CURDIR)/$(BENCH_FAULTS)/$(1)/out \
		> $(CURDIR)/$(BENCH_FAULTS)/$(1).log; status=$$?; \
	grep 'fail run/$(4):' $(CURDIR)/$(BENCH_FAULTS)/$(1).log | cut -c 1-200; \
	if [ $$status -eq 0 ]; then echo "bench-selftest: $(1) passed the bench"; exit 1; fi; \
	if ! grep -q 'fail run/$(4):' $(CURDIR)/$(BENCH_FAULTS)/$(1).log; then \
		echo "bench-selftest: $(1) did not fail $(4)"; tail -n 3 $(CURDIR)/$(BENCH_FAULTS)/$(1).log; exit 1; fi
endef

bench-selftest: tests/cases/tile/swap_every_frame_start.patch tests/cases/chip/status_every_mark.patch
	$(call expect_bench_failure,tile_swap,signoff/xcor_tile.toml,tests/cases/tile/swap_every_frame_start.patch,test=stop_restart)
	$(call expect_bench_failure,chip_status,signoff/xcor_chip.toml,tests/cases/chip/status_every_mark.patch,test=restart)
	$(call expect_bench_failure,chip_swap,signoff/xcor_chip.toml,tests/cases/tile/swap_every_frame_start.patch,test=restart)
	@echo "bench-selftest: the benches failed on all 3 faulty copies"
