SHELL := /bin/bash
DESIGN_TOP := tisza_ftj
HOLD_DEPTH ?= 32
DESIGN_PARAMETERS = HOLD_DEPTH=$(HOLD_DEPTH)
THREADS ?= 4
PYTHON_EXE ?= python3

# DESIGN INPUTS
# The RTL list is the "files" list of design.json. The flow times func64.
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
FLOW_SDC ?= constraints/tisza_ftj.sdc
SYNTH_SDC ?= $(FLOW_SDC)
TIMING_MODE ?= func64

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
VT_TAGS := LVT:L RVT:R SLVT:SL
lib_kinds = AO_$(1)_$(2)_nldm_211120.lib.gz INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
  OA_$(1)_$(2)_nldm_211120.lib.gz SIMPLE_$(1)_$(2)_nldm_211120.lib.gz SEQ_$(1)_$(2)_nldm_220123.lib
SLOW_LIBS := $(foreach t,$(VT_TAGS),$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(call lib_kinds,$(word 1,$(subst :, ,$(t))),SS)))
FAST_LIBS := $(foreach t,$(VT_TAGS),$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(call lib_kinds,$(word 1,$(subst :, ,$(t))),FF)))
MACRO_MASTERS := fakeregfile_128x64 fakeregfile_64x64
MACRO_LIBS := $(foreach m,$(MACRO_MASTERS),$(LIB_DIR)/$(m).lib)
MACRO_LEFS := $(foreach m,$(MACRO_MASTERS),$(LEF_DIR)/$(m).lef)
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach t,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(t)_1x_220121a.lef)

# The kit's files that every flow step reads; check-kit fails on the first
# one missing (FLOW_HOME unset or pointing elsewhere).
.PHONY: check-kit
check-kit:
	@for file in $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS) $(MACRO_LEFS) $(TECH_LEF) $(CELL_LEFS); do \
	  [ -f "$$file" ] || { echo "missing kit file: $$file (FLOW_HOME='$(FLOW_HOME)')"; exit 1; }; \
	done; echo "kit files present under $(PLATFORM_DIR)"
TAP_CELL := TAPCELL_ASAP7_75t_R

# Kit cells kept out of logic: weak and fractional drives, scan flops and
# clock gates (placed only by name or by the scan swap), flops without a scan
# twin and falling-edge flops. Synthesis maps to LVT and RVT alone. Repair in
# the layout may also choose SLVT, and the floorplan check bounds its share.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*
SYNTH_DONT_USE_CELLS := $(DONT_USE_CELLS) *_SL

# BUILD FOLDERS
SYNTH_DIR ?= build/synth
FLOW_DIR ?= build/flow
FLOW_SCRIPTS := flow
NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v

export DESIGN_TOP DESIGN_PARAMETERS THREADS TIMING_MODE RTL_FILES FLOW_SDC SYNTH_SDC PLATFORM_DIR \
  SLOW_LIBS FAST_LIBS MACRO_MASTERS MACRO_LIBS MACRO_LEFS TECH_LEF CELL_LEFS TAP_CELL \
  DONT_USE_CELLS SYNTH_DONT_USE_CELLS SYNTH_DIR FLOW_DIR FLOW_SCRIPTS NETLIST

.DEFAULT_GOAL := all
include tools/tools.mk
include model/model.mk
include tests/four_state/four_state.mk
include tests/netlist/netlist.mk
include tests/review/review.mk
include tests/bench/bench.mk
include flow/views.mk

.PHONY: all test signoff signoff-run function synth synth-test floorplan place cts route final clock-check clock-check-test clock-insertion input-hold \
  layout-figures layout-figures-test check-floorplan check-floorplan-test \
  early ci depth-counts equivalence equivalence-test picture power-sources power-sources-test clean FORCE
all: place

# SIGNATURES
# A stage depends on a signature of its inputs' content and settings, which is
# rewritten only when that changes. The tool layer counts by the tool's name. File dates play no part, so a build
# folder from an earlier session is reused where it still fits.
define signature
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "Inputs changed: $@"; fi
endef

