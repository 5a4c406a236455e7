#!/usr/bin/env tclsh
# Usage: check_floorplan.tcl DEF CONFIG LEF...
# Holds a placed DEF and the flow settings to the floorplan and scan plan.
# Prints one line a check and exits 1 if any fails or cannot be judged.

lassign $argv def_file config_file
set lef_files [lrange $argv 2 end]
source $config_file

set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# LEF SIZES
set cell_size {}
foreach lef $lef_files {
  set in [open $lef]
  set macro ""
  while {[gets $in line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
      continue
    }
    if {$macro ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> w h]} {
      dict set cell_size $macro [list $w $h]
    }
  }
  close $in
}

# DEF
# Statements are read whole, up to their semicolon, section by section.
set in [open $def_file]
set text [read $in]
close $in
regexp {UNITS DISTANCE MICRONS (\d+)} $text -> dbu
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_x0 die_y0 die_x1 die_y1
foreach var {die_x0 die_y0 die_x1 die_y1} {
  set $var [expr {[set $var] / double($dbu)}]
}
set die_w [expr {$die_x1 - $die_x0}]
set die_h [expr {$die_y1 - $die_y0}]

proc section {text name} {
  set start [string first "\n$name " $text]
  set end [string first "\nEND $name" $text $start]
  if {$start < 0 || $end < 0} {
    return {}
  }
  set body [string range $text [string first "\n" $text [expr {$start + 1}]] $end]
  set statements {}
  foreach statement [split $body ";"] {
    set statement [string trim [string map {"\n" " "} $statement]]
    if {[string match "- *" $statement]} {
      lappend statements [regsub -all { +} [string range $statement 2 end] " "]
    }
  }
  return $statements
}

