# BENCH CONTROLS
# A run of the bench must pass on the frozen RTL and fail on every copy of
# the RTL with one of the changes below. A run passes as in review.mk: exit
# status 0 and a last bench line of BENCH PASS, with no BENCH FAIL anywhere in
# the output.

# bench_control: run folder, test, changes, name of the check
bench_control = rm -rf $(1) && mkdir -p $(1) && \
	passed=0; failed=0; \
	$(call review_sim,,$(1)/frozen,$(2)); status=$$?; \
	$(call review_verdict,$(1)/frozen/sim.log); \
	if [ $$ok -eq 1 ]; then passed=$$((passed + 1)); result=pass; \
	else failed=$$((failed + 1)); result=fail; fi; \
	echo "frozen RTL: $$result, $$verdict"; \
	for change in $(abspath $(3)); do \
	  name=$$(basename $$change); copy=$(1)/$$(basename $$change .patch); \
	  mkdir -p $$copy/source && cp --parents $(RTL_FILES) $(REVIEW_MODELS) $$copy/source/; \
	  if ! patch -p1 --batch --silent -d $$copy/source -i $$change; then \
	    failed=$$((failed + 1)); echo "$$name: fail, the change does not apply to the RTL"; continue; \
	  fi; \
	  $(call review_sim,$$copy/source/,$$copy,$(2)); status=$$?; \
	  $(call review_verdict,$$copy/sim.log); \
	  if [ $$ok -eq 0 ]; then passed=$$((passed + 1)); result=pass; \
	  else failed=$$((failed + 1)); result=fail; fi; \
	  echo "$$name: $$result, $$verdict"; \
	done; \
	echo "$(4): $$passed passed, $$failed failed"; test $$failed -eq 0

# DLP READING
# The receive units must give the parse and the snoop the DLP of a corrected
# flit from its corrected bytes. The copies take some of it from the received
# bytes: up_rx registers the received DLP bytes of beat 3, or only their
# ALIGNED or ACK_VALID bit, or only bits 9:8 of the FSN or of ACKN.
BENCH_DLP_DIR ?= build/bench_dlp
BENCH_DLP_CHANGES ?= tests/cases/bench/received_dlp.patch tests/cases/bench/received_aligned.patch \
  tests/cases/bench/received_ack_valid.patch tests/cases/bench/received_fsn_high.patch \
  tests/cases/bench/received_ackn_high.patch

# FLITS STARTED FROM ANOTHER STATE
# The run review_desync must catch a block whose flits that the early parse
# started from another state take held completions, one that issues early
# lookups of the next flit while the main parse issues, and one whose main
# parse drops a second lookup of a beat instead of holding it for a cycle.
BENCH_DESYNC_DIR ?= build/bench_desync
BENCH_DESYNC_CHANGES ?= tests/cases/bench/desync_fill.patch tests/cases/bench/desync_early_issue.patch \
  tests/cases/bench/desync_main_wait.patch

# REPLAYED CORRUPTIONS
# The design description already holds twelve runs, the most that it may, so
# the run replay_corrupt is made here alone. It must catch a block whose clean
# replayed copies do not repeat their corruptions, one that frees a CORRUPT
# entry at the acknowledgement of the flit before its own, and one whose
# corrected replayed copy frees the CORRUPT entries of its flit.
BENCH_REPLAY_DIR ?= build/bench_replay
BENCH_REPLAY_CHANGES ?= tests/cases/bench/replay_corrupt_dropped.patch tests/cases/bench/corrupt_freed_early.patch \
  tests/cases/bench/corrupt_cancelled.patch

# LATE FEED
# The first flit after an idle cycle must start from the main state, also
# when the flit before it was corrected and may have parted the two boundary
# states. review_desync with a one-cycle gap after flit 3 must fail on a copy
# whose early parse never takes the late feed.
BENCH_FEED_DIR ?= build/bench_feed
BENCH_FEED_TEST ?= review_desync +review_gap_at=3
BENCH_FEED_CHANGES ?= tests/cases/bench/late_feed_never.patch

.PHONY: bench-dlp-control bench-desync-control bench-replay-control bench-feed-control

bench-dlp-control:
	$(review_inputs)
	$(if $(strip $(BENCH_DLP_CHANGES)),,$(error No changes in BENCH_DLP_CHANGES))
	@$(call bench_control,$(BENCH_DLP_DIR),dlp,$(BENCH_DLP_CHANGES),bench-dlp-control)

bench-desync-control:
	$(review_inputs)
	$(if $(strip $(BENCH_DESYNC_CHANGES)),,$(error No changes in BENCH_DESYNC_CHANGES))
	@$(call bench_control,$(BENCH_DESYNC_DIR),review_desync,$(BENCH_DESYNC_CHANGES),bench-desync-control)

