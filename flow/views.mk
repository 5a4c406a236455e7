# HAND-OFF VIEWS
# The views are written from the final database as it stands, so that no
# stage of the flow runs here: make final first. Views of a database that
# changes during the run are refused. Each timing view takes a session of its
# own, with only its corner's libraries, because a session with several
# corners loaded has given the fast view the slow corner's figures.
VIEWS_DIR := build/views
VIEWS_DB := $(FLOW_DIR)/6_final.odb
VIEWS_SPEF := $(FLOW_DIR)/6_final.spef
VIEWS_GDS := $(FLOW_DIR)/6_final.gds
VIEWS_INPUTS := $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_GDS)

# TIMING VIEWS: one for each rate and corner, from SS to FF
VIEWS_RATES := func64 func32
VIEWS_CORNERS := ss tt ff
views_libs_ss = $(SLOW_LIBS)
views_libs_tt = $(foreach t,$(VT_TAGS),$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(call lib_kinds,$(word 1,$(subst :, ,$(t))),TT)))
views_libs_ff = $(FAST_LIBS)
VIEWS_TIMING := $(foreach rate,$(VIEWS_RATES),$(foreach corner,$(VIEWS_CORNERS),views-$(rate)-$(corner)))
VIEWS_LIBS := $(foreach view,$(VIEWS_TIMING),$(VIEWS_DIR)/$(DESIGN_TOP)_$(subst -,_,$(view:views-%=%)).lib)

# The corner check looks at the clock-to-output of one PIPE output and the
# minimum period of its clock, at each rate.
VIEWS_PORT := htx_data[0]
views_clock_func64 := pclk64
views_clock_func32 := pclk32

# The database check compares the models' clock-to-output of these ports,
# an output of each group and clock, with the final database's arrivals at
# the same corner. Table interpolation kept the difference under 1 ps on
# route_04, so the tolerance is the larger of 1% and 2 ps.
VIEWS_COMPARE_PORTS := htx_data[0] htx_sof dtx_data[511] dtx_valid rate_ack trc_out_data[0] trc_out_valid ring_out_valid
VIEWS_TOLERANCE_PERCENT := 1
VIEWS_TOLERANCE_PS := 2

VIEWS_FILES = $(addprefix $(VIEWS_DIR)/$(DESIGN_TOP),.gds .lef .v .spef _pins.txt $(foreach mode,$(FLOW_MODES),_$(mode).sdc)) \
  $(VIEWS_LIBS)
views_files_check = missing=0; for file in $(1); do test -s $$file || { echo "missing or empty: $$file"; missing=1; }; done; \
  test $$missing -eq 0

# The constraints that each timing view was made from, as the timer held them
VIEWS_MODEL_SDCS := $(patsubst $(VIEWS_DIR)/%.lib,$(VIEWS_DIR)/logs/%_model.sdc,$(VIEWS_LIBS))
views_driver_check = grep -l set_driving_cell $(1); test $$? -eq 1
VIEWS_SDCS = $(foreach mode,$(FLOW_MODES),$(VIEWS_DIR)/$(DESIGN_TOP)_$(mode).sdc)

.PHONY: views views-inputs views-layout views-test $(VIEWS_TIMING)

views-inputs:
	@$(call views_files_check,$(VIEWS_INPUTS)) || { echo "run make final first"; exit 1; }
	@test ! $(VIEWS_DB) -nt $(VIEWS_SPEF) -a ! $(VIEWS_DB) -nt $(VIEWS_GDS) || { echo "SPEF or GDS older than $(VIEWS_DB)"; exit 1; }
	@rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)/logs
	@ls -l --time-style=+%s $(VIEWS_INPUTS) > $(VIEWS_DIR)/logs/inputs.txt

# Abstract, netlist, pin order and the constraints of each mode, in the
# session that the final stage used. The timer writes each driving cell with
# the library of the first corner loaded (SS), so the hand-off constraints
# drop that name and hold at any corner. Each timing view is made from its
# mode's hand-off constraints without the drivers, which its session adds
# back for the database check.
views-layout: views-inputs
	@LOAD_DB=$(VIEWS_DB) FLOW_MODES="$(FLOW_MODES)" CLOCK_TREE_BUILT=1 VIEWS_DIR=$(VIEWS_DIR) \
	  $(call pnr_run,$(FLOW_SCRIPTS)/views.tcl,$(VIEWS_DIR)/logs/views.log) || { tail -20 $(VIEWS_DIR)/logs/views.log; exit 1; }
	@for mode in $(FLOW_MODES); do \
	  sdc=$(VIEWS_DIR)/$(DESIGN_TOP)_$$mode.sdc; \
	  sed -i -e '/^# libraries:/d' -e '/^set_driving_cell /s/ -library [^ ]*//' $$sdc; \
	  grep -v '^set_driving_cell ' $$sdc > $(VIEWS_DIR)/logs/$${mode}_without_drivers.sdc; \
	  grep '^set_driving_cell ' $$sdc > $(VIEWS_DIR)/logs/$${mode}_drivers.sdc; \
	done
	@cp $(VIEWS_SPEF) $(VIEWS_DIR)/$(DESIGN_TOP).spef
	@cp $(VIEWS_GDS) $(VIEWS_DIR)/$(DESIGN_TOP).gds

