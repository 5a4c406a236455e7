set flow_scripts $::env(FLOW_SCRIPTS)
source $flow_scripts/config.tcl
set ::env(LOAD_DB) $::env(FLOW_DIR)/3_place.odb
source $flow_scripts/setup.tcl
source $flow_scripts/common.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# TREES
# The core tree starts at the rate mux output and serves func64, func32 and
# shift alike, the trace and ring trees at their own muxes. The mux cells are
# fixed and dont_touch from the floorplan on. Skew is bounded at half its
# budget, so that the builder does not trade it for data slack.
unset_dont_use $cts_buffers
clock_tree_synthesis -buf_list $cts_buffers -root_buf [lindex $cts_buffers 0] \
  {*}[tool_cts_options [expr {$cts_max_skew * 1000 / 2}]]
set_propagated_clock [all_clocks]
detailed_placement
check_placement

estimate_parasitics -placement
# A first look at the trees in the func64 constraints that this stage reads
# (pclk64 and trace_clk), with both corners' cells loaded. The clock check
# times both rates on the final layout.
source $flow_scripts/clock_report.tcl
clock_report 4_1_cts func64
save_stage 4_1_cts