FLOOR_SCRIPTS := $(addprefix $(FLOW_SCRIPTS)/,config.tcl setup.tcl common.tcl floorplan.tcl \
  macros.tcl clock_mux.tcl pins.tcl pdn.tcl bands.tcl scan_swap.tcl)
PLACE_SCRIPTS := $(addprefix $(FLOW_SCRIPTS)/,config.tcl setup.tcl common.tcl place.tcl \
  scan_stitch.tcl timing_report.tcl)

check_inputs = $(if $(strip $(RTL_FILES)),,$(error No RTL files: design.json has no "files" list yet))$(if \
  $(wildcard $(FLOW_SDC)),,$(error No constraints file $(FLOW_SDC)))

# SYNTHESIS
# Synthesis and the equivalence reference read one copy of the RTL, taken
# when the signature is made, so that an edit during a run cannot split them.
SOURCE_DIR = $(SYNTH_DIR)/source
SOURCE_FILES = $(addprefix $(SOURCE_DIR)/,$(RTL_FILES))

$(SYNTH_DIR)/synth.sig: FORCE
	$(check_inputs)
	@rm -rf $(SOURCE_DIR).new && mkdir -p $(SOURCE_DIR).new && cp --parents $(RTL_FILES) $(SOURCE_DIR).new
	$(call signature,$(addprefix $(SOURCE_DIR).new/,$(RTL_FILES)) $(SYNTH_SDC) tools/synth.tcl,\
	  $(SYNTH_TOOL) $(DESIGN_PARAMETERS) $(TIMING_MODE) $(SYNTH_DONT_USE_CELLS) $(notdir $(SLOW_LIBS) $(MACRO_LIBS)))

$(NETLIST): $(SYNTH_DIR)/synth.sig
	@mkdir -p $(SYNTH_DIR)
	@rm -rf $(SOURCE_DIR) && mv $(SOURCE_DIR).new $(SOURCE_DIR)
	RTL_FILES="$(SOURCE_FILES)" $(call synth_run,$(SYNTH_DIR)/synth.log) || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "\[FLOW-040\]" $(SYNTH_DIR)/synth.log | tail -1
	@if $(call synth_undriven,$(SYNTH_DIR)/synth.log); then \
	  echo "synthesis found inputs left open or wires without a driver"; rm -f $@; exit 1; fi

synth: $(NETLIST)

# The undriven check must fail on a case whose leaf instance has an input
# left open.
SYNTH_CASE := tests/cases/synth/open_input.sv
SYNTH_CASE_DIR := build/synth_case
synth-test:
	@rm -rf $(SYNTH_CASE_DIR) && mkdir -p $(SYNTH_CASE_DIR)
	@$(call synth_case_run,$(SYNTH_CASE),open_top,$(SYNTH_CASE_DIR)/open_top.v,$(SYNTH_CASE_DIR)/synth.log) || \
	  { tail -5 $(SYNTH_CASE_DIR)/synth.log; echo "synth-test: 0 passed, 1 failed"; exit 1; }
	@if $(call synth_undriven,$(SYNTH_CASE_DIR)/synth.log); then echo "synth-test: 1 passed, 0 failed"; else \
	  echo "the undriven check missed the open input of $(SYNTH_CASE)"; echo "synth-test: 0 passed, 1 failed"; exit 1; fi

# FLOORPLAN: outline, macros, taps, rate mux, pins, power grid, bands, scan flops
$(FLOW_DIR)/2_floorplan.sig: $(NETLIST) FORCE
	$(call signature,$(NETLIST) $(FLOW_SDC) $(FLOOR_SCRIPTS),$(PNR_TOOL))

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.sig
	$(call pnr_run,$(FLOW_SCRIPTS)/floorplan.tcl,$(FLOW_DIR)/2_floorplan.log)

floorplan: $(FLOW_DIR)/2_floorplan.odb

# PLACEMENT: global placement, scan stitch, repair, legal placement
$(FLOW_DIR)/3_place.sig: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call signature,$(FLOW_DIR)/2_floorplan.odb $(FLOW_SDC) $(PLACE_SCRIPTS),$(PNR_TOOL) $(DONT_USE_CELLS))

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_place.sig
	$(call pnr_run,$(FLOW_SCRIPTS)/place.tcl,$(FLOW_DIR)/3_place.log)