$(VIEWS_TIMING): views-%: views-layout
	@LOAD_DB=$(VIEWS_DB) FLOW_CORNER_LIBS="$(views_libs_$(lastword $(subst -, ,$*)))" VIEWS_SPEF=$(VIEWS_SPEF) \
	  VIEWS_MODEL_SDC=$(VIEWS_DIR)/logs/$(firstword $(subst -, ,$*))_without_drivers.sdc \
	  VIEWS_DRIVER_SDC=$(VIEWS_DIR)/logs/$(firstword $(subst -, ,$*))_drivers.sdc VIEWS_DIR=$(VIEWS_DIR) \
	  VIEWS_NAME=$(DESIGN_TOP)_$(subst -,_,$*) VIEWS_PORTS='$(VIEWS_COMPARE_PORTS)' \
	  $(call pnr_run,$(FLOW_SCRIPTS)/views_timing.tcl,$(VIEWS_DIR)/logs/$(subst -,_,$*).log) \
	  || { tail -20 $(VIEWS_DIR)/logs/$(subst -,_,$*).log; exit 1; }

# LOAD CHECKS
# Each view is read in a session of its own, the SPEF and the constraints
# over the hand-off netlist with the TT libraries.
views_load = VIEWS_LOAD_KIND=$(1) VIEWS_LOAD_FILE=$(2) VIEWS_NETLIST=$(VIEWS_DIR)/$(DESIGN_TOP).v \
  FLOW_CORNER_LIBS="$(views_libs_tt)" $(call pnr_run,$(FLOW_SCRIPTS)/views_load.tcl,$(3)) \
  && grep '^Loaded ' $(3) || { grep -h 'Error\|ERROR' $(3) | head -3; echo "$(2) does not load as $(1)"; false; }
views_outline = $$(sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\) ;/\1 \2/p' $(1) | head -1)
views_gds_load = $(PYTHON_EXE) $(FLOW_SCRIPTS)/views_gds.py $(1) $(DESIGN_TOP) $(call views_outline,$(2))
VIEWS_LOADS = lef:$(VIEWS_DIR)/$(DESIGN_TOP).lef netlist:$(VIEWS_DIR)/$(DESIGN_TOP).v \
  spef:$(VIEWS_DIR)/$(DESIGN_TOP).spef $(addprefix liberty:,$(VIEWS_LIBS)) $(addprefix sdc:,$(VIEWS_SDCS))

# DATABASE CHECK of each timing view against its own session's report
views_compare = tclsh $(FLOW_SCRIPTS)/views_compare.tcl $(1) $(2) $(3) $(VIEWS_TOLERANCE_PERCENT) $(VIEWS_TOLERANCE_PS)

