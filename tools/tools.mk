# Tool commands and their options. The top Makefile names only these variables.

SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
EQ_TOOL    := eqcheck
SIM_TOOL   := poppy

# SYNTHESIS
# The script reads its settings from the environment that make exports.
synth_run = $(SYNTH_TOOL) tools/synth.tcl > $(1) 2>&1

# Inputs left open and wires without a driver, as synthesis reports them.
# Synthesis reads such a signal as 0 where the equivalence reference and a
# four-state simulation read an unknown, so any such line fails the step.
synth_undriven = grep -h '\[WIR-00[14]\]' $(1)

# Synthesis of one small case alone: files, top module, netlist and log
synth_case_run = $(SYNTH_TOOL) --top $(2) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) -o $(3) $(1) > $(4) 2>&1

# PLACE AND ROUTE
# One stage script a call; the log keeps the tool's own messages. The hooks
# hold the tool's own options, which the flow scripts take from procs.
PNR_HOOKS := tools/pnr_hooks.tcl
pnr_run = PNR_HOOKS=$(PNR_HOOKS) $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null

# EQUIVALENCE
EQ_INPUTS := tools/eqcheck.sh
eq_run = tools/eqcheck.sh $(1) $(2)

# SIMULATION
# Four-state run of one bench: file list, top module, seed and log. The
# simulator exits 1 on $error.
sim_run = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS) --build-threads $(THREADS) > $(4) 2>&1

# Bench output of a simulation log, without the messages that the simulator
# itself prints, some of them after the bench has finished.
sim_output = grep -v '^$(SIM_TOOL): ' $(1)

# Gate-level run of one bench: as sim_run, with the cell models' specify
# blocks left out, so that only delays written in the models act.
sim_netlist_run = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) -nospecify --threads $(THREADS) --build-threads $(THREADS) > $(4) 2>&1

# Gate-level run with the cell models' specify blocks, for a bench that
# annotates its own SDF
sim_sdf_run = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS) --build-threads $(THREADS) > $(4) 2>&1

# Gate-level timing check failures in a simulation log, one a line: the
# time in ticks of the bench's precision, the instance and the check
sim_timing_failures = sed -n 's/.*timing check \$$\([a-z]*\) failed in \([^ ]*\) at tick \([0-9]*\) .*/\3 \2 \1/p' $(1)

# SDF entries that matched nothing in the design, as the simulator counts them
sim_sdf_unapplied = grep 'entries were not applied' $(1)

# TOOL CHECK
# CI calls this first, so that a missing tool fails at once by name.
.PHONY: check-tools
check-tools:
	@for command in $(SYNTH_TOOL) $(PNR_TOOL) $(EQ_TOOL) $(SIM_TOOL); do \
	  command -v $$command > /dev/null || { echo "missing command: $$command"; exit 1; }; \
	done