place: $(FLOW_DIR)/3_place.odb

# CLOCK TREES
# From the tree on, every mode at SS and FF is a scene, and the port budgets
# count from the tree's mean arrival.
FLOW_MODES := func64 func32 shift
scene_run = FLOW_MODES="$(FLOW_MODES)" CLOCK_TREE_BUILT=1 $(call pnr_run,$(1),$(2))
STAGE_COMMON := $(addprefix $(FLOW_SCRIPTS)/,config.tcl setup.tcl common.tcl timing_report.tcl clock_report.tcl)

$(FLOW_DIR)/4_1_cts.sig: $(FLOW_DIR)/3_place.odb FORCE
	$(call signature,$(FLOW_DIR)/3_place.odb $(FLOW_SDC) $(STAGE_COMMON) $(FLOW_SCRIPTS)/cts.tcl $(PNR_HOOKS),$(PNR_TOOL))

$(FLOW_DIR)/4_1_cts.odb: $(FLOW_DIR)/4_1_cts.sig
	$(call pnr_run,$(FLOW_SCRIPTS)/cts.tcl,$(FLOW_DIR)/4_1_cts.log)

$(FLOW_DIR)/4_cts.sig: $(FLOW_DIR)/4_1_cts.odb FORCE
	$(call signature,$(FLOW_DIR)/4_1_cts.odb $(FLOW_SDC) $(STAGE_COMMON) $(FLOW_SCRIPTS)/cts_repair.tcl,$(PNR_TOOL) $(FLOW_MODES))

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_cts.sig
	$(call scene_run,$(FLOW_SCRIPTS)/cts_repair.tcl,$(FLOW_DIR)/4_cts.log)

cts: $(FLOW_DIR)/4_cts.odb

# ROUTING
$(FLOW_DIR)/5_route.sig: $(FLOW_DIR)/4_cts.odb FORCE
	$(call signature,$(FLOW_DIR)/4_cts.odb $(FLOW_SDC) $(STAGE_COMMON) $(FLOW_SCRIPTS)/route.tcl,$(PNR_TOOL) $(FLOW_MODES))

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_route.sig
	$(call scene_run,$(FLOW_SCRIPTS)/route.tcl,$(FLOW_DIR)/5_route.log)

route: $(FLOW_DIR)/5_route.odb

# FILL AND FINAL VIEWS
$(FLOW_DIR)/6_final.sig: $(FLOW_DIR)/5_route.odb FORCE
	$(call signature,$(FLOW_DIR)/5_route.odb $(FLOW_SDC) $(STAGE_COMMON) $(FLOW_SCRIPTS)/final.tcl,$(PNR_TOOL) $(FLOW_MODES))

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.sig
	$(call scene_run,$(FLOW_SCRIPTS)/final.tcl,$(FLOW_DIR)/6_final.log)

# The kit's register files have no layout. They stay empty cells in the GDS.
GDS_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_CELLS := $(foreach t,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(t)_220121a.gds)
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb $(FLOW_SCRIPTS)/gds.py
	GDS_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" GDS_CELLS="$(GDS_CELLS)" GDS_ALLOW_EMPTY='^fakeregfile_' \
	  $(PYTHON_EXE) $(FLOW_SCRIPTS)/gds.py $(GDS_TECH) $(FLOW_DIR)/6_final.def $@ $(DESIGN_TOP) > $(FLOW_DIR)/6_final_gds.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/6_final_gds.log; exit 1; }
	@tail -1 $(FLOW_DIR)/6_final_gds.log

final: $(FLOW_DIR)/6_final.gds

# CLOCK TREE CHECK
# Insertion and skew of the core tree at both rates and of the trace tree, at
# SS alone on the extracted wires, against 350 ps and 80 ps. Each rate is
# timed in its own mode, where its branch gate is on: pclk64 and trace_clk in
# func64, pclk32 in func32. The test must fail on the tree before routing
# twice: in func64 with one leaf made late by three delay cells, and in func32
# with the pclk32 branch made late by five delay cells ahead of its gate,
# while pclk64 stays within budget.
clock_check_run = LOAD_DB=$(1) FLOW_SLOW_ONLY=1 CLOCK_TREE_BUILT=1 TIMING_MODE=$(5) CLOCK_CHECK_STAGE=$(2)_$(5) \
  CLOCK_CHECK_SPEF=$(3) CLOCK_CHECK_CASE=$(4) $(call pnr_run,$(FLOW_SCRIPTS)/clock_check.tcl,$(FLOW_DIR)/$(2)_$(5)_clock_check.log)