# Components: name -> {master x y orient}
set components {}
foreach statement [section $text COMPONENTS] {
  if {[regexp {^(\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $statement -> name master x y orient]} {
    dict set components $name [list $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient]
  } elseif {[regexp {^(\S+) (\S+)} $statement -> name master]} {
    dict set components $name [list $master "" "" ""]
  }
}

# Pins: name -> {layer x y}
set pins {}
foreach statement [section $text PINS] {
  if {[regexp {^(\S+) .*\+ LAYER (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $statement -> name layer x y]} {
    dict set pins $name [list $layer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  } elseif {[regexp {^(\S+)} $statement -> name]} {
    dict set pins $name {"" "" ""}
  }
}

# Nets: connections of each net, and the net of each component pin
set net_conns {}
set pin_net {}
foreach statement [section $text NETS] {
  regexp {^(\S+)} $statement -> net
  set conns [regexp -all -inline {\( (\S+) (\S+) \)} $statement]
  foreach {all comp pin} $conns {
    dict lappend net_conns $net [list $comp $pin]
    dict set pin_net "$comp $pin" $net
  }
}

set blockages {}
foreach statement [section $text BLOCKAGES] {
  if {[regexp {PLACEMENT (\+ SOFT )?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement -> soft x0 y0 x1 y1]} {
    lappend blockages [list [expr {$soft ne ""}] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
      [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  }
}

if {[dict size $components] == 0 || [dict size $pins] == 0 || [dict size $net_conns] == 0} {
  verdict read 0 "DEF has no components, pins or nets"
  puts "$passed passed, $failed failed"
  exit 1
}

# SETTINGS
verdict settings.utilization [expr {abs($core_utilization - 0.52) < 1e-6}] "core utilization $core_utilization, plan 0.52"
verdict settings.aspect [expr {abs($core_aspect - 1.5) < 1e-6}] "core aspect $core_aspect, plan 1.5"
verdict settings.signal_layers [expr {[lindex $signal_layers end] eq "M7"}] "signal layers $signal_layers, top M7"
verdict settings.clock_layers [expr {$clock_layers eq {M5 M7}}] "clock layers $clock_layers, plan M5 to M7"
verdict settings.macro_keepout [expr {$macro_halo >= 1.0 && $macro_channel >= 9.0}] "halo $macro_halo um, channel $macro_channel um"
verdict settings.slvt_cap [expr {$slvt_max_share <= 0.32}] "SLVT share at most [expr {100 * $slvt_max_share}]%, plan 32%"
verdict settings.corner [expr {$corner_span <= 12.0}] "ring and scan corner span $corner_span um, plan 12"

# OUTLINE AND UTILIZATION
set aspect [expr {$die_h / $die_w}]
verdict outline.aspect [expr {abs($aspect - 1.5) < 0.015}] [format "die %.2f x %.2f um, height over width %.3f" $die_w $die_h $aspect]
set fixed_w [expr {$core_width + 2 * $core_margin}]
set fixed_h [expr {$core_height + 2 * $core_margin}]
verdict outline.fixed [expr {abs($die_w - $fixed_w) < 0.001 && abs($die_h - $fixed_h) < 0.001 && $die_w * $die_h <= $die_area_limit}] \
  [format "die %.3f x %.3f um (%.1f um2), fixed %.3f x %.3f um, at most %.1f um2" $die_w $die_h [expr {$die_w * $die_h}] $fixed_w $fixed_h $die_area_limit]
set area 0.0
set unknown {}
dict for {name entry} $components {
  set master [lindex $entry 0]
  if {[string match TAPCELL* $master] || [string match FILLER* $master]} {
    continue
  }
  if {![dict exists $cell_size $master]} {
    dict set unknown $master 1
    continue
  }
  lassign [dict get $cell_size $master] w h
  set area [expr {$area + $w * $h}]
}
set core_area [expr {($die_w - 2 * $core_margin) * ($die_h - 2 * $core_margin)}]
set utilization [expr {$area / $core_area}]
verdict utilization [expr {[dict size $unknown] == 0 && $utilization >= 0.50 && $utilization <= 0.75}] \
  [format "placed cells and macros %.1f%% of the core (50 to 75%% after scan and repair)%s" [expr {100 * $utilization}] \
  [expr {[dict size $unknown] ? ", masters without LEF: [dict keys $unknown]" : ""}]]

# THRESHOLD VOLTAGE MIX
# The cap counts SLVT instances over all instances, taps and macros included.
set slvt 0
dict for {name entry} $components {
  if {[string match *_SL [lindex $entry 0]]} {
    incr slvt
  }
}
set slvt_share [expr {double($slvt) / [dict size $components]}]
verdict cells.slvt_share [expr {$slvt_share <= $slvt_max_share}] \
  [format "%d SLVT instances, %.2f%% of %d (at most %.0f%%)" $slvt [expr {100 * $slvt_share}] [dict size $components] [expr {100 * $slvt_max_share}]]

# MACROS
set macros {}
dict for {name entry} $components {
  if {[string match fakeregfile_* [lindex $entry 0]]} {
    dict set macros $name $entry
  }
}
verdict macros.count [expr {[dict size $macros] == 10}] "[dict size $macros] macros, plan 10"
# Input and output registers must sit within 20 um of their pins.
set band_clearance 20.0
set bad_orient {}
set in_band {}
set row_error {}
foreach {name entry} $macros {
  lassign $entry master x y orient
  lassign [dict get $cell_size $master] w h
  if {$orient ni {N FN}} {
    lappend bad_orient "$name $orient"
  }
  if {$x < $die_x0 + $band_clearance || $x + $w > $die_x1 - $band_clearance} {
    lappend in_band $name
  }
  set share [expr {$master eq "fakeregfile_128x64" ? 1.0 / 3 : 2.0 / 3}]
  if {abs($y + $h / 2 - $share * $die_h) > 0.05 * $die_h} {
    lappend row_error $name
  }
}
verdict macros.orientation [expr {[llength $bad_orient] == 0}] "R0 or MY only[expr {[llength $bad_orient] ? ": $bad_orient" : ""}]"
verdict macros.bands_clear [expr {[llength $in_band] == 0}] "macros at least $band_clearance um from the west and east edges[expr {[llength $in_band] ? ": $in_band" : ""}]"
verdict macros.rows [expr {[llength $row_error] == 0}] "command table and fetch tags at a third, jam engine macros at two thirds of the height[expr {[llength $row_error] ? ": $row_error" : ""}]"

# Each macro's pin edge faces a channel of the planned width.
set narrow {}
foreach {name entry} $macros {
  lassign $entry master x y orient
  lassign [dict get $cell_size $master] w h
  foreach {other other_entry} $macros {
    lassign $other_entry other_master ox oy
    lassign [dict get $cell_size $other_master] ow oh
    if {$other eq $name || $oy >= $y + $h || $oy + $oh <= $y} {
      continue
    }
    if {$orient eq "N" && $ox < $x && $x - ($ox + $ow) < $macro_channel - 0.5} {
      lappend narrow $name
    }
    if {$orient eq "FN" && $ox > $x && $ox - ($x + $w) < $macro_channel - 0.5} {
      lappend narrow $name
    }
  }
}
verdict macros.channels [expr {[llength $narrow] == 0}] "pin edges face channels of at least [expr {$macro_channel - 0.5}] um[expr {[llength $narrow] ? ": $narrow" : ""}]"

# KEEP-OUTS
set intruders 0
set example ""
dict for {name entry} $components {
  lassign $entry master x y
  if {$x eq "" || [dict exists $macros $name] || ![dict exists $cell_size $master]} {
    continue
  }
  lassign [dict get $cell_size $master] w h
  foreach {macro macro_entry} $macros {
    lassign $macro_entry macro_master mx my
    lassign [dict get $cell_size $macro_master] mw mh
    if {$x < $mx + $mw + $macro_halo - 1e-3 && $x + $w > $mx - $macro_halo + 1e-3 &&
        $y < $my + $mh + $macro_halo - 1e-3 && $y + $h > $my - $macro_halo + 1e-3} {
      incr intruders
      set example $name
    }
  }
}
verdict keepout.halo [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro[expr {$intruders ? ", such as $example" : ""}]"
set soft [llength [lsearch -all -index 0 $blockages 1]]
verdict keepout.channels [expr {$soft >= 6}] "$soft soft blockages over the macro channels, plan 6"

# PIN SIDES AND LAYERS
proc edge_of {x y} {
  global die_x0 die_y0 die_x1 die_y1
  set distances [list west [expr {$x - $die_x0}] east [expr {$die_x1 - $x}] south [expr {$y - $die_y0}] north [expr {$die_y1 - $y}]]
  set best ""
  set least 1e9
  foreach {edge distance} $distances {
    if {$distance < $least} {
      set least $distance
      set best $edge
    }
  }
  return $best
}

set side_rules {
  hrx_* west htx_* west drx_* east dtx_* east
  pclk64 west pclk32 west core_rst_n west rate_sel west rate_ack west
  trc_in_* south trace_clk south trace_rst_n south trc_out_* north
  ring_* corner scan_* corner
}
set wrong_side {}
set wrong_layer {}
set unplaced {}
dict for {name entry} $pins {
  lassign $entry layer x y
  if {$name in {VDD VSS}} {
    continue
  }
  if {$x eq ""} {
    lappend unplaced $name
    continue
  }
  set edge [edge_of $x $y]
  set expected ""
  foreach {pattern side} $side_rules {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  if {$expected eq "corner"} {
    set ok [expr {($edge eq "west" && $y - $die_y0 <= $corner_span) || ($edge eq "south" && $x - $die_x0 <= $corner_span)}]
  } else {
    set ok [expr {$edge eq $expected}]
  }
  if {!$ok} {
    lappend wrong_side "$name on $edge"
  }
  set horizontal [expr {$edge in {west east}}]
  if {($horizontal && $layer ni $pin_layers_horizontal) || (!$horizontal && $layer ni $pin_layers_vertical)} {
    lappend wrong_layer "$name on $layer"
  }
}
verdict pins.placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] unplaced[expr {[llength $unplaced] ? ": [lrange $unplaced 0 4]" : ""}]"
verdict pins.sides [expr {[llength $wrong_side] == 0}] "[llength $wrong_side] on the wrong edge[expr {[llength $wrong_side] ? ": [lrange $wrong_side 0 4]" : ""}]"
verdict pins.layers [expr {[llength $wrong_layer] == 0}] "west and east on $pin_layers_horizontal, south and north on $pin_layers_vertical[expr {[llength $wrong_layer] ? ": [lrange $wrong_layer 0 4]" : ""}]"

# Lanes rise from the south: every pin of lane l lies below every pin of lane l+1.
set lane_errors {}
foreach buses {{hrx_data htx_data} {drx_data dtx_data}} {
  set low {}
  set high {}
  foreach bus $buses {
    for {set bit 0} {$bit < 512} {incr bit} {
      set name "$bus\[$bit\]"
      if {![dict exists $pins $name] || [lindex [dict get $pins $name] 2] eq ""} {
        lappend lane_errors "$name missing"
        continue
      }
      set lane [expr {($bit / 8) % 8}]
      set y [lindex [dict get $pins $name] 2]
      dict set low $lane [expr {[dict exists $low $lane] ? min([dict get $low $lane], $y) : $y}]
      dict set high $lane [expr {[dict exists $high $lane] ? max([dict get $high $lane], $y) : $y}]
    }
  }
  for {set lane 0} {$lane < 7} {incr lane} {
    if {[dict exists $high $lane] && [dict exists $low [expr {$lane + 1}]] && [dict get $high $lane] >= [dict get $low [expr {$lane + 1}]]} {
      lappend lane_errors "[lindex $buses 0] lane $lane overlaps lane [expr {$lane + 1}]"
    }
  }
}
verdict pins.lanes [expr {[llength $lane_errors] == 0}] "PIPE lanes in order from the south[expr {[llength $lane_errors] ? ": [lrange $lane_errors 0 3]" : ""}]"

set trace_errors {}
for {set bit 0} {$bit < 512} {incr bit} {
  set in_pin "trc_in_data\[$bit\]"
  set out_pin "trc_out_data\[$bit\]"
  if {![dict exists $pins $in_pin] || ![dict exists $pins $out_pin]} {
    lappend trace_errors "bit $bit missing"
    continue
  }
  if {abs([lindex [dict get $pins $in_pin] 1] - [lindex [dict get $pins $out_pin] 1]) > 0.1} {
    lappend trace_errors "bit $bit"
  }
}
verdict pins.trace_columns [expr {[llength $trace_errors] == 0}] "trace bit i at one x on both edges[expr {[llength $trace_errors] ? ": [lrange $trace_errors 0 4]" : ""}]"

# ROUTING LAYERS
set supply_ok 1
foreach supply {VDD VSS} {
  if {![regexp "\n    - $supply \[^;\]*LAYER M9" $text]} {
    set supply_ok 0
  }
}
verdict layers.supply_pins $supply_ok "VDD and VSS pins on M9"
set high_signal {}
dict for {name entry} $pins {
  if {$name ni {VDD VSS} && [lindex $entry 0] in {M8 M9 Pad}} {
    lappend high_signal $name
  }
}
verdict layers.signal_pins [expr {[llength $high_signal] == 0}] "no signal pin above M7[expr {[llength $high_signal] ? ": [lrange $high_signal 0 4]" : ""}]"

# SCAN CHAINS
# Outputs of the kit's cells, for tracing nets to their drivers.
proc output_pin {pin} {
  return [expr {$pin in {Y QN Q GCLK CON SN H L}}]
}
proc driver_of {net} {
  global net_conns
  if {![dict exists $net_conns $net]} {
    return ""
  }
  foreach conn [dict get $net_conns $net] {
    lassign $conn comp pin
    if {$comp ne "PIN" && [output_pin $pin]} {
      return $conn
    }
  }
  return ""
}
proc master_of {comp} {
  global components
  return [lindex [dict get $components $comp] 0]
}
proc clock_root {flop} {
  global pin_net
  set net [dict get $pin_net "$flop CLK"]
  while 1 {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "port"
    }
    lassign $driver comp pin
    set master [master_of $comp]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [dict get $pin_net "$comp A"]
    } elseif {[string match ICG* $master]} {
      set net [dict get $pin_net "$comp CLK"]
    } else {
      return $comp
    }
  }
}

# Net of each port pin, then the root that each clock port feeds.
set port_net {}
dict for {net conns} $net_conns {
  foreach conn $conns {
    if {[lindex $conn 0] eq "PIN"} {
      dict set port_net [lindex $conn 1] $net
    }
  }
}
proc port_root {port} {
  global port_net net_conns pin_net
  if {![dict exists $port_net $port]} {
    return ""
  }
  set nets [list [dict get $port_net $port]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach conn [dict get $net_conns $net] {
        lassign $conn comp pin
        if {$comp eq "PIN"} {
          continue
        }
        set master [master_of $comp]
        if {[string match ICG* $master] && $pin eq "CLK"} {
          foreach load [dict get $net_conns [dict get $pin_net "$comp GCLK"]] {
            if {[string match OR* [master_of [lindex $load 0]]]} {
              return [lindex $load 0]
            }
          }
        } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
          lappend next [dict get $pin_net "$comp Y"]
        }
      }
    }
    set nets $next
  }
  return ""
}
# A chain that cannot be traced fails like a broken one.
if {[catch {
set roots [list core [port_root pclk64] trace [port_root trace_clk] ring [port_root ring_clk]]

# From a chain net to the next SI pin or the port, through buffers and pairs
# of inverters, which repair may put on any net.
proc chain_step {net port} {
  global net_conns pin_net
  set front [list [list $net 0]]
  set visited {}
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net inverted
      if {[dict exists $visited "$net $inverted"]} {
        continue
      }
      dict set visited "$net $inverted" 1
      foreach conn [dict get $net_conns $net] {
        lassign $conn comp pin
        if {!$inverted && $comp eq "PIN" && $pin eq $port} {
          return end
        }
        if {!$inverted && $comp ne "PIN" && $pin eq "SI"} {
          return $comp
        }
      }
      foreach conn [dict get $net_conns $net] {
        lassign $conn comp pin
        if {$comp eq "PIN" || $pin ne "A" || ![dict exists $pin_net "$comp Y"]} {
          continue
        }
        set master [master_of $comp]
        if {[regexp {^(BUF|HB)} $master]} {
          lappend next [list [dict get $pin_net "$comp Y"] $inverted]
        } elseif {[regexp {^(INV|CKINV)} $master] && [llength $visited] < 400} {
          lappend next [list [dict get $pin_net "$comp Y"] [expr {!$inverted}]]
        }
      }
    }
    set front $next
  }
  return ""
}

# Follows scan_in[i] to SI pins and on through QN.
set chain_errors {}
set seen {}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set expected [expr {$chain < 14 ? "core" : ($chain == 14 ? "trace" : "ring")}]
  if {![dict exists $port_net "scan_in\[$chain\]"]} {
    lappend chain_errors "scan_in\[$chain\] unconnected"
    continue
  }
  set net [dict get $port_net "scan_in\[$chain\]"]
  set flops {}
  set steps 0
  set ended 0
  while {[incr steps] < 100000} {
    set next [chain_step $net "scan_out\[$chain\]"]
    if {$next eq "end" && [llength $flops] > 0} {
      set ended 1
      break
    }
    if {$next eq "" || $next eq "end"} {
      break
    }
    lappend flops $next
    set net [dict get $pin_net "$next QN"]
  }
  if {!$ended} {
    lappend chain_errors "chain $chain does not reach scan_out\[$chain\]"
    continue
  }
  dict set lengths $chain [llength $flops]
  foreach flop $flops {
    dict set seen $flop 1
    set root [clock_root $flop]
    if {$root ne [dict get $roots $expected]} {
      lappend chain_errors "chain $chain holds $flop of another tree"
      break
    }
  }
  # First stages of synchronizers: a flop whose data comes from another tree or a port.
  foreach end [list [lindex $flops 0] [lindex $flops end]] {
    set driver [driver_of [dict get $pin_net "$end D"]]
    if {$driver eq "" || ([string match SDFH* [master_of [lindex $driver 0]]] && [clock_root [lindex $driver 0]] ne [clock_root $end])} {
      lappend chain_errors "chain $chain ends on synchronizer stage $end"
    }
  }
}
set scan_flops [llength [lsearch -all -index 1 [lmap {k v} $components {list $k [lindex $v 0]}] SDFH*]]
verdict scan.chains [expr {[llength $chain_errors] == 0}] "16 chains by clock tree[expr {[llength $chain_errors] ? ": [lrange $chain_errors 0 3]" : ", lengths [dict values $lengths]"}]"
verdict scan.coverage [expr {[dict size $seen] == $scan_flops && $scan_flops > 0}] "[dict size $seen] of $scan_flops scan flops in chains"

} message]} {
  verdict scan.chains 0 "cannot be traced: $message"
}

puts "floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