bench-replay-control:
	$(review_inputs)
	$(if $(strip $(BENCH_REPLAY_CHANGES)),,$(error No changes in BENCH_REPLAY_CHANGES))
	@$(call bench_control,$(BENCH_REPLAY_DIR),replay_corrupt,$(BENCH_REPLAY_CHANGES),bench-replay-control)

bench-feed-control:
	$(review_inputs)
	$(if $(strip $(BENCH_FEED_CHANGES)),,$(error No changes in BENCH_FEED_CHANGES))
	@$(call bench_control,$(BENCH_FEED_DIR),$(BENCH_FEED_TEST),$(BENCH_FEED_CHANGES),bench-feed-control)

# SETTLED RULES
# Each rule that the specification settles for requests that meet, the trace reset, the rate
# switch and the time settings has a copy of the RTL that breaks it, named with the run that must
# catch it (change:run). Every run named must pass on the RTL and fail on each of its copies.
BENCH_RULES_DIR ?= build/bench_rules
BENCH_RULES ?= trace_valid_kept:resets trace_south_held:resets fetch_open_merged:table \
  ready_highest_first:hold busy_without_fetches:rate crossing_not_cancelled:straddle \
  crossing_not_cancelled:review_dlp delay_low_bits:resets overdue_low_bits:resets age_tick_low_bits:resets

.PHONY: bench-rules-control

bench-rules-control:
	$(review_inputs)
	$(if $(strip $(BENCH_RULES)),,$(error No changes in BENCH_RULES))
	@rm -rf $(BENCH_RULES_DIR) && mkdir -p $(BENCH_RULES_DIR); \
	passed=0; failed=0; \
	for test in $(sort $(foreach pair,$(BENCH_RULES),$(lastword $(subst :, ,$(pair))))); do \
	  $(call review_sim,,$(BENCH_RULES_DIR)/rtl/$$test,$$test); status=$$?; \
	  $(call review_verdict,$(BENCH_RULES_DIR)/rtl/$$test/sim.log); \
	  if [ $$ok -eq 1 ]; then passed=$$((passed + 1)); result=pass; \
	  else failed=$$((failed + 1)); result=fail; fi; \
	  echo "$$test, RTL: $$result, $$verdict"; \
	done; \
	for pair in $(BENCH_RULES); do \
	  change=$${pair%%:*}; test=$${pair#*:}; copy=$(BENCH_RULES_DIR)/$$change; \
	  if [ ! -d $$copy/source ]; then \
	    mkdir -p $$copy/source && cp --parents $(RTL_FILES) $(REVIEW_MODELS) $$copy/source/; \
	    if ! patch -p1 --batch --silent -d $$copy/source -i $(CURDIR)/tests/cases/bench/$$change.patch; then \
	      failed=$$((failed + 1)); echo "$$change: fail, the change does not apply to the RTL"; continue; \
	    fi; \
	  fi; \
	  $(call review_sim,$$copy/source/,$$copy/$$test,$$test); status=$$?; \
	  $(call review_verdict,$$copy/$$test/sim.log); \
	  if [ $$ok -eq 0 ]; then passed=$$((passed + 1)); result=pass; \
	  else failed=$$((failed + 1)); result=fail; fi; \
	  echo "$$test, $$change: $$result, $$verdict"; \
	done; \
	echo "bench-rules-control: $$passed passed, $$failed failed"; test $$failed -eq 0

# ONE RUN
# make bench-case CASE=name runs one run of the bench on the RTL as it stands,
# in $(BENCH_CASE_DIR)/name, and passes as a run of review-cases does: exit
# status 0, a last bench line of BENCH PASS and no BENCH FAIL anywhere. On a
# failure it prints the first BENCH FAIL line of the run, or the last line if
# there is none. The faults of the sign-off configuration name it with the
# run that must catch each fault.
BENCH_CASE_DIR ?= build/bench_case

.PHONY: bench-case

bench-case:
	$(review_inputs)
	$(if $(strip $(CASE)),,$(error Name a bench run: make bench-case CASE=name))
	@rm -rf $(BENCH_CASE_DIR)/$(CASE); \
	$(call review_sim,,$(BENCH_CASE_DIR)/$(CASE),$(CASE)); status=$$?; \
	$(call review_verdict,$(BENCH_CASE_DIR)/$(CASE)/sim.log); \
	if [ $$ok -eq 1 ]; then echo "bench-case $(CASE): pass"; \
	elif grep -q 'BENCH FAIL' $(BENCH_CASE_DIR)/$(CASE)/sim.log; then \
	  echo "bench-case $(CASE): fail, $$(grep -h -m 1 'BENCH FAIL' $(BENCH_CASE_DIR)/$(CASE)/sim.log), exit status $$status"; exit 1; \
	else echo "bench-case $(CASE): fail, $$verdict"; exit 1; fi
