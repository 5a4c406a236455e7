# SETTINGS FROM MAKE
set top        $::env(DESIGN_TOP)
set out_dir    $::env(SYNTH_DIR)
set rtl_files  $::env(RTL_FILES)
set parameters $::env(DESIGN_PARAMETERS)

set_thread_count $::env(THREADS)
set_flatten_separator /

# LIBRARIES
# Slow corner, LVT and RVT for logic. SLVT is read for the cells that the RTL
# places by name (rate mux) and barred for everything else, so that the
# layout's repair alone spends the SLVT share.
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE_CELLS)

# DESIGN
# For the count by unit only: every module stays, and logic is still
# optimised across their borders before the cells are grouped into them. The
# CRC trees and the key framers keep their borders too, so that they are
# counted apart.
if {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS)} {
  set_keep_hierarchy -all -across
  set_keep_hierarchy ftj_crc_data ftj_tlp_framer
}
set rtl_options [list -top $top]
foreach assignment $parameters {
  lappend rtl_options -parameter $assignment
}
read_rtl {*}$rtl_options {*}$rtl_files

# Registers stay as written so that the RTL check and the scan swap can pair
# them by name. Equal and constant registers are kept as well.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# The constraints source the sign-off command's procedures.
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
set_layout_estimate -figures {wires 1.2}

# BUILD
synthesize -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.rpt
report_checks -unconstrained -path_count 1 > $out_dir/unconstrained.rpt

write_netlist $out_dir/$top.v
