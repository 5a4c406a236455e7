#!/usr/bin/env tclsh
# Usage: views_check.tcl PORT CLOCK LIBERTY...
# Holds the timing views, given from the slowest corner to the fastest, to a
# clock-to-output at PORT and a minimum period of CLOCK that fall from each
# view to the next. A fast view that carries the slow corner's arcs fails.

# The timing groups of one pin, each as a dict of its related pin, its type,
# whether it has an sdf_cond, and the first entry of each table (least slew
# and load). Early delays stand in the groups that have an sdf_cond. Each
# table's template and rows are kept under TABLE_template and TABLE_rows.
proc pin_groups {file pin} {
  set in [open $file]
  set inside 0
  set groups {}
  set group {}
  set table ""
  set text ""
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*(pin|bus)\("?([^")]+)"?\)} $line -> kind name]} {
      if {$inside} {
        break
      }
      set inside [expr {$kind eq "pin" && $name eq $pin}]
      continue
    }
    if {!$inside} {
      continue
    }
    if {$table ne ""} {
      append text $line
      if {[regexp {values\((.*)\)\s*;} $text -> quoted]} {
        set rows {}
        foreach {- row} [regexp -all -inline {"([^"]*)"} $quoted] {
          lappend rows [split [string map {" " ""} $row] ,]
        }
        dict set group $table [lindex $rows 0 0]
        dict set group ${table}_rows $rows
        set table ""
      }
      continue
    }
    if {[regexp {^\s*timing\(\)} $line]} {
      if {[dict size $group] > 0} {
        lappend groups $group
      }
      set group [dict create related "" type "" early 0]
    } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
      dict set group related $related
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
      dict set group type $type
    } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
      dict set group early 1
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(([^)]*)\)} $line -> table template]} {
      dict set group ${table}_template $template
      set text ""
    }
  }
  close $in
  if {[dict size $group] > 0} {
    lappend groups $group
  }
  return $groups
}

# Late rise and fall of the arc from CLOCK to PORT
proc clock_to_output {file port clock} {
  foreach group [pin_groups $file $port] {
    if {[dict get $group related] eq $clock && [dict get $group type] eq "rising_edge" && ![dict get $group early]
        && [dict exists $group cell_rise] && [dict exists $group cell_fall]} {
      return [list [dict get $group cell_rise] [dict get $group cell_fall]]
    }
  }
  error "$file: no late arc from $clock to $port"
}

proc minimum_period {file clock} {
  foreach group [pin_groups $file $clock] {
    if {[dict get $group type] eq "minimum_period" && [dict exists $group rise_constraint]} {
      return [dict get $group rise_constraint]
    }
  }
  error "$file: no minimum period of $clock"
}

if {[info script] ne $::argv0} {
  return
}

lassign $argv port clock
set views [lrange $argv 2 end]
if {[llength $views] < 2} {
  puts stderr "usage: views_check.tcl PORT CLOCK LIBERTY LIBERTY..."
  exit 2
}

set failed 0
set previous {}
puts "Late clock-to-output from $clock to $port and minimum period of $clock, ps"
puts [format "%-32s %8s %8s %8s" view rise fall period]
foreach view $views {
  set figures [concat [clock_to_output $view $port $clock] [minimum_period $view $clock]]
  set result ""
  if {[llength $previous] > 0} {
    foreach figure $figures before $previous {
      if {$figure >= $before} {
        set result "not faster than the view above"
      }
    }
  }
  if {$result ne ""} {
    incr failed
  }
  puts [format "%-32s %8.2f %8.2f %8.2f %s" [file tail $view] {*}$figures $result]
  set previous $figures
}
if {$failed > 0} {
  puts "FAIL: $failed views are not faster than the slower corner's"
  exit 1
}