views: views-layout $(VIEWS_TIMING)
	@$(call views_driver_check,$(VIEWS_MODEL_SDCS)) || { echo "timing views read with driving cells"; exit 1; }
	@status=0; $(foreach rate,$(VIEWS_RATES),tclsh $(FLOW_SCRIPTS)/views_check.tcl '$(VIEWS_PORT)' $(views_clock_$(rate)) \
	  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(rate)_$(corner).lib) \
	  >> $(VIEWS_DIR)/logs/corners.txt 2>&1 || status=1;) cat $(VIEWS_DIR)/logs/corners.txt; exit $$status
	@status=0; $(foreach view,$(VIEWS_TIMING),$(call views_compare,$(VIEWS_DIR)/$(DESIGN_TOP)_$(subst -,_,$(view:views-%=%)).lib,\
	  $(VIEWS_DIR)/logs/$(DESIGN_TOP)_$(subst -,_,$(view:views-%=%))_ports.txt,\
	  $(VIEWS_DIR)/$(DESIGN_TOP)_$(firstword $(subst -, ,$(view:views-%=%))).sdc) >> $(VIEWS_DIR)/logs/database.txt 2>&1 \
	  || status=1;) grep -h '^\(tisza\|FAIL\|[0-9]* arcs\)' $(VIEWS_DIR)/logs/database.txt; exit $$status
	@tclsh $(FLOW_SCRIPTS)/views_sdc.tcl $(VIEWS_SDCS)
	@tclsh $(FLOW_SCRIPTS)/views_pins.tcl $(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_DIR)/$(DESIGN_TOP)_pins.txt
	@$(call views_gds_load,$(VIEWS_DIR)/$(DESIGN_TOP).gds,$(VIEWS_DIR)/$(DESIGN_TOP).lef)
	@status=0; for load in $(VIEWS_LOADS); do \
	  kind=$${load%%:*}; file=$${load#*:}; \
	  $(call views_load,$$kind,$$file,$(VIEWS_DIR)/logs/load_$$(basename $$file).log) || status=1; \
	done; exit $$status
	@ls -l --time-style=+%s $(VIEWS_INPUTS) | cmp -s - $(VIEWS_DIR)/logs/inputs.txt \
	  || { echo "the final database changed during the run: run make views again"; exit 1; }
	@$(call views_files_check,$(VIEWS_FILES))
	@ls -l $(VIEWS_FILES)

# The corner check must fail where the fast view carries the slow corner's
# arcs (here the SS view in its place), the driver check on the hand-off
# constraints, and the file check on an empty view. The database check must
# fail on the FF view held to the SS report, the stand-alone check on the
# block's own constraints (which source the sign-off command's procedures),
# the pin check on an abstract with two pins traded, and each load check on
# a copy of its view cut in half.
VIEWS_TEST_DIR := build/views_test
VIEWS_PIN_CASE := tests/cases/views/swapped_pins.sed
views_expect_failure = if $(1) > $(VIEWS_TEST_DIR)/$(2).log 2>&1; then echo "$(3)"; failed=$$((failed + 1)); \
  else passed=$$((passed + 1)); fi

views-test:
	@$(call views_files_check,$(VIEWS_FILES)) || { echo "run make views first"; exit 1; }
	@rm -rf $(VIEWS_TEST_DIR) && mkdir -p $(VIEWS_TEST_DIR)
	@sed -f $(VIEWS_PIN_CASE) $(VIEWS_DIR)/$(DESIGN_TOP).lef > $(VIEWS_TEST_DIR)/swapped.lef
	@for file in $(VIEWS_DIR)/$(DESIGN_TOP).gds $(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_DIR)/$(DESIGN_TOP).v \
	  $(VIEWS_DIR)/$(DESIGN_TOP).spef $(filter %_func64_ff.lib,$(VIEWS_LIBS)) $(VIEWS_DIR)/$(DESIGN_TOP)_func64.sdc; do \
	  head -c $$(( $$(stat -c %s $$file) / 2 )) $$file > $(VIEWS_TEST_DIR)/half_$$(basename $$file); \
	done
	@passed=0; failed=0; \
	  $(call views_expect_failure,tclsh $(FLOW_SCRIPTS)/views_check.tcl '$(VIEWS_PORT)' pclk64 \
	    $(filter %_func64_ss.lib,$(VIEWS_LIBS)) $(filter %_func64_ss.lib,$(VIEWS_LIBS)),corners,the check passed a fast view with the slow arcs); \
	  $(call views_expect_failure,$(call views_driver_check,$(VIEWS_DIR)/$(DESIGN_TOP)_func64.sdc),drivers,the driver check passed constraints with driving cells); \
	  $(call views_expect_failure,$(call views_files_check,/dev/null),files,the file check passed an empty view); \
	  $(call views_expect_failure,$(call views_compare,$(filter %_func64_ff.lib,$(VIEWS_LIBS)),$(VIEWS_DIR)/logs/$(DESIGN_TOP)_func64_ss_ports.txt,$(VIEWS_DIR)/$(DESIGN_TOP)_func64.sdc),database,the database check passed the FF view against the SS report); \
	  $(call views_expect_failure,tclsh $(FLOW_SCRIPTS)/views_sdc.tcl $(FLOW_SDC),standalone,the stand-alone check passed constraints that source a file); \
	  $(call views_expect_failure,tclsh $(FLOW_SCRIPTS)/views_pins.tcl $(VIEWS_TEST_DIR)/swapped.lef $(VIEWS_DIR)/$(DESIGN_TOP)_pins.txt,pins,the pin check passed two traded pins); \
	  $(call views_expect_failure,$(call views_gds_load,$(VIEWS_TEST_DIR)/half_$(DESIGN_TOP).gds,$(VIEWS_DIR)/$(DESIGN_TOP).lef),load_gds,half a GDS loaded); \
	  for load in lef:$(DESIGN_TOP).lef netlist:$(DESIGN_TOP).v spef:$(DESIGN_TOP).spef liberty:$(DESIGN_TOP)_func64_ff.lib \
	    sdc:$(DESIGN_TOP)_func64.sdc; do \
	    kind=$${load%%:*}; file=$(VIEWS_TEST_DIR)/half_$${load#*:}; \
	    $(call views_expect_failure,$(call views_load,$$kind,$$file,$(VIEWS_TEST_DIR)/load_$$kind.log),load_$$kind.check,half a view loaded as $$kind); \
	  done; \
	  grep -h '^FAIL\|does not load\|Error\|usage' $(VIEWS_TEST_DIR)/*.log | cut -c1-160; \
	  echo "views-test: $$passed passed, $$failed failed"; test $$failed -eq 0
