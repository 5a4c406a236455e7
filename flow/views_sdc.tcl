#!/usr/bin/env tclsh
# Usage: views_sdc.tcl SDC...
# A hand-off SDC must stand alone: every command is a constraint or an object
# query, no variable, expression or sourced file is left, and no driving cell
# names a library, which would tie the file to one corner.

set commands {
  current_design create_clock create_generated_clock group_path set_case_analysis set_clock_gating_check
  set_clock_groups set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty
  set_disable_timing set_driving_cell set_false_path set_input_delay set_input_transition set_load
  set_logic_one set_logic_zero set_max_capacitance set_max_delay set_max_fanout set_max_transition
  set_min_delay set_multicycle_path set_output_delay set_propagated_clock set_sense set_timing_derate
  set_units
}
# list groups several queries in one argument, as write_sdc puts them.
set queries {
  list get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs all_outputs
  all_registers all_clocks
}

# The command with every braced word emptied, and the words that open brackets
proc outside_braces {command} {
  set depth 0
  set kept ""
  foreach char [split $command ""] {
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
    } elseif {$depth == 0} {
      append kept $char
    }
  }
  return $kept
}

if {[llength $argv] == 0} {
  puts stderr "usage: views_sdc.tcl SDC..."
  exit 2
}

set failed 0
foreach file $argv {
  set in [open $file]
  set text [read $in]
  close $in
  set findings {}
  set count 0
  set line_number 0
  set command ""
  set first_line 0
  foreach line [split $text \n] {
    incr line_number
    if {$command eq ""} {
      set first_line $line_number
    }
    if {[string index $line end] eq "\\"} {
      append command [string range $line 0 end-1] " "
      continue
    }
    append command $line "\n"
    if {![info complete $command]} {
      continue
    }
    set plain [string trim [outside_braces $command]]
    set command [string trim $command]
    if {$command ne "" && ![string match #* $command]} {
      incr count
      set name [lindex [split $plain] 0]
      if {$name ni $commands} {
        lappend findings "line $first_line: $name is no constraint"
      }
      if {[string first "\$" $plain] >= 0} {
        lappend findings "line $first_line: variable left"
      }
      foreach {- query} [regexp -all -inline {\[\s*(\S+)} $plain] {
        if {$query ni $queries} {
          lappend findings "line $first_line: \[$query\] is no object query"
        }
      }
      if {$name eq "set_driving_cell" && [regexp {\s-library\s} $plain]} {
        lappend findings "line $first_line: driving cell names a library"
      }
    }
    set command ""
  }
  if {[string trim $command] ne ""} {
    lappend findings "unfinished command at the end"
  }
  if {$count == 0} {
    lappend findings "no constraints"
  }
  if {[llength $findings] > 0} {
    incr failed
    puts "FAIL [file tail $file]: [llength $findings] findings, such as"
    foreach finding [lrange $findings 0 4] {
      puts "  $finding"
    }
  } else {
    puts "[file tail $file]: $count constraints, all resolved"
  }
}
exit [expr {$failed > 0}]
