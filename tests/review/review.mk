# EARLY FRAMING CASES
# Bench runs that show faults of the early key framing. review_desync and
# review_dlp are listed runs of design.json too (the description allows
# twelve). review_doubt needs the cycle-6 flag of a flit that the early parse
# started from its own state after a suspect flit. review_count,
# review_aligned and review_cross hold the rules of the compared count of CQ
# writes ahead of a crossing header, the early restart of an aligned flit by
# its received DLP and the deadline of a crossing lookup. replay_slot replays
# clean a flit whose held insertion lies in slot 4, 5 or 6. setting_write
# writes DELAY_CYCLES and REORDER_CYCLES while completions of a delay or
# reorder queue are decided, one every four cycles. replay_kept_copy
# replays go-back-N to a host that kept the good flit after a lost one,
# cross_gap_two completes a crossing CQ write after gaps of 0 to 3 cycles, and
# corrected_mwr follows a corrected flit that ends in a data MWr whose header
# lies whole in it. fetch_tag_replay replays a host flit with the last
# completion of an SQ fetch after a good aligned flit has passed it, and host
# flits with doorbells that newer flits parsed before the replay overwrite.
# doorbell_burst sends gapless host flits of 6 to 11 doorbells each.
# reset_hold gives a core reset while hold entry 0 holds a delayed completion.
# A run passes only with exit status 0 and a bench output whose last line is
# BENCH PASS, with no BENCH FAIL anywhere in it.
REVIEW_DIR ?= build/review
REVIEW_TESTS := review_desync review_dlp review_tail review_pack review_doubt review_count \
  review_aligned review_cross replay_slot setting_write replay_kept_copy cross_gap_two corrected_mwr \
  fetch_tag_replay doorbell_burst reset_hold
