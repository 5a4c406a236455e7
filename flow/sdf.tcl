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
# Options of the layout tool that OpenROAD lacks come from the tool layer's
# hooks, and are empty without them.
proc tool_sdf_options {} {
  return {}
}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
write_sdf -divider / -digits 4 {*}[tool_sdf_options] $::env(SDF_FILE)