CLOCK_REPORT := $(FLOW_DIR)/reports/6_final_clocks.txt

clock-check: $(FLOW_DIR)/6_final.odb
	@$(call clock_check_run,$(FLOW_DIR)/6_final.odb,6_final,$(FLOW_DIR)/6_final.spef,,func64); status64=$$?; \
	  $(call clock_check_run,$(FLOW_DIR)/6_final.odb,6_final,$(FLOW_DIR)/6_final.spef,,func32); status32=$$?; \
	  { head -1 $(FLOW_DIR)/reports/6_final_func64_clocks.txt; \
	    for mode in func64 func32; do grep -v '^clock \|^budget' $(FLOW_DIR)/reports/6_final_$${mode}_clocks.txt; done; \
	    tail -1 $(FLOW_DIR)/reports/6_final_func64_clocks.txt; } > $(CLOCK_REPORT); \
	  cat $(CLOCK_REPORT); test $$status64 -eq 0 -a $$status32 -eq 0 -a $$(grep -c ' pass$$' $(CLOCK_REPORT)) -eq 3

clock-check-test: $(FLOW_DIR)/4_cts.odb
	@if $(call clock_check_run,$(FLOW_DIR)/4_cts.odb,clock_check_test,,tests/cases/clock/skewed_leaf.tcl,func64); then \
	  cat $(FLOW_DIR)/reports/clock_check_test_func64_clocks.txt; echo "the clock check passed a skewed tree"; exit 1; fi
	@cat $(FLOW_DIR)/reports/clock_check_test_func64_clocks.txt
	@grep -q '^pclk64 .* fail$$' $(FLOW_DIR)/reports/clock_check_test_func64_clocks.txt || { echo "the late leaf was not found"; exit 1; }
	@if $(call clock_check_run,$(FLOW_DIR)/4_cts.odb,clock_check_test,,tests/cases/clock/late_branch32.tcl,func32); then \
	  cat $(FLOW_DIR)/reports/clock_check_test_func32_clocks.txt; echo "the clock check passed a late pclk32 branch"; exit 1; fi
	@cat $(FLOW_DIR)/reports/clock_check_test_func32_clocks.txt
	@grep -q '^pclk32 .* fail$$' $(FLOW_DIR)/reports/clock_check_test_func32_clocks.txt || { echo "the late pclk32 branch was not found"; exit 1; }

# CLOCK INSERTION of both trees at SS, TT and FF, for the chip's balancing.
# Each corner is read alone, on the final database as it stands, with the
# report and budgets of the clock check. That report times each clock in the
# mode that the constraints give, where case analysis holds one branch gate
# off, so each rate is read in its own mode: pclk64 and trace_clk in func64,
# pclk32 in func32.
insertion_run = LOAD_DB=$(FLOW_DIR)/6_final.odb FLOW_CORNER_LIBS="$(views_libs_$(1))" CLOCK_TREE_BUILT=1 \
  TIMING_MODE=$(2) CLOCK_CHECK_STAGE=6_final_$(1)_$(2) CLOCK_CHECK_SPEF=$(FLOW_DIR)/6_final.spef CLOCK_CHECK_CASE= \
  $(call pnr_run,$(FLOW_SCRIPTS)/clock_check.tcl,$(FLOW_DIR)/6_final_$(1)_$(2)_clock_check.log)
INSERTION_REPORT := $(FLOW_DIR)/reports/6_final_insertion.txt

