# DLP READING CONTROL
# The receive units must give the parse and the snoop the DLP of a corrected
# flit from its corrected bytes. On a copy of the RTL that takes it from the
# received bytes the listed run dlp must fail, and on the frozen RTL it must
# pass. A run passes as in review.mk: exit status 0 and a last bench line of
# BENCH PASS, with no BENCH FAIL anywhere in the output.
BENCH_DLP_DIR ?= build/bench_dlp
# up_rx registers the received DLP bytes instead of the corrected ones
BENCH_DLP_CHANGE ?= tests/cases/bench/received_dlp.patch
BENCH_DLP_TESTS := dlp

.PHONY: bench-dlp-control

bench-dlp-control:
	$(review_inputs)
	@rm -rf $(BENCH_DLP_DIR) && mkdir -p $(BENCH_DLP_DIR)/source
	@cp --parents $(RTL_FILES) $(REVIEW_MODELS) $(BENCH_DLP_DIR)/source/
	@patch -p1 --batch --silent -d $(BENCH_DLP_DIR)/source -i $(abspath $(BENCH_DLP_CHANGE)) || { \
	  echo "the change does not apply to the RTL"; echo "bench-dlp-control: 0 passed, 1 failed"; exit 1; }
	@passed=0; failed=0; for test in $(BENCH_DLP_TESTS); do \
	  $(call review_sim,,$(BENCH_DLP_DIR)/frozen/$$test,$$test); status=$$?; \
	  $(call review_verdict,$(BENCH_DLP_DIR)/frozen/$$test/sim.log); frozen_ok=$$ok; frozen="$$verdict"; \
	  $(call review_sim,$(BENCH_DLP_DIR)/source/,$(BENCH_DLP_DIR)/changed/$$test,$$test); status=$$?; \
	  $(call review_verdict,$(BENCH_DLP_DIR)/changed/$$test/sim.log); \
	  if [ $$frozen_ok -eq 1 ] && [ $$ok -eq 0 ]; then passed=$$((passed + 1)); result=pass; \
	  else failed=$$((failed + 1)); result=fail; fi; \
	  echo "$$test: $$result, frozen RTL: $$frozen; with the change: $$verdict"; \
	done; \
	echo "bench-dlp-control: $$passed passed, $$failed failed"; test $$failed -eq 0
