# FLOORPLAN
set core_utilization 0.52               ;# planned start, synthesized cells and macros
set core_aspect      1.5                ;# height over width
set core_margin      1.08

# The outline is fixed at RTL freeze, from the core that route_04 sized at the
# planned start. A later change of the cells moves the utilization, not the
# outline.
set core_width       181.440
set core_height      272.160
set die_area_limit   50400.0            ;# um2, outline goal of the limits
set row_height       0.27
set site_width       0.054
set place_site       asap7sc7p5t

# MACROS
set macro_halo       1.0
set macro_channel    9.0                ;# between facing pin edges
set macro_rows {
  south {fakeregfile_128x64 {u_up_parse/u_fetch_tags/* u_up_track/u_way0/* u_up_track/u_way1/* u_up_track/u_way2/* u_up_track/u_way3/*}}
  north {fakeregfile_64x64  {u_up_jam/u_qstate/* u_up_jam/u_held0/* u_up_jam/u_held1/* u_up_jam/u_held2/* u_up_jam/u_held3/*}}
}
set macro_row_height_share {south 0.3333 north 0.6667}
set macro_orientations {R0 MY}              ;# pins on the west edge, M4

# BANDS
set band_utilization 0.45
set band_min_depth   2.16
set west_band_modules {u_up_tx/*}
set east_band_modules {u_up_rx/*synd*}

# PINS
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M5 M7}
set corner_span           12.0          ;# ring and scan pins at the south-west corner
set pin_depth             0.4

# ROUTING
set signal_layers {M2 M7}
set clock_layers  {M5 M7}

# SCAN
set scan_chains_core  14
set scan_chain_trace  14
set scan_chain_ring   15
set scan_out_buffer   BUFx2_ASAP7_75t_R
set scan_flop_pairs {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# PLACEMENT
set place_density 0.62
set port_buffer BUFx4_ASAP7_75t_R
set place_setup_margin 50               ;# ps, kept for clock skew after the tree
set slvt_max_share 0.32                 ;# of all instances, LVT is free

# CLOCK TREE
set cts_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set cts_max_insertion 0.350
set cts_max_skew      0.080
set cts_setup_margin  20                ;# ps, for routing
set hold_margin       10                ;# ps
# The kit's hold delay cells, barred elsewhere by the *xp* pattern, serve
# hold repair only: one gives the delay of several buffers.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ROUTING
set route_adjustment   0.25
set route_setup_margin 10               ;# ps
# Gaps take fill of each threshold, since the placer fills each implant with
# its own.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
