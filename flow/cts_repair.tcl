set flow_scripts $::env(FLOW_SCRIPTS)
source $flow_scripts/config.tcl
set ::env(LOAD_DB) $::env(FLOW_DIR)/4_1_cts.odb
source $flow_scripts/setup.tcl
source $flow_scripts/common.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# REPAIR behind the tree
# Every mode at SS and FF is a scene here, and the port budgets count from
# the tree's mean arrival.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $cts_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement

estimate_parasitics -placement
check_supplies
source $flow_scripts/timing_report.tcl
timing_report 4_cts
save_stage 4_cts
