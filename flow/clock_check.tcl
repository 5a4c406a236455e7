set flow_scripts $::env(FLOW_SCRIPTS)
source $flow_scripts/config.tcl
source $flow_scripts/setup.tcl
source $flow_scripts/common.tcl

# Parasitics of the routed layout where there is one, else estimates.
if {[info exists ::env(CLOCK_CHECK_SPEF)] && $::env(CLOCK_CHECK_SPEF) ne ""} {
  read_spef $::env(CLOCK_CHECK_SPEF)
} else {
  estimate_parasitics -placement
}
if {[info exists ::env(CLOCK_CHECK_CASE)] && $::env(CLOCK_CHECK_CASE) ne ""} {
  source $::env(CLOCK_CHECK_CASE)
  estimate_parasitics -placement
}
source $flow_scripts/clock_report.tcl
# The constraints were read in TIMING_MODE, which the caller sets.
set failed [clock_report $::env(CLOCK_CHECK_STAGE) $::env(TIMING_MODE)]
if {$failed > 0} {
  error "$failed clock trees over budget"
}