clock-insertion:
	@for file in $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef; do \
	  test -s $$file || { echo "no $$file: run make final first"; exit 1; }; done
	@mkdir -p $(FLOW_DIR)/reports && printf '%-6s %-10s %-6s %6s %9s %9s %7s %s\n' \
	  corner clock tree sinks min_ps insert_ps skew_ps result > $(INSERTION_REPORT)
	@$(foreach corner,ss tt ff,$(foreach mode,func64 func32,$(call insertion_run,$(corner),$(mode)) || exit 1;) \
	  grep '^\(pclk64\|trace_clk\) ' $(FLOW_DIR)/reports/6_final_$(corner)_func64_clocks.txt | sed 's/^/$(corner)     /' >> $(INSERTION_REPORT); \
	  grep '^pclk32 ' $(FLOW_DIR)/reports/6_final_$(corner)_func32_clocks.txt | sed 's/^/$(corner)     /' >> $(INSERTION_REPORT);)
	@cat $(INSERTION_REPORT)

# HOLD BUFFERS behind the input ports of the final netlist, with their area
# and chain delay at FF from the SDF of the rate switch run
input-hold:
	@test -s $(SDF_DIR)/$(DESIGN_TOP)_ff.sdf || { echo "no FF SDF: run make rate-switch-sdf first"; exit 1; }
	@$(PYTHON_EXE) scripts/input_hold.py $(FLOW_DIR)/6_final.v $(SDF_DIR)/$(DESIGN_TOP)_ff.sdf $(CELL_LEFS) \
	  | tee $(FLOW_DIR)/reports/6_final_input_hold.txt; exit $${PIPESTATUS[0]}

# LAYOUT FIGURES
# Utilization of the synthesized cells and macros that sized the core, after
# the scan swap and taps at the floorplan, and at the end, and the SLVT share
# of the final instances against 32%. The test must fail on the final layout with
# every cell swapped to SLVT.
figures_run = LOAD_DB=$(1) FIGURES_REPORT=$(FLOW_DIR)/reports/$(2)_figures.txt FIGURES_CASE=$(3) \
  $(call pnr_run,$(FLOW_SCRIPTS)/layout_figures.tcl,$(FLOW_DIR)/$(2)_figures.log)

layout-figures: $(FLOW_DIR)/6_final.odb
	@grep -h '^Floorplan: cells and macros' $(FLOW_DIR)/2_floorplan.log || { echo "no outline line in the floorplan log"; exit 1; }
	@$(call figures_run,$(FLOW_DIR)/2_floorplan.odb,2_floorplan,) && cat $(FLOW_DIR)/reports/2_floorplan_figures.txt
	@$(call figures_run,$(FLOW_DIR)/6_final.odb,6_final,) && cat $(FLOW_DIR)/reports/6_final_figures.txt

layout-figures-test: $(FLOW_DIR)/6_final.odb
	@if $(call figures_run,$(FLOW_DIR)/6_final.odb,figures_test,tests/cases/figures/all_slvt.tcl); then \
	  cat $(FLOW_DIR)/reports/figures_test_figures.txt; echo "the figures passed an all-SLVT layout"; exit 1; fi
	@grep 'Layout figures' $(FLOW_DIR)/figures_test_figures.log

# POWER FEED POINTS
# The sign-off configuration's feed points must be those that the generator
# gives for the floorplan's M9 straps. The test must fail on straps too far
# apart for the bump array.
power-sources: $(FLOW_DIR)/2_floorplan.odb
	@$(PYTHON_EXE) scripts/power_sources.py $(FLOW_DIR)/2_floorplan.def > $(FLOW_DIR)/reports/power_sources.txt
	@sed -n '/^sources.VDD/,/]]$$/p; /^sources.VSS/,/]]$$/p' signoff/$(DESIGN_TOP).toml | \
	  diff $(FLOW_DIR)/reports/power_sources.txt - > /dev/null \
	  || { echo "signoff/$(DESIGN_TOP).toml holds other feed points than scripts/power_sources.py gives"; exit 1; }
	@echo "feed points: $$(grep -o M9 $(FLOW_DIR)/reports/power_sources.txt | wc -l) on M9, as in the sign-off configuration"

power-sources-test:
	@if $(PYTHON_EXE) scripts/power_sources.py tests/cases/power/sparse_straps.def > /dev/null; then \
	  echo "the feed points were made on straps 21.6 um apart"; exit 1; fi

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

