#!/usr/bin/env tclsh
# Usage: views_compare.tcl LIBERTY PORT_REPORT SDC TOLERANCE_PERCENT TOLERANCE_PS
# Holds a timing view's clock-to-output arcs to the arrivals that the final
# database gave at the same corner (PORT_REPORT, written by views_timing.tcl).
# Each arc is read at the clock port's slew and at the port's load in the SDC
# plus the pin's own capacitance, and scaled by the SDC's global derate, which the model leaves out. A
# difference over the larger of the two tolerances fails.

source [file join [file dirname [info script]] views_check.tcl]

# Index lists and variables of every table template
proc templates {file} {
  set in [open $file]
  set found {}
  set name ""
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*lu_table_template\(([^)]+)\)} $line -> name]} {
      dict set found $name {}
    } elseif {$name ne "" && [regexp {^\s*(variable_[12])\s*:\s*(\w+)} $line -> key value]} {
      dict set found $name $key $value
    } elseif {$name ne "" && [regexp {^\s*(index_[12])\("([^"]*)"\)} $line -> key value]} {
      dict set found $name $key [split [string map {" " ""} $value] ,]
    } elseif {$name ne "" && [regexp {^\s*\}} $line]} {
      set name ""
    }
  }
  close $in
  return $found
}

# Position of value in an index list: the lower entry and the fraction
# towards the next, extrapolated at the ends
proc locate {index value} {
  set last [expr {[llength $index] - 1}]
  if {$last == 0} {
    return {0 0.0}
  }
  set lower 0
  while {$lower < $last - 1 && $value > [lindex $index $lower+1]} {
    incr lower
  }
  set low [lindex $index $lower]
  set high [lindex $index $lower+1]
  return [list $lower [expr {($value - $low) / double($high - $low)}]]
}

proc table_value {template rows slew load} {
  set by_slew [expr {[dict get $template variable_1] eq "input_net_transition"}]
  lassign [locate [dict get $template index_1] [expr {$by_slew ? $slew : $load}]] row row_fraction
  if {[dict exists $template index_2]} {
    lassign [locate [dict get $template index_2] [expr {$by_slew ? $load : $slew}]] column column_fraction
  } else {
    lassign {0 0.0} column column_fraction
  }
  set value 0.0
  foreach {r row_weight} [list $row [expr {1 - $row_fraction}] [expr {$row + 1}] $row_fraction] {
    foreach {c column_weight} [list $column [expr {1 - $column_fraction}] [expr {$column + 1}] $column_fraction] {
      if {$row_weight == 0 && $r >= [llength $rows]} {
        continue
      }
      if {$column_weight == 0 && $c >= [llength [lindex $rows 0]]} {
        continue
      }
      set value [expr {$value + $row_weight * $column_weight * [lindex $rows $r $c]}]
    }
  }
  return $value
}

# The pin's own capacitance, which the model's load index counts in
proc pin_capacitance {file pin} {
  set in [open $file]
  set inside 0
  set value ""
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
      set inside [expr {$name eq $pin}]
    } elseif {$inside && [regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+)} $line -> value]} {
      break
    }
  }
  close $in
  return $value
}

# Port loads and the global derates of the SDC
proc sdc_figures {file} {
  set in [open $file]
  set figures [dict create loads {} late "" early ""]
  while {[gets $in line] >= 0} {
    if {[regexp {^set_load -pin_load (\S+) \[get_ports \{([^\}]+)\}\]$} $line -> load port]} {
      dict set figures loads $port $load
    } elseif {[regexp {^set_timing_derate -(late|early) (\S+)$} $line -> side value]} {
      dict set figures $side $value
    }
  }
  close $in
  return $figures
}

lassign $argv liberty report sdc tolerance_percent tolerance_ps
if {[llength $argv] != 5} {
  puts stderr "usage: views_compare.tcl LIBERTY PORT_REPORT SDC TOLERANCE_PERCENT TOLERANCE_PS"
  exit 2
}
set tables [templates $liberty]
set figures [sdc_figures $sdc]
foreach side {late early} {
  if {[dict get $figures $side] eq ""} {
    puts "FAIL: no global $side derate in $sdc"
    exit 1
  }
}

set in [open $report]
gets $in
set failed 0
set compared 0
puts "[file tail $liberty] against [file tail $report], ps"
puts [format "%-16s %-9s %-4s %-4s %8s %8s %8s %8s" port clock path edge slew model database difference]
while {[gets $in line] >= 0} {
  if {[llength $line] == 0} {
    continue
  }
  lassign $line port clock path edge delay slew
  incr compared
  if {![dict exists $figures loads $port]} {
    puts "FAIL: no load on $port in $sdc"
    incr failed
    continue
  }
  set load [expr {[dict get $figures loads $port] + [pin_capacitance $liberty $port]}]
  set early [expr {$path eq "min"}]
  set derate [dict get $figures [expr {$early ? "early" : "late"}]]
  set model ""
  foreach group [pin_groups $liberty $port] {
    if {[dict get $group related] eq $clock && [dict get $group type] eq "rising_edge" && [dict get $group early] == $early
        && [dict exists $group cell_${edge}_rows]} {
      set template [dict get $tables [dict get $group cell_${edge}_template]]
      set model [expr {$derate * [table_value $template [dict get $group cell_${edge}_rows] $slew $load]}]
    }
  }
  if {$model eq ""} {
    puts "FAIL: no [expr {$early ? {early} : {late}}] arc from $clock to $port in $liberty"
    incr failed
    continue
  }
  set difference [expr {$model - $delay}]
  set allowed [expr {max($tolerance_ps, $tolerance_percent / 100.0 * abs($delay))}]
  set result ""
  if {abs($difference) > $allowed} {
    set result "over [format %.1f $allowed]"
    incr failed
  }
  puts [format "%-16s %-9s %-4s %-4s %8.2f %8.2f %8.2f %8.2f %s" $port $clock $path $edge $slew $model $delay $difference $result]
}
close $in
if {$compared == 0 || $failed > 0} {
  puts "FAIL: $failed of $compared arcs differ from the database by more than $tolerance_percent% or $tolerance_ps ps"
  exit 1
}
puts "$compared arcs within $tolerance_percent% or $tolerance_ps ps of the database"
