set flow_scripts $::env(FLOW_SCRIPTS)
source $flow_scripts/config.tcl
set ::env(LOAD_DB) $::env(FLOW_DIR)/4_cts.odb
source $flow_scripts/setup.tcl
source $flow_scripts/common.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment

# GLOBAL ROUTE
global_route -congestion_report_file $flow_dir/reports/5_1_congestion.rpt
estimate_parasitics -global_routing
source $flow_scripts/timing_report.tcl
timing_report 5_1_global_route

# REPAIR on global routes
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $route_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/5_1_congestion_repaired.rpt
estimate_parasitics -global_routing
timing_report 5_1_global_route_repaired
write_db $flow_dir/5_1_global_route.odb

# DETAILED ROUTE
detailed_route -output_drc $flow_dir/reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 0
set antennas [check_antennas -report_file $flow_dir/reports/5_2_antennas.rpt]
puts "Antenna violations after routing: $antennas"

check_supplies
save_stage 5_route
