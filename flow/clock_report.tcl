# Insertion and skew of the core tree at both rates and of the trace tree,
# at SS without derates, against the specification's budgets. Each clock is
# timed alone, with only its own clock defined, and only in the mode whose
# case analysis leaves its branch gate of the core tree on: pclk64 and
# trace_clk in func64, pclk32 in func32. In the other functional mode a
# rate's branch gate is held off, and the sinks' arrivals read there for that
# rate's clock were those of the branch that is on: a pclk32 branch made
# about 400 ps late passed in func64. Sinks are the register and macro clock pins
# behind each tree's root, so the select synchronizers on the raw clock pins
# are left out.
proc tree_sinks {root} {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || ![$iterm isClocked]} {
        continue
      }
      if {[string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      lassign [clock_source $iterm] kind source
      if {$kind eq "inst" && $source eq [$root getName]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

proc clock_report {stage mode} {
  global cts_max_insertion cts_max_skew flow_dir
  unset_timing_derate
  set file [open $flow_dir/reports/${stage}_clocks.txt w]
  puts $file [format "%-10s %-6s %6s %9s %9s %7s %s" clock tree sinks min_ps insert_ps skew_ps result]
  set trees [dict create \
    func64 {pclk64 1000 pclk64 trace_clk 1000 trace_clk} \
    func32 {pclk32 2000 pclk64}]
  if {![dict exists $trees $mode]} {
    error "The clock check times func64 and func32, not $mode"
  }
  set failed 0
  set timed 0
  foreach {clock period tree_port} [dict get $trees $mode] {
    incr timed
    foreach other [all_clocks] {
      delete_clock $other
    }
    create_clock -name $clock -period $period [get_ports $clock]
    set_propagated_clock [all_clocks]
    set root [clock_mux_root $tree_port]
    set low 1e9
    set high -1e9
    set count 0
    foreach sink [tree_sinks $root] {
      set pin [get_pins $sink]
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {$late eq "" || $early eq ""} {
        continue
      }
      set low [expr {min($low, $early)}]
      set high [expr {max($high, $late)}]
      incr count
    }
    set skew [expr {$high - $low}]
    set result pass
    if {$count == 0 || $high > $cts_max_insertion * 1000 || $skew > $cts_max_skew * 1000} {
      set result fail
      incr failed
    }
    set tree [expr {$tree_port eq "pclk64" ? "core" : "trace"}]
    puts $file [format "%-10s %-6s %6d %9.1f %9.1f %7.1f %s" $clock $tree $count $low $high $skew $result]
  }
  puts $file [format "budget: insertion %.0f ps, skew %.0f ps" [expr {$cts_max_insertion * 1000}] [expr {$cts_max_skew * 1000}]]
  close $file
  puts "Clock trees in $mode: $failed of $timed over budget, see reports/${stage}_clocks.txt"
  return $failed
}