REVIEW_SEED ?= 1
REVIEW_MODELS := $(wildcard rtl/macros/*.sv) tests/models/clock_cells.sv
REVIEW_BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])' 2>/dev/null)
REVIEW_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)

review_inputs = $(if $(strip $(RTL_FILES)),,$(error No RTL files: design.json has no "files" list yet))$(if \
  $(strip $(REVIEW_BENCH_TOP) $(REVIEW_BENCH_FILES)),,$(error No bench in design.json))

# review_sim: RTL folder prefix, run folder, test
review_sim = mkdir -p $(2) && \
  printf '%s\n' +test=$(3) $(addprefix $(1),$(RTL_FILES) $(REVIEW_MODELS)) $(REVIEW_BENCH_FILES) > $(2)/files.f && \
  $(call sim_run,$(2)/files.f,$(REVIEW_BENCH_TOP),$(REVIEW_SEED),$(2)/sim.log)

# review_verdict: sets ok to 1 for a pass, and verdict to what was seen
review_verdict = last=$$($(call sim_output,$(1)) | tail -1); \
  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1); then \
    ok=1; verdict="BENCH PASS"; \
  else \
    ok=0; verdict="exit status $$status, $$(grep -h -m 1 'BENCH FAIL' $(1) || echo "last line '$$last'")"; \
  fi

.PHONY: review-cases review-cases-control

review-cases:
	$(review_inputs)
	@rm -rf $(addprefix $(REVIEW_DIR)/,$(REVIEW_TESTS))
	@passed=0; failed=0; for test in $(REVIEW_TESTS); do \
	  $(call review_sim,,$(REVIEW_DIR)/$$test,$$test); status=$$?; \
	  $(call review_verdict,$(REVIEW_DIR)/$$test/sim.log); \
	  if [ $$ok -eq 1 ]; then passed=$$((passed + 1)); echo "$$test: pass"; \
	  else failed=$$((failed + 1)); echo "$$test: fail, $$verdict"; fi; \
	done; \
	echo "review-cases: $$passed passed, $$failed failed"; test $$failed -eq 0

# The check must tell the mended RTL from the block before the fixes. The
# fixes of the early framing (E1) and of the crossing lookup and the tail
# compare (E2, E3) stand in the RTL, and their patches are kept here. Each is
# reverted on a copy of the RTL of its own, and both on a third copy, which
# must come out the same in either order. review_desync, review_dlp and
# review_tail must pass on the RTL, review_desync must fail without the fix
# of E1, review_dlp without the fix of E2 and E3, and all three without
# either. review_tail passes with either fix alone, because with the fix of
# E1 the main parse issues the lookups of the flit that E3 left untrusted.
REVIEW_FIX := tests/cases/review/early_framing_fix.patch
REVIEW_STATE_FIX := tests/cases/review/early_framing_e1_fix.patch
REVIEW_UNMENDED := $(REVIEW_DIR)/unmended
REVIEW_CONTROL_TESTS := review_desync review_dlp review_tail
REVIEW_CONTROL := without_e1:review_desync without_e2_e3:review_dlp \
  without_both:review_desync without_both:review_dlp without_both:review_tail

# review_revert: folder, patches to take out in the order given
review_revert = mkdir -p $(1) && cp --parents $(RTL_FILES) $(REVIEW_MODELS) $(1)/ && \
  for fix in $(2); do patch -R -p1 --batch --silent --fuzz=0 --no-backup-if-mismatch -d $(1) -i $(CURDIR)/$$fix || exit 1; done

review-cases-control:
	$(review_inputs)
	@rm -rf $(REVIEW_UNMENDED)
	@($(call review_revert,$(REVIEW_UNMENDED)/without_e1/source,$(REVIEW_STATE_FIX))) \
	  && ($(call review_revert,$(REVIEW_UNMENDED)/without_e2_e3/source,$(REVIEW_FIX))) \
	  && ($(call review_revert,$(REVIEW_UNMENDED)/without_both/source,$(REVIEW_STATE_FIX) $(REVIEW_FIX))) \
	  && ($(call review_revert,$(REVIEW_UNMENDED)/reversed/source,$(REVIEW_FIX) $(REVIEW_STATE_FIX))) || { \
	  echo "the fixes do not come out of the RTL"; echo "review-cases-control: 0 passed, 1 failed"; exit 1; }
	@diff -r -q $(REVIEW_UNMENDED)/without_both/source $(REVIEW_UNMENDED)/reversed/source || { \
	  echo "taking the two fixes out gives other files in the other order"; echo "review-cases-control: 0 passed, 1 failed"; exit 1; }
	@passed=0; failed=0; for test in $(REVIEW_CONTROL_TESTS); do \
	  $(call review_sim,,$(REVIEW_UNMENDED)/rtl/$$test,$$test); status=$$?; \
	  $(call review_verdict,$(REVIEW_UNMENDED)/rtl/$$test/sim.log); \
	  if [ $$ok -eq 1 ]; then passed=$$((passed + 1)); result=pass; else failed=$$((failed + 1)); result=fail; fi; \
	  echo "$$test, RTL: $$result, $$verdict"; \
	done; \
	for pair in $(REVIEW_CONTROL); do \
	  copy=$${pair%%:*}; test=$${pair#*:}; \
	  $(call review_sim,$(REVIEW_UNMENDED)/$$copy/source/,$(REVIEW_UNMENDED)/$$copy/$$test,$$test); status=$$?; \
	  $(call review_verdict,$(REVIEW_UNMENDED)/$$copy/$$test/sim.log); \
	  if [ $$ok -eq 0 ]; then passed=$$((passed + 1)); result=pass; else failed=$$((failed + 1)); result=fail; fi; \
	  echo "$$test, $$copy: $$result, $$verdict"; \
	done; \
	echo "review-cases-control: $$passed passed, $$failed failed"; test $$failed -eq 0

# CYCLE TABLE
# A probe bound into the RTL notes, for the flits of one workload run, the
# cycle in which each upstream stage of the specification's cycle table holds
# a beat. The expected file gives the table's cycles for beat 0. A run passes
# only with exit status 0, BENCH PASS as the last bench line, and one row for
# each stage equal to the expected file, so a stage that moved, varies or was
# never seen fails.
CYCLE_TABLE_DIR ?= build/cycle_table
CYCLE_TABLE_PROBE := tests/cases/cycle_table/cycle_table_probe.sv
CYCLE_TABLE_EXPECTED := tests/cases/cycle_table/expected.txt
CYCLE_TABLE_SEED ?= 1

# cycle_table_sim: run folder
cycle_table_sim = mkdir -p $(1) && \
  printf '%s\n' +test=workload $(RTL_FILES) $(REVIEW_MODELS) $(REVIEW_BENCH_FILES) $(CYCLE_TABLE_PROBE) > $(1)/files.f && \
  $(call sim_run,$(1)/files.f,$(REVIEW_BENCH_TOP),$(CYCLE_TABLE_SEED),$(1)/sim.log)

# cycle_table_verdict: log, expected file; sets ok to 1 for a pass
cycle_table_verdict = last=$$($(call sim_output,$(1)) | grep -v '^CYCLE_TABLE' | tail -1); \
  sed -n 's/^CYCLE_TABLE //p' $(1) > $(1).rows; \
  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && diff $(2) $(1).rows; then ok=1; else ok=0; fi

.PHONY: cycle-table cycle-table-test

cycle-table:
	$(review_inputs)
	@rm -rf $(CYCLE_TABLE_DIR)/run
	@$(call cycle_table_sim,$(CYCLE_TABLE_DIR)/run); status=$$?; \
	  $(call cycle_table_verdict,$(CYCLE_TABLE_DIR)/run/sim.log,$(CYCLE_TABLE_EXPECTED)); \
	  grep '^CYCLE_TABLE_FLITS' $(CYCLE_TABLE_DIR)/run/sim.log; \
	  if [ $$ok -eq 1 ]; then echo "cycle-table: 1 passed, 0 failed"; \
	  else echo "exit status $$status, last line '$$last'"; echo "cycle-table: 0 passed, 1 failed"; exit 1; fi

# The check must fail on an expected file that puts the main parse of
# corrected beat b a cycle later, in 7 + b.
CYCLE_TABLE_LATE := $(CYCLE_TABLE_DIR)/late/expected.txt

cycle-table-test:
	$(review_inputs)
	@rm -rf $(CYCLE_TABLE_DIR)/late && mkdir -p $(CYCLE_TABLE_DIR)/late
	@sed 's/^main_parse_stage_1 6$$/main_parse_stage_1 7/' $(CYCLE_TABLE_EXPECTED) > $(CYCLE_TABLE_LATE)
	@if cmp -s $(CYCLE_TABLE_EXPECTED) $(CYCLE_TABLE_LATE); then \
	  echo "the expected file has no main parse row to move"; echo "cycle-table-test: 0 passed, 1 failed"; exit 1; fi
	@$(call cycle_table_sim,$(CYCLE_TABLE_DIR)/late); status=$$?; \
	  $(call cycle_table_verdict,$(CYCLE_TABLE_DIR)/late/sim.log,$(CYCLE_TABLE_LATE)); \
	  if [ $$ok -eq 0 ]; then echo "cycle-table-test: 1 passed, 0 failed"; \
	  else echo "the moved row was accepted"; echo "cycle-table-test: 0 passed, 1 failed"; exit 1; fi
