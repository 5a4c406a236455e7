# DLP READING CONTROL
# The receive units must give the parse and the snoop the DLP of a corrected
# flit from its corrected bytes. On every copy of the RTL below, which takes
# some of it from the received bytes, the listed run dlp must fail, and on the
# frozen RTL it must pass. A run passes as in review.mk: exit status 0 and a
# last bench line of BENCH PASS, with no BENCH FAIL anywhere in the output.
BENCH_DLP_DIR ?= build/bench_dlp
# up_rx registers the received DLP bytes of beat 3, or only their ALIGNED or
# ACK_VALID bit, or only bits 9:8 of the FSN or of ACKN, in place of the
# corrected ones
BENCH_DLP_CHANGES ?= tests/cases/bench/received_dlp.patch tests/cases/bench/received_aligned.patch \
  tests/cases/bench/received_ack_valid.patch tests/cases/bench/received_fsn_high.patch \
  tests/cases/bench/received_ackn_high.patch
BENCH_DLP_TEST := dlp

.PHONY: bench-dlp-control

bench-dlp-control:
	$(review_inputs)
	$(if $(strip $(BENCH_DLP_CHANGES)),,$(error No changes in BENCH_DLP_CHANGES))
	@rm -rf $(BENCH_DLP_DIR) && mkdir -p $(BENCH_DLP_DIR)
	@passed=0; failed=0; \
	$(call review_sim,,$(BENCH_DLP_DIR)/frozen,$(BENCH_DLP_TEST)); status=$$?; \
	$(call review_verdict,$(BENCH_DLP_DIR)/frozen/sim.log); \
	if [ $$ok -eq 1 ]; then passed=$$((passed + 1)); result=pass; \
	else failed=$$((failed + 1)); result=fail; fi; \
	echo "frozen RTL: $$result, $$verdict"; \
	for change in $(abspath $(BENCH_DLP_CHANGES)); do \
	  name=$$(basename $$change); copy=$(BENCH_DLP_DIR)/$$(basename $$change .patch); \
	  mkdir -p $$copy/source && cp --parents $(RTL_FILES) $(REVIEW_MODELS) $$copy/source/; \
	  if ! patch -p1 --batch --silent -d $$copy/source -i $$change; then \
	    failed=$$((failed + 1)); echo "$$name: fail, the change does not apply to the RTL"; continue; \
	  fi; \
	  $(call review_sim,$$copy/source/,$$copy,$(BENCH_DLP_TEST)); status=$$?; \
	  $(call review_verdict,$$copy/sim.log); \
	  if [ $$ok -eq 0 ]; then passed=$$((passed + 1)); result=pass; \
	  else failed=$$((failed + 1)); result=fail; fi; \
	  echo "$$name: $$result, $$verdict"; \
	done; \
	echo "bench-dlp-control: $$passed passed, $$failed failed"; test $$failed -eq 0
