#!/usr/bin/env tclsh
# Usage: views_pins.tcl LEF PIN_ORDER
# Holds the abstract's signal pins to the pin order file: the same ports, each
# on the same edge and layer, at the same place within 5 nm, and in the same
# order along its edge.

lassign $argv lef_file order_file
if {[llength $argv] != 2} {
  puts stderr "usage: views_pins.tcl LEF PIN_ORDER"
  exit 2
}

# ABSTRACT: the first shape of each signal pin
set in [open $lef_file]
set width ""
set pins {}
set pin ""
set use ""
set layer ""
while {[gets $in line] >= 0} {
  if {$width eq "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
  } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    set use SIGNAL
    set layer ""
  } elseif {$pin ne "" && [regexp {^\s*USE\s+(\w+)} $line -> use]} {
  } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
  } elseif {$pin ne "" && $layer ne "" && ![dict exists $pins $pin]
            && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
    if {$use ni {POWER GROUND}} {
      dict set pins $pin [list $layer [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
    }
  } elseif {$pin ne "" && [regexp "^\\s*END\\s+[string map {\[ \\\[ \] \\\]} $pin]\\s*$" $line]} {
    set pin ""
  }
}
close $in
if {$width eq "" || [dict size $pins] == 0} {
  puts "FAIL: no outline or no signal pins in $lef_file"
  exit 1
}

# Edge and position of each abstract pin, and the order along each edge
set placed {}
dict for {name shape} $pins {
  lassign $shape layer x y
  set gaps [list west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
  set position [expr {$edge in {west east} ? $y : $x}]
  dict lappend placed $edge [list $position $name $layer]
}
set abstract {}
dict for {edge list} $placed {
  set order 0
  foreach entry [lsort -real -index 0 $list] {
    lassign $entry position name layer
    dict set abstract $name [list $edge $order $layer $position]
    incr order
  }
}

# PIN ORDER
set in [open $order_file]
gets $in
set findings {}
set listed 0
while {[gets $in line] >= 0} {
  if {[llength $line] == 0} {
    continue
  }
  lassign $line edge order name layer position
  incr listed
  if {![dict exists $abstract $name]} {
    lappend findings "$name is not a signal pin of the abstract"
    continue
  }
  lassign [dict get $abstract $name] lef_edge lef_order lef_layer lef_position
  if {$lef_edge ne $edge} {
    lappend findings "$name on the $lef_edge edge, listed $edge"
  }
  if {$lef_layer ne $layer} {
    lappend findings "$name on $lef_layer, listed $layer"
  }
  if {abs($lef_position - $position) > 0.005} {
    lappend findings "$name at $lef_position um, listed $position"
  }
  if {$lef_order != $order} {
    lappend findings "$name is number $lef_order of its edge, listed $order"
  }
  dict unset abstract $name
}
close $in
foreach name [dict keys $abstract] {
  lappend findings "$name is not in the pin order"
}

if {[llength $findings] > 0} {
  puts "FAIL: [llength $findings] differences between [file tail $lef_file] and [file tail $order_file], such as"
  foreach finding [lrange $findings 0 9] {
    puts "  $finding"
  }
  exit 1
}
set counts {}
dict for {edge list} $placed {
  lappend counts "[llength $list] $edge"
}
puts "[file tail $lef_file]: $listed signal pins as in [file tail $order_file] ([join $counts {, }])"