# A script of one's own in the flow's environment, for inspecting a stage
script:
	$(call pnr_run,$(SCRIPT),$(FLOW_DIR)/script.log)
	@cat $(FLOW_DIR)/script.log | grep -v '^read '

# EQUIVALENCE of the placed netlist with the RTL
$(FLOW_DIR)/equivalence/passed: $(FLOW_DIR)/3_place.odb $(EQ_INPUTS)
	RTL_FILES="$(SOURCE_FILES)" $(call eq_run,$(FLOW_DIR)/3_place.v,$(FLOW_DIR)/equivalence)
	@touch $@

equivalence: $(FLOW_DIR)/equivalence/passed

# The proof must find the difference in a copy of the placed netlist whose
# first output port buffer is an inverter. It exits 1 for a difference, and 0 or 2 fail the test.
MUTATION := tests/cases/equivalence/mutation.sed
equivalence-test: $(FLOW_DIR)/3_place.odb $(EQ_INPUTS)
	@mkdir -p $(FLOW_DIR)/equivalence_test
	@sed -f $(MUTATION) $(FLOW_DIR)/3_place.v > $(FLOW_DIR)/equivalence_test/mutated.v
	@if cmp -s $(FLOW_DIR)/3_place.v $(FLOW_DIR)/equivalence_test/mutated.v; then \
	  echo "the mutation changed nothing"; echo "equivalence-test: 0 passed, 1 failed"; exit 1; fi
	@RTL_FILES="$(SOURCE_FILES)" $(call eq_run,$(FLOW_DIR)/equivalence_test/mutated.v,$(FLOW_DIR)/equivalence_test/job); \
	  status=$$?; if [ $$status -eq 1 ]; then echo "equivalence-test: 1 passed, 0 failed"; \
	  else echo "mutated netlist gave exit $$status"; echo "equivalence-test: 0 passed, 1 failed"; exit 1; fi

# FLOORPLAN CHECK of the placed design and the flow settings
CHECK_LEFS := $(CELL_LEFS) $(MACRO_LEFS)
check-floorplan: $(FLOW_DIR)/3_place.odb
	tclsh $(FLOW_SCRIPTS)/check_floorplan.tcl $(FLOW_DIR)/3_place.def $(FLOW_SCRIPTS)/config.tcl $(CHECK_LEFS) \
	  | tee $(FLOW_DIR)/reports/check_floorplan.txt; exit $${PIPESTATUS[0]}

# The check must fail on a bad floorplan, with exactly the expected findings.
check-floorplan-test:
	@mkdir -p $(FLOW_DIR)/reports
	@if tclsh $(FLOW_SCRIPTS)/check_floorplan.tcl tests/cases/floorplan/bad_floorplan.def $(FLOW_SCRIPTS)/config.tcl \
	  $(CHECK_LEFS) > $(FLOW_DIR)/reports/check_floorplan_test.txt; then \
	  echo "floorplan check passed a bad floorplan"; echo "check-floorplan-test: 0 passed, 1 failed"; exit 1; fi
	@sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(FLOW_DIR)/reports/check_floorplan_test.txt | sort > $(FLOW_DIR)/reports/check_floorplan_test.found
	@if sort tests/cases/floorplan/expected_failures.txt | diff - $(FLOW_DIR)/reports/check_floorplan_test.found; then \
	  echo "check-floorplan-test: 1 passed, 0 failed"; else echo "check-floorplan-test: 0 passed, 1 failed"; exit 1; fi

# EARLY SIGN-OFF on the placed DEF
early: $(FLOW_DIR)/3_place.odb
	signoff run signoff/$(DESIGN_TOP).toml --early $(FLOW_DIR)/3_place.def

# CELL COUNTS at the hold depths of the plan's range, at first synthesis
DEPTHS ?= 32 40 48 56 64
depth-counts:
	@for depth in $(DEPTHS); do \
	  $(MAKE) --no-print-directory synth HOLD_DEPTH=$$depth SYNTH_DIR=$(SYNTH_DIR)/depth_$$depth > /dev/null || exit 1; \
	  printf "HOLD_DEPTH %s: " $$depth; grep -h "\[FLOW-040\]" $(SYNTH_DIR)/depth_$$depth/synth.log | tail -1 | sed 's/.*\] //'; \
	done

