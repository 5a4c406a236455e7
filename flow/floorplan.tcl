set flow_scripts $::env(FLOW_SCRIPTS)
source $flow_scripts/config.tcl
source $flow_scripts/setup.tcl
source $flow_scripts/common.tcl

# OUTLINE
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
}
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
if {$die_width * $die_height > $die_area_limit} {
  error [format "Die %.3f x %.3f um exceeds %.1f um2" $die_width $die_height $die_area_limit]
}
puts [format "Floorplan: cells and macros %.1f um2, core %.3f x %.3f um, utilization %.3f" \
  $cell_area $core_width $core_height [expr {$cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site $place_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set die_center_x [expr {$die_width / 2.0}]
set die_center_y [expr {$die_height / 2.0}]

# MACROS
source $flow_scripts/macros.tcl

# TAPS
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# RATE MUX
source $flow_scripts/clock_mux.tcl

# PINS
source $flow_scripts/pins.tcl

write_db $flow_dir/2_1_pins.odb

# POWER GRID
source $flow_scripts/pdn.tcl

# SCAN FLOPS
source $flow_scripts/scan_swap.tcl

# BANDS
# Sized after the scan swap, since scan flops are larger than the flops they
# replace and most band cells are registers.
source $flow_scripts/bands.tcl

# LEGALITY
# Macros inside the core, apart, in an allowed orientation, on the pin grid.
set core_box [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "Macro [plain_name $inst] lies outside the core"
  }
  if {[$inst getOrient] ni $macro_orientations} {
    error "Macro [plain_name $inst] is placed [$inst getOrient]"
  }
  if {[$box yMin] % [um_to_dbu $row_pitch_y] != 0} {
    error "Macro [plain_name $inst] is off the pin grid"
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "Macros [plain_name $inst] and [plain_name $other] overlap"
    }
  }
}
check_supplies

report_design_area > $flow_dir/reports/2_floorplan_area.rpt
save_stage 2_floorplan
