set flow_scripts $::env(FLOW_SCRIPTS)
source $flow_scripts/config.tcl

# One hand-off view, read as chip integration would read it, with only the
# kit's files that it needs. Every view must give the design's own objects.
set kind $::env(VIEWS_LOAD_KIND)
set file $::env(VIEWS_LOAD_FILE)
set design $::env(DESIGN_TOP)

proc read_netlist {netlist} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $::env(FLOW_CORNER_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design $::env(DESIGN_TOP)
}

# A query in the constraints that matches nothing is an error here.
proc read_standalone_sdc {sdc} {
  set ::unmatched {}
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename [namespace which $query] ::plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::plain_QUERY {*}$args]
      if {[llength $found] == 0} {
        lappend ::unmatched "QUERY $args"
      }
      return $found
    }]
  }
  read_sdc $sdc
  if {[llength $::unmatched] > 0} {
    error "[llength $::unmatched] queries match nothing, such as [lrange $::unmatched 0 2]"
  }
}

switch $kind {
  lef {
    read_lef $::env(TECH_LEF)
    read_lef $file
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      error "no macro $design in $file"
    }
    set figures "[llength [$master getMTerms]] pins, [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um"
  }
  liberty {
    read_liberty $file
    set cells [get_lib_cells -quiet */$design]
    if {[llength $cells] != 1} {
      error "no cell $design in $file"
    }
    set figures "[llength [get_lib_pins -quiet */$design/*]] pins"
  }
  netlist {
    read_netlist $file
    set figures "[llength [get_cells *]] instances, [llength [get_ports *]] ports"
  }
  spef {
    read_netlist $::env(VIEWS_NETLIST)
    read_spef $file
    # Outputs left open, such as unused carry and read data pins, drive a net
    # with no load and no wire, and count as unannotated drivers too.
    with_output_to_variable annotation {
      report_parasitic_annotation -report_unannotated
    }
    if {![regexp {[Ff]ound (\d+) unannotated} $annotation -> listed]} {
      error "no annotation report:\n$annotation"
    }
    set missing {}
    foreach line [split $annotation \n] {
      set name [string trim $line]
      if {$name eq "" || [string match {*[Ff]ound*} $name]} {
        continue
      }
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
      if {[llength $net] == 0} {
        continue
      }
      if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend missing $name
      }
    }
    if {[llength $missing] > 0} {
      error "[llength $missing] connected drivers without parasitics, such as [lrange $missing 0 4]"
    }
    set figures "every driven net annotated ($listed open outputs)"
  }
  sdc {
    read_netlist $::env(VIEWS_NETLIST)
    read_standalone_sdc $file
    set figures "[llength [all_clocks]] clocks"
    if {[llength [all_clocks]] == 0} {
      error "no clock in $file"
    }
  }
  default {
    error "no load check for $kind"
  }
}
puts "Loaded $kind view [file tail $file]: $figures"
