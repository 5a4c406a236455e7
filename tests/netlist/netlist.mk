# NETLIST SIMULATIONS
# Scan shift through every chain and the rate switch, on a netlist of the
# whole block with its chains stitched. Each run passes only with exit status
# 0 and a closing line that counts no failure.
NETLIST_SIM_INPUT ?= $(FLOW_DIR)/6_final.v
NETLIST_SIM_CHAINS ?= $(FLOW_DIR)/reports/scan_chains.txt
NETLIST_SIM_DIR := build/netlist
NETLIST_SIM_SEED ?= 1
PCLK32_LEADS ?= 0 20

# CELL MODELS
# The kit ships RVT models only. The LVT and SLVT copies differ in the cell
# names alone. Every flop and latch output gets 10 ps, so that a flop never
# changes within the time step of a clock edge: at zero delay the leaves of a
# clock tree see the edge at different steps of one instant, and data would
# race the later ones.
NETLIST_CELL_DIR := $(NETLIST_SIM_DIR)/cells
NETLIST_KIT_DIR := $(PLATFORM_DIR)/verilog/stdcell
NETLIST_KIT_MODELS := $(wildcard $(NETLIST_KIT_DIR)/asap7sc7p5t_*_RVT_*.v) $(NETLIST_KIT_DIR)/empty.v
NETLIST_MACRO_MODELS := $(wildcard rtl/macros/*.sv)

$(NETLIST_CELL_DIR)/models.f: $(NETLIST_KIT_MODELS) tests/netlist/netlist.mk
	@test $(words $(wildcard $(NETLIST_KIT_MODELS))) -eq 6 || { echo "cell models missing in $(NETLIST_KIT_DIR)"; exit 1; }
	@rm -rf $(NETLIST_CELL_DIR) && mkdir -p $(NETLIST_CELL_DIR)
	@for flavour in R L SL; do \
	  for model in $(NETLIST_KIT_MODELS); do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
	      -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #(0.01) (\2, \3);/' \
	      $$model > $(NETLIST_CELL_DIR)/$${flavour}_$$(basename $$model); \
	  done; \
	done
	@delayed=$$(grep -c 'buf #(0.01)' $(NETLIST_CELL_DIR)/R_asap7sc7p5t_SEQ_*.v); \
	  test "$$delayed" -gt 0 || { echo "no flop output delay was set in the sequential models"; exit 1; }
	@ls $(CURDIR)/$(NETLIST_CELL_DIR)/*.v $(addprefix $(CURDIR)/,$(NETLIST_MACRO_MODELS)) > $@

# RUNS
# netlist_sim: netlist, run folder, bench top, further file list lines.
# netlist_result: the closing line of a log.
netlist_sim = mkdir -p $(2) && \
  { cat $(NETLIST_CELL_DIR)/models.f; printf '%s\n' $(abspath $(1)) $(4); } > $(2)/files.f && \
  $(call sim_netlist_run,$(2)/files.f,$(3),$(NETLIST_SIM_SEED),$(2)/sim.log)
netlist_result = sed -n '/^[0-9][0-9]* passed, [0-9][0-9]* failed$$/p' $(1) | tail -1
netlist_input = test -f $(1) || { echo "no netlist $(1): build it, or name another with NETLIST_SIM_INPUT"; \
  echo "$(2): 0 passed, 1 failed"; exit 1; }

# A run's counts are added to passed and failed. A run that exits non-zero
# or has no closing line counts one failure more than it reports.
netlist_count = result=$$($(call netlist_result,$(1))); \
  if [ -z "$$result" ]; then tail -20 $(1); result="0 passed, 1 failed"; fi; \
  run_passed=$${result%% passed*}; run_failed=$${result\#* passed, }; run_failed=$${run_failed%% failed}; \
  if [ $$status -ne 0 ] && [ $$run_failed -eq 0 ]; then run_failed=1; fi; \
  passed=$$((passed + run_passed)); failed=$$((failed + run_failed))

# SCAN SHIFT
# The helper reads the chain list and traces every link in the netlist to
# give each chain's length and the polarity at scan_out. The bench then
# shifts through all sixteen chains at once.
SCAN_SHIFT_DIR := $(NETLIST_SIM_DIR)/scan_shift
SCAN_SHIFT_BENCH := tests/netlist/scan_shift_tb.sv

scan_shift_run = mkdir -p $(2) && \
  tclsh tests/netlist/scan_chains.tcl $(NETLIST_SIM_CHAINS) $(1) $(2)/scan_chains_pkg.sv > $(2)/chains.txt; \
  status=$$?; cat $(2)/chains.txt; \
  if [ $$status -eq 0 ]; then \
    $(call netlist_sim,$(1),$(2),scan_shift_tb,$(abspath $(2)/scan_chains_pkg.sv $(SCAN_SHIFT_BENCH))); status=$$?; \
  else \
    echo "0 passed, 1 failed" > $(2)/sim.log; \
  fi; \
  grep '^\(PASS\|FAIL\) \|shift cycles' $(2)/sim.log

.PHONY: scan-shift scan-shift-test rate-switch rate-switch-test

scan-shift: $(NETLIST_CELL_DIR)/models.f
	@$(call netlist_input,$(NETLIST_SIM_INPUT),scan-shift)
	@rm -rf $(SCAN_SHIFT_DIR)
	@start=$$(date +%s); passed=0; failed=0; \
	  $(call scan_shift_run,$(NETLIST_SIM_INPUT),$(SCAN_SHIFT_DIR)); \
	  $(call netlist_count,$(SCAN_SHIFT_DIR)/sim.log); \
	  echo "$(NETLIST_SIM_INPUT), $$(( $$(date +%s) - start )) s"; \
	  echo "scan-shift: $$passed passed, $$failed failed"; test $$failed -eq 0 && test $$passed -gt 0

# The check must fail on a copy of the netlist in which one scan input of
# the ring chain is cut, and on that chain alone. Chains 14 and 15 hold
# their whole tree wherever the flops are placed.
SCAN_SHIFT_CASE := tests/cases/netlist/scan_chain_cut.sed
SCAN_SHIFT_EXPECTED := tests/cases/netlist/scan_shift_expected.txt
SCAN_SHIFT_MUTANT := $(NETLIST_SIM_DIR)/scan_shift_test

scan-shift-test: $(NETLIST_CELL_DIR)/models.f
	@$(call netlist_input,$(NETLIST_SIM_INPUT),scan-shift-test)
	@rm -rf $(SCAN_SHIFT_MUTANT) && mkdir -p $(SCAN_SHIFT_MUTANT)
	@sed -f $(SCAN_SHIFT_CASE) $(NETLIST_SIM_INPUT) > $(SCAN_SHIFT_MUTANT)/netlist.v
	@if cmp -s $(NETLIST_SIM_INPUT) $(SCAN_SHIFT_MUTANT)/netlist.v; then \
	  echo "the cut changed nothing"; echo "scan-shift-test: 0 passed, 1 failed"; exit 1; fi
	@$(call scan_shift_run,$(SCAN_SHIFT_MUTANT)/netlist.v,$(SCAN_SHIFT_MUTANT)); \
	  result=$$($(call netlist_result,$(SCAN_SHIFT_MUTANT)/sim.log)); \
	  sed -n 's/^FAIL \(chain [0-9]*\) .*/\1/p' $(SCAN_SHIFT_MUTANT)/sim.log | sort > $(SCAN_SHIFT_MUTANT)/found.txt; \
	  if [ $$status -ne 0 ] && [ -n "$$result" ] && sort $(SCAN_SHIFT_EXPECTED) | diff - $(SCAN_SHIFT_MUTANT)/found.txt; then \
	    echo "scan-shift-test: 1 passed, 0 failed"; \
	  else \
	    echo "exit status $$status, closing line '$$result'"; echo "scan-shift-test: 0 passed, 1 failed"; exit 1; \
	  fi

# RATE SWITCH
# One run for each phase of pclk32 against pclk64. The rate mux output is
# read by its instance name, which the flow keeps.
RATE_SWITCH_DIR := $(NETLIST_SIM_DIR)/rate_switch
RATE_SWITCH_BENCH := tests/netlist/rate_switch_tb.sv
RATE_MUX := u_clocking/u_core_or

rate_mux_check = grep -q '^ *OR[0-9]x[0-9]*_ASAP7_75t_[A-Z]* \\$(RATE_MUX) ' $(1) || { \
  echo "no OR cell $(RATE_MUX) in $(1)"; echo "$(2): 0 passed, 1 failed"; exit 1; }

rate_switch_runs = for lead in $(PCLK32_LEADS); do \
    $(call netlist_sim,$(1),$(2)/lead$$lead,rate_switch_tb,$(abspath $(RATE_SWITCH_BENCH)) +pclk32_lead_ps=$$lead); \
    status=$$?; grep '^\(PASS\|FAIL\|SDF\|steady\|shortest\|beats\)[: ]\|^  [a-z]' $(2)/lead$$lead/sim.log; \
    $(call netlist_count,$(2)/lead$$lead/sim.log); \
  done

rate-switch: $(NETLIST_CELL_DIR)/models.f
	@$(call netlist_input,$(NETLIST_SIM_INPUT),rate-switch)
	@$(call rate_mux_check,$(NETLIST_SIM_INPUT),rate-switch)
	@rm -rf $(RATE_SWITCH_DIR)
	@start=$$(date +%s); passed=0; failed=0; \
	  $(call rate_switch_runs,$(NETLIST_SIM_INPUT),$(RATE_SWITCH_DIR)); \
	  echo "$(NETLIST_SIM_INPUT), $$(( $$(date +%s) - start )) s"; \
	  echo "rate-switch: $$passed passed, $$failed failed"; test $$failed -eq 0 && test $$passed -gt 0

# The check must fail on a copy of the netlist in which the pclk32 branch
# gate has no latch, with exactly the expected findings: the pulse check of
# every switch back to 64 GT/s.
RATE_SWITCH_CASE := tests/cases/netlist/clock_gate_bypass.sed
RATE_SWITCH_EXPECTED := tests/cases/netlist/rate_switch_expected.txt
RATE_SWITCH_MUTANT := $(NETLIST_SIM_DIR)/rate_switch_test

rate-switch-test: $(NETLIST_CELL_DIR)/models.f
	@$(call netlist_input,$(NETLIST_SIM_INPUT),rate-switch-test)
	@rm -rf $(RATE_SWITCH_MUTANT) && mkdir -p $(RATE_SWITCH_MUTANT)
	@sed -f $(RATE_SWITCH_CASE) $(NETLIST_SIM_INPUT) > $(RATE_SWITCH_MUTANT)/netlist.v
	@if cmp -s $(NETLIST_SIM_INPUT) $(RATE_SWITCH_MUTANT)/netlist.v; then \
	  echo "the change to the gate changed nothing"; echo "rate-switch-test: 0 passed, 1 failed"; exit 1; fi
	@$(call rate_mux_check,$(RATE_SWITCH_MUTANT)/netlist.v,rate-switch-test)
	@passed=0; failed=0; \
	  $(call rate_switch_runs,$(RATE_SWITCH_MUTANT)/netlist.v,$(RATE_SWITCH_MUTANT)); \
	  cat $(RATE_SWITCH_MUTANT)/lead*/sim.log | sed -n 's/^FAIL \([^:]*: [a-z]* check\),.*/\1/p' | sort \
	    > $(RATE_SWITCH_MUTANT)/found.txt; \
	  if [ $$failed -gt 0 ] && sort $(RATE_SWITCH_EXPECTED) | diff - $(RATE_SWITCH_MUTANT)/found.txt; then \
	    echo "rate-switch-test: 1 passed, 0 failed"; \
	  else \
	    echo "$$passed passed and $$failed failed on the changed netlist"; echo "rate-switch-test: 0 passed, 1 failed"; exit 1; \
	  fi

# RATE SWITCH WITH DELAYS
# The same runs with the layout's gate and wire delays at SS and FF. Each
# corner's SDF is written from the final database and its SPEF in a layout
# session of its own, with that corner's libraries alone. The cell models
# keep their specify blocks and get no added flop delay. A timing check that
# fails once the bench checks (after the resets and settling) fails the run,
# and so does an SDF entry that matches nothing. Failures during the resets
# are only counted, since each reset release is asynchronous to its clock.
SDF_CORNERS := ss ff
sdf_libs_ss = $(SLOW_LIBS)
sdf_libs_ff = $(FAST_LIBS)
SDF_DB := $(FLOW_DIR)/6_final.odb
SDF_SPEF := $(FLOW_DIR)/6_final.spef
SDF_DIR := $(NETLIST_SIM_DIR)/sdf
RATE_SWITCH_SDF_DIR := $(NETLIST_SIM_DIR)/rate_switch_sdf
NETLIST_SDF_CELL_DIR := $(NETLIST_SIM_DIR)/cells_sdf

$(NETLIST_SDF_CELL_DIR)/models.f: $(NETLIST_KIT_MODELS) tests/netlist/netlist.mk
	@test $(words $(wildcard $(NETLIST_KIT_MODELS))) -eq 6 || { echo "cell models missing in $(NETLIST_KIT_DIR)"; exit 1; }
	@rm -rf $(NETLIST_SDF_CELL_DIR) && mkdir -p $(NETLIST_SDF_CELL_DIR)
	@for flavour in R L SL; do \
	  for model in $(NETLIST_KIT_MODELS); do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(NETLIST_SDF_CELL_DIR)/$${flavour}_$$(basename $$model); \
	  done; \
	done
	@ls $(CURDIR)/$(NETLIST_SDF_CELL_DIR)/*.v $(addprefix $(CURDIR)/,$(NETLIST_MACRO_MODELS)) > $@

# sdf_write: corner, SDF file, failing case script and the netlist it writes
sdf_write = mkdir -p $(dir $(2)) && LOAD_DB=$(SDF_DB) FLOW_CORNER_LIBS="$(sdf_libs_$(1))" SDF_SPEF=$(SDF_SPEF) \
  SDF_FILE=$(2) SDF_CASE=$(3) SDF_NETLIST=$(4) $(call pnr_run,$(FLOW_SCRIPTS)/sdf.tcl,$(2:.sdf=.log)) \
  || { tail -20 $(2:.sdf=.log); exit 1; }

sdf_inputs = for file in $(SDF_DB) $(SDF_SPEF); do \
    test -s $$file || { echo "no $$file: run make final first"; echo "$(1): 0 passed, 1 failed"; exit 1; }; \
  done

# sdf_sim: netlist, SDF file, run folder. The run fails on a timing check
# from the bench's first check on, or on an SDF entry that was not applied.
sdf_sim = mkdir -p $(3) && \
  { cat $(NETLIST_SDF_CELL_DIR)/models.f; printf '%s\n' $(abspath $(1) $(RATE_SWITCH_BENCH)); } > $(3)/files.f && \
  $(call sim_sdf_run,$(3)/files.f,rate_switch_tb,$(NETLIST_SIM_SEED),$(3)/sim.log $(4) +sdf=$(abspath $(2))); \
  status=$$?; \
  grep '^\(PASS\|FAIL\|SDF\|steady\|pulse\|shortest\|beats\|checks\)[: ]\|^  [a-z]' $(3)/sim.log; \
  checked_from=$$(sed -n 's/^checks from \([0-9]*\) ps$$/\1/p' $(3)/sim.log); \
  $(call sim_timing_failures,$(3)/sim.log) > $(3)/timing_checks.txt; \
  late_checks=$$(awk -v from="$${checked_from:-0}" '$$1 >= from' $(3)/timing_checks.txt | wc -l); \
  echo "timing checks failed: $$(wc -l < $(3)/timing_checks.txt) during the resets and settling, $$late_checks later"; \
  if [ -z "$$checked_from" ] || [ $$late_checks -gt 0 ]; then \
    awk -v from="$${checked_from:-0}" '$$1 >= from' $(3)/timing_checks.txt | head -5; status=1; fi; \
  if $(call sim_sdf_unapplied,$(3)/sim.log); then status=1; fi

sdf_runs = for lead in $(PCLK32_LEADS); do \
    $(call sdf_sim,$(1),$(2),$(3)/lead$$lead,+pclk32_lead_ps=$$lead $(4)); \
    $(call netlist_count,$(3)/lead$$lead/sim.log); \
  done

.PHONY: rate-switch-sdf rate-switch-sdf-test

rate-switch-sdf: $(NETLIST_SDF_CELL_DIR)/models.f
	@$(call netlist_input,$(NETLIST_SIM_INPUT),rate-switch-sdf)
	@$(call sdf_inputs,rate-switch-sdf)
	@rm -rf $(RATE_SWITCH_SDF_DIR)
	@start=$$(date +%s); passed=0; failed=0; \
	  for corner in $(SDF_CORNERS); do \
	    sdf=$(SDF_DIR)/$(DESIGN_TOP)_$$corner.sdf; \
	    if [ ! -s $$sdf ] || [ $(SDF_DB) -nt $$sdf ] || [ $(SDF_SPEF) -nt $$sdf ] || [ $(FLOW_SCRIPTS)/sdf.tcl -nt $$sdf ]; then \
	      rm -f $$sdf; case $$corner in \
	        ss) $(call sdf_write,ss,$(SDF_DIR)/$(DESIGN_TOP)_ss.sdf,,) ;; \
	        ff) $(call sdf_write,ff,$(SDF_DIR)/$(DESIGN_TOP)_ff.sdf,,) ;; \
	      esac; \
	    fi; \
	    echo "corner $$corner: $$sdf"; \
	    $(call sdf_runs,$(NETLIST_SIM_INPUT),$$sdf,$(RATE_SWITCH_SDF_DIR)/$$corner); \
	  done; \
	  echo "$(NETLIST_SIM_INPUT) with delays at $(SDF_CORNERS), $$(( $$(date +%s) - start )) s"; \
	  echo "rate-switch-sdf: $$passed passed, $$failed failed"; test $$failed -eq 0 && test $$passed -gt 0

# The check must fail at SS on the database with the pclk32 branch gate
# turned into an AND without latch, as at zero delay, with exactly the pulse
# checks of every switch back to 64 GT/s. These runs take a 450 ps bar,
# because the steady clock of the final database already has pulses under
# 500 ps at SS and would fail every case. The check must also fail on
# timing checks with the final database when the PHYs launch 100 ps after
# their clock pin rather than after the tree, which moves each beat change
# into the capture window of the PIPE input registers.
RATE_SWITCH_SDF_CASE := tests/cases/netlist/clock_gate_bypass.tcl
RATE_SWITCH_SDF_MUTANT := $(NETLIST_SIM_DIR)/rate_switch_sdf_test
RATE_SWITCH_SDF_TEST_BAR := 450

rate-switch-sdf-test: $(NETLIST_SDF_CELL_DIR)/models.f
	@$(call sdf_inputs,rate-switch-sdf-test)
	@test -s $(SDF_DIR)/$(DESIGN_TOP)_ss.sdf || { echo "run make rate-switch-sdf first"; exit 1; }
	@rm -rf $(RATE_SWITCH_SDF_MUTANT) && mkdir -p $(RATE_SWITCH_SDF_MUTANT)
	@$(call sdf_write,ss,$(RATE_SWITCH_SDF_MUTANT)/$(DESIGN_TOP)_ss.sdf,$(RATE_SWITCH_SDF_CASE),$(RATE_SWITCH_SDF_MUTANT)/netlist.v)
	@$(call rate_mux_check,$(RATE_SWITCH_SDF_MUTANT)/netlist.v,rate-switch-sdf-test)
	@grep -q '^ *AO21x1_ASAP7_75t_SL \\u_clocking/u_branch32/u_gate/u_cell ' $(RATE_SWITCH_SDF_MUTANT)/netlist.v || { \
	  echo "the gate was not changed"; echo "rate-switch-sdf-test: 0 passed, 1 failed"; exit 1; }
	@passed=0; failed=0; \
	  $(call sdf_runs,$(RATE_SWITCH_SDF_MUTANT)/netlist.v,$(RATE_SWITCH_SDF_MUTANT)/$(DESIGN_TOP)_ss.sdf,$(RATE_SWITCH_SDF_MUTANT),+pulse_bar_ps=$(RATE_SWITCH_SDF_TEST_BAR)); \
	  cat $(RATE_SWITCH_SDF_MUTANT)/lead*/sim.log | sed -n 's/^FAIL \([^:]*: [a-z]* check\),.*/\1/p' | sort \
	    > $(RATE_SWITCH_SDF_MUTANT)/found.txt; \
	  if [ $$failed -gt 0 ] && sort $(RATE_SWITCH_EXPECTED) | diff - $(RATE_SWITCH_SDF_MUTANT)/found.txt; then \
	    test_passed=1; test_failed=0; \
	  else \
	    echo "$$passed passed and $$failed failed on the changed database"; test_passed=0; test_failed=1; \
	  fi; \
	  $(call sdf_sim,$(NETLIST_SIM_INPUT),$(SDF_DIR)/$(DESIGN_TOP)_ss.sdf,$(RATE_SWITCH_SDF_MUTANT)/from_pin,+pclk32_lead_ps=0 +launch_from_pin +pulse_bar_ps=$(RATE_SWITCH_SDF_TEST_BAR)); \
	  if [ $$status -ne 0 ] && [ -s $(RATE_SWITCH_SDF_MUTANT)/from_pin/timing_checks.txt ]; then \
	    test_passed=$$((test_passed + 1)); \
	  else \
	    echo "launching from the pin passed"; test_failed=$$((test_failed + 1)); \
	  fi; \
	  echo "rate-switch-sdf-test: $$test_passed passed, $$test_failed failed"; test $$test_failed -eq 0
