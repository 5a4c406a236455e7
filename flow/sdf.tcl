set flow_scripts $::env(FLOW_SCRIPTS)
source $flow_scripts/config.tcl

# LIBRARIES of one corner
# No constraints are read. Case analysis of a mode would leave the arcs of
# the other rate's clock branch out of the file, and the rate switch runs
# through both.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(FLOW_CORNER_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# DESIGN AND PARASITICS
# A failing case edits the database first and writes its own netlist.
read_db $::env(LOAD_DB)
if {[info exists ::env(SDF_CASE)] && $::env(SDF_CASE) ne ""} {
  source $::env(SDF_CASE)
  write_verilog $::env(SDF_NETLIST)
}
read_spef $::env(SDF_SPEF)

# DELAYS
# Set and reset arcs that the timer leaves out still get their delays.
write_sdf -divider / -digits 4 -compute_unused_arcs $::env(SDF_FILE)