# CELL COUNTS by unit, from a synthesis of its own that keeps every module
unit-counts:
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(SYNTH_DIR)/units SYNTH_UNITS=1 > /dev/null || exit 1
	@grep -h "\[FLOW-040\]" $(SYNTH_DIR)/units/synth.log | tail -1 | sed 's/.*\] //'
	@python3 scripts/unit_counts.py $(SYNTH_DIR)/units/$(DESIGN_TOP).v

# PICTURES of the placed and the final layout
picture_run = PICTURE_DEF=$(1) PICTURE_FILE=$(2) QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -exit $(FLOW_SCRIPTS)/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

picture: $(FLOW_DIR)/6_final.odb
	$(call picture_run,$(FLOW_DIR)/3_place.def,$(FLOW_DIR)/placed.png)
	convert $(FLOW_DIR)/placed.png -resize 50% -colors 64 runs/placed.png
	$(call picture_run,$(FLOW_DIR)/6_final.def,$(FLOW_DIR)/final.png)
	convert $(FLOW_DIR)/final.png -resize 50% -colors 64 runs/final.png

# CI: the flow through global placement and its checks
# The equivalence proof runs last, since it takes longest and make stops at
# the first target that fails.
ci: place check-floorplan check-floorplan-test early equivalence

# TEST: what CI runs. The sign-off command judges the lock, the design
# description, the testbench, its coverage and its mutants on the RTL; the
# four-state reset check and its failing case follow, then the review cases
# of the early key framing with their control, the check of the upstream
# cycle table with its failing case, and the three controls of the bench (the
# run dlp against copies that read the received DLP, review_desync against
# copies that mishandle flits that the early parse started from another
# state, and replay_corrupt, a run outside the design description, against
# copies that lose a replayed corruption); the flow runs through global
# placement with its own checks and the equivalence proof with its failing
# case. The three lanes run side by side ('//' in the step list, see
# scripts/run_steps.sh). A step that fails but stands as a row of its own
# name in signoff/pending is reported as a listed miss; any other failure
# fails the test. The last line counts the steps.
SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_FUNCTION_JOBS ?= 8
TEST_STEPS := function \
  // four-state four-state-test review-cases review-cases-control cycle-table cycle-table-test \
     bench-dlp-control bench-desync-control bench-feed-control bench-replay-control bench-rules-control \
  // synth-test place check-floorplan check-floorplan-test power-sources power-sources-test early equivalence equivalence-test

# SIGN-OFF: the flow to GDS, then the whole sign-off run in every mode and
# corner beside the project's own checks with their failing cases, which read
# the same database. The sign-off command keeps its own verdict. Each mode's
# timing audit holds a worker for every corner of that mode, so fewer than
# seven jobs audit the modes one at a time. SIGNOFF_ARGS takes --release and
# --record.
SIGNOFF_JOBS ?= 7
SIGNOFF_ARGS ?=
SIGNOFF_STEPS := final :: signoff-run \
  // four-state four-state-test review-cases review-cases-control cycle-table cycle-table-test \
     bench-dlp-control bench-desync-control bench-feed-control bench-replay-control bench-rules-control power-sources power-sources-test \
  // scan-shift scan-shift-test rate-switch rate-switch-test rate-switch-sdf rate-switch-sdf-test \
     clock-check clock-check-test layout-figures layout-figures-test views views-test

function:
	signoff run signoff/$(DESIGN_TOP).toml --only $(SIGNOFF_FUNCTION_CHECKS) -j $(SIGNOFF_FUNCTION_JOBS) --out build/signoff/function

signoff-run: $(FLOW_DIR)/6_final.gds
	signoff run signoff/$(DESIGN_TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/$(DESIGN_TOP)

test:
	@MAKE="$(MAKE)" THREADS=$(THREADS) scripts/run_steps.sh build/test $(TEST_STEPS)

signoff:
	@MAKE="$(MAKE)" THREADS=$(THREADS) scripts/run_steps.sh build/signoff_steps $(SIGNOFF_STEPS)
