set flow_scripts $::env(FLOW_SCRIPTS)
source $flow_scripts/config.tcl

# LIBRARIES of one corner
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(FLOW_CORNER_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(LOAD_DB)

# CONSTRAINTS without input drivers
# The model is written from the hand-off constraints of its mode without the
# set_driving_cell lines, because the model would count the driving cell into
# every arc, the clock ports' too.
read_sdc $::env(VIEWS_MODEL_SDC)
read_spef $::env(VIEWS_SPEF)

# TIMING MODEL
set view $::env(VIEWS_NAME)
set views_dir $::env(VIEWS_DIR)
write_sdc $views_dir/logs/${view}_model.sdc
write_timing_model -library_name $view -cell_name $::env(DESIGN_TOP) $views_dir/$view.lib

# CLOCK TO OUTPUT with the drivers, as the block was signed off
# For each port, the latest and earliest arrival of a rise and a fall after
# the clock reaches its port, and the slew there. The driving cell's own
# delay to the clock port is left out, as a chip-level driver replaces it.
read_sdc $::env(VIEWS_DRIVER_SDC)
proc clock_to_output {port delay edge} {
  with_output_to_variable text {
    report_checks -path_delay $delay -${edge}_to [get_ports $port] -format full_clock_expanded -fields {slew} -digits 3
  }
  set clock ""
  set port_time ""
  set slew ""
  set arrival ""
  foreach line [split $text \n] {
    if {$clock eq "" && [regexp {clocked by (\S+)\)} $line -> name]} {
      set clock $name
    }
    if {$port_time eq "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+\S+ \(in\)$} $line -> port_slew step time]} {
      set slew $port_slew
      set port_time $time
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time]} {
      set arrival $time
      break
    }
  }
  if {$port_time eq "" || $arrival eq ""} {
    error "no $delay $edge path from a clock port to $port:\n$text"
  }
  return [list $clock [expr {$arrival - $port_time}] $slew]
}

set out [open $views_dir/logs/${view}_ports.txt w]
puts $out [format "%-20s %-10s %-4s %-4s %10s %10s" port clock path edge delay_ps slew_ps]
foreach port $::env(VIEWS_PORTS) {
  foreach delay {max min} {
    foreach edge {rise fall} {
      lassign [clock_to_output $port $delay $edge] clock value slew
      puts $out [format "%-20s %-10s %-4s %-4s %10.3f %10.3f" $port $clock $delay $edge $value $slew]
    }
  }
}
close $out
