# Flow settings for both levels, by stage

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set flow_dir  $::env(FLOW_DIR)
file mkdir $build_dir/reports

set_thread_count [expr {min([cpu_count], 8)}]

# Kit
# The ORFS platform's views are the ones that sign-off reads, so they win
# over the PDK's wherever the platform has them.
set pdk_ref      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
proc kit_view {kind name} {
  global platform_dir pdk_ref
  set library [expr {[string match RM_* $name] ? "sg13g2_sram" : "sg13g2_stdcell"}]
  set ours $platform_dir/$kind/$name.$kind
  return [expr {[file exists $ours] ? $ours : "$pdk_ref/$library/$kind/$name.$kind"}]
}
set tech_lef [kit_view lef sg13g2_tech]
set cell_lef [kit_view lef sg13g2_stdcell]
set sram_masters {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}
array set cell_corner {
  slow sg13g2_stdcell_slow_1p08V_125C
  fast sg13g2_stdcell_fast_1p32V_m40C
  typ  sg13g2_stdcell_typ_1p20V_25C
}
array set sram_corner {
  slow slow_1p08V_125C
  fast fast_1p32V_m55C
  typ  typ_1p20V_25C
}
set dont_use_cells {
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_antennanp
}

# Partition views used at the top
set partition_master element_group
set partition_dir    [expr {[info exists ::env(PARTITION_DIR)] ? $::env(PARTITION_DIR) : ""}]

# Floorplan
set site            CoreSite
set row_height      3.78
set pin_layer_h     Metal3
set pin_layer_v     Metal2
set min_signal_layer Metal2
set max_signal_layer Metal5
# The kit's default tracks miss the cells' pin grid, so every signal layer
# gets 0.48 um columns and 0.42 um rows.
set track_pitch_x   0.48
set track_pitch_y   0.42
# Halo on a macro's pin face is kept small so that the DOUT capture flops can
# sit right at the pins; the other faces get room for the strap vias.
set macro_halo_pins 3.0
set macro_halo_side 8.0
set macro_gap_min   40.0
set pin_spacing_tracks 2

# Scan
# Each plain flop is swapped for its scan twin before the grid is built.
array set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Power grid
set rail_width        0.44
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set tm1_strap_width   2.2
set tm1_strap_pitch   50.4
set tm2_strap_width   4.0
set tm2_strap_pitch   50.4
set ring_width        5.0
set ring_spacing      2.0

# Placement
set place_density 0.70
set slew_margin   10
set cap_margin    10
# Metal2 carries the cells' pins, so global routing keeps most of it free.
array set layer_adjustment {
  Metal2 0.65
  Metal3 0.5
  Metal4 0.15
  Metal5 0.15
}
