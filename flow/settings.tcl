# Flow settings for both levels, by stage

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set flow_dir  $::env(FLOW_DIR)
file mkdir $build_dir/reports

# Runs repeat exactly only at a fixed thread count.
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set_thread_count $thread_count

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
# The foot of the east column's bus lane and the column's top rows stay open
# for the broadcast, reply and injection registers that the placement puts
# beside their pins. The foot holds two registers a row and room beside them
# for their gates, clock buffers and repeaters. With no room beside them the
# repeaters stood outside in the sparse lane and slews reached 1.3 ns.
set bus_lane_foot_width  82.08
set bus_lane_foot_height 279.72
set north_register_rows 2

# Scan
# Each plain flop is swapped for its scan twin before the grid is built.
array set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set sync_first_stage_pattern *.meta*
set lockup_master     sg13g2_dllrq_1
set scan_port_buffer  sg13g2_buf_2
set scan_tree_buffer  sg13g2_buf_4
set scan_column_width 20.0
set scan_tree_fanout  8
set scan_tree_inverter sg13g2_inv_4
set tree_root_buffer  sg13g2_buf_16
set clock_gate_cells  sg13g2_slgcp_*
# The clock gates lie far apart, so their test enable tree takes smaller
# groups and stronger buffers than the scan enable's.
set test_enable_tree_fanout 4
set test_enable_tree_buffer sg13g2_buf_8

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
# The foot of the east column, where the clock root, the beam inputs, the
# sequencer and the register block meet, packed to full rows at 0.70 at the
# top and its first global route overflowed there.
array set place_densities {
  element_group 0.70
  calib_engine  0.60
}
set place_density $place_densities($level)

# Spare cells
# A group is 12 gates and a scan flop in one row, with four tie cells that
# tie their 26 inputs low, seven to a tie under the kit's fanout limit of 8.
# Each level's control units get rings of groups, and a grid over the rest
# of the core brings the spare gates and flops to about 2% of the level's
# cells (33,377 in the partition and 23,600 at the top in release 1.3).
set spare_group_masters {
  sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1
  sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_buf_2 sg13g2_buf_8
  sg13g2_sdfrbpq_1
}
set spare_tie_master  sg13g2_tielo
set spare_tie_count   4
set spare_tie_fanout  7
set spare_clearance   2.88
# At the top a ring of 90 um put groups among the register block's own
# registers, and its decode paths came out 0.8 ns short, so the top's rings
# lie further out, still within 200 um of the units that they serve.
array set spare_ring_radii {
  element_group 90.0
  calib_engine  140.0
}
set spare_ring_radius $spare_ring_radii($level)
set spare_clock_port  clk_sample
set spare_report      $build_dir/reports/spares.rpt
array set spare_grid_groups {
  element_group 43
  calib_engine  27
}
set revision_cell_pattern {*u_revision.g_bit*.u_*}
# Boxes (um) that a level keeps free of spares, and the depth of the band
# along every memory's pin face that gets none. At the top, grid groups in
# the rows under the chip-integral memories pushed their read capture
# registers away and a read path came out 0.11 ns short. In the partition the
# band moved the grid into the lanes' logic in the middle of the band between
# the memory rows, and four read paths came out short, so it has none.
set spare_keepouts {}
array set spare_pin_bands {
  element_group 0.0
  calib_engine  30.0
}
set spare_pin_band $spare_pin_bands($level)
set slew_margin   10
set cap_margin    10
# Metal2 carries the cells' pins, so global routing keeps most of it free.
array set layer_adjustment {
  Metal2 0.65
  Metal3 0.5
  Metal4 0.15
  Metal5 0.15
}
# The repairs keep the port buffers as they are, so the partition's are made
# strong enough for its longest port nets. The top keeps the smallest, for
# room in the east column.
array set port_buffer_cells {
  element_group sg13g2_buf_4
  calib_engine  sg13g2_buf_1
}
set port_buffer_cell $port_buffer_cells($level)
# The repairs buffer the top's sample reset as chains of two dozen buffers
# across the die, which missed recovery by 1 ns, so its nets get balanced
# trees instead.
set reset_tree_levels    {calib_engine}
set reset_tree_min_loads 64
# The tree's branches up the east column, built of sg13g2_buf_4, were cut into
# chains of two dozen small buffers by the slew repair, and the reset release
# into the row registers missed recovery by 0.22 ns.
set reset_tree_buffer    sg13g2_buf_8
# Reset release trunk of the top: the release flops of every region, an
# sg13g2_buf_8 every 300 um, and loads within 200 um of the synchronizer's
# side left on its own net
set release_trunk_levels  {calib_engine}
set release_flop_patterns {release_west_q* release_east_q* release_units_q* group_rst_q*}
set release_trunk_buffer  sg13g2_buf_8
set release_trunk_pitch   300.0
set release_trunk_reach   200.0

# Clock tree
# The tree is built and timed with the resistance that extraction gives the
# double-width trunks (see the tree stage), at the levels listed.
set trunk_wire_levels {calib_engine}
set trunk_wire_resistance 1.04e-3
set trunk_wire_capacitance 1.12e-4
set trunk_via_resistance 20.0e-3
# The kit's fanout limit of 8 binds the tree too. Leaf clusters are held to
# 6 sinks, so that a net has room for the drivers of both ports' memory
# clocks (with 7, a partition's net drove 9 loads).
set clock_max_fanout   8
set cts_cluster_size   6
set cts_cluster_diameter 60
# Routing and the memory clock drivers added up to 0.01 ns to trunk slews
# built to the constraints' 0.35 ns, so the tree is built to a lower aim.
# With the spare flops among its sinks, the partition's tree built to 0.30 ns
# came out with a 2 mm root net at 0.40 ns once routed; at 0.25 the builder
# buffers it.
set cts_slew_target    0.25
# Smallest drive of a trunk net's driver. At the top the register block's
# gated branch runs the length of the east column, and its one- and two-fold
# inverters came out 0.1 ns over the clock slew limit once routed, and 0.3 ns
# behind the rest of the top's registers (run 028).
array set trunk_min_drives {
  element_group 2
  calib_engine  4
}
set trunk_min_drive $trunk_min_drives($level)
# Span (um) from which a trunk net's driver gets the level's smallest drive.
# At the top 127 trunk nets under 150 um had their drivers raised to drive 4,
# and in idle, with the gated branches off, those drivers drew 0.48 mW and
# took the idle ratio over its 15% limit (15.07%). A short net's own load
# needs no such driver; the partition's rule is unchanged.
array set trunk_min_drive_spans {
  element_group 0.0
  calib_engine  200.0
}
set trunk_min_drive_span $trunk_min_drive_spans($level)
# Drive of a trunk net's driver by the net's span (um): at least 8 from 600 um
# and 16 from 1,500 um
set long_trunk_drives {600.0 8 1500.0 16}
# Longest run (um, driver to load, Manhattan) of a trunk net without a
# repeater, at the top. An sg13g2_buf_16 reached 0.44 ns at 1,630 um once
# routed, against the 0.35 ns clock limit, while runs of 1,230 and 1,270 um
# stayed within it. The partition's trunks stay as they are.
set trunk_repeater_levels {calib_engine}
set trunk_repeater_length 1400.0
# In the partition 0.1 ns left 0.06 ns of hold misses on scan paths at
# sign-off's fast corner, which times early data on 0.88 of the extracted
# capacitance. At the top the extra hold buffers crowded the east column
# until the router could not close, so it keeps 0.1 ns.
array set hold_margins {
  element_group 0.15
  calib_engine  0.10
}
set hold_margin $hold_margins($level)
# The ECO times extracted wires as sign-off does, so at the top it repairs
# only what misses. A margin there touched about 3,000 nets, which took a full
# route and then left slews and setup worse than before (run 021).
array set eco_hold_margins {
  element_group 0.15
  calib_engine  0.02
}
set eco_hold_margin $eco_hold_margins($level)
set eco_slew_margin 25
# A small setup margin, because the flow's and sign-off's timers still differ
# by a few ps on the same parasitics (-0.004 ns in sign-off on a path the
# ECO left at 0).
set eco_setup_margin 0.03
# Rounds of repair on wires extracted anew. With the spares the partition
# still missed setup by 0.03 ns on a broadcast input after two.
set eco_rounds 3
# At the top, nets with less setup slack than this keep their wires through
# the ECO. A detour of a long net in the column cost up to 3 ns, so a margin
# that a small detour could eat is not enough. The partition's ECO repairs
# setup on those very nets, so it holds none.
array set eco_keep_slacks {
  element_group -1e9
  calib_engine  1.0
}
set eco_keep_slack $eco_keep_slacks($level)

# Clock trim
# At the top each partition's clock pin and each subtree root of the west
# column is driven through a chain of its own from the tree stage on, which
# delays it by about what the rest of the top's registers came out later once
# routed than the tree had planned: 0.3 ns for the partitions, 0.25 ns for the
# west column. On the routed layout a part that is still off the middle of
# the top's other registers by more than the tolerance gets the chain, from
# the same tree net, that brings it there. Chain delays are first guesses
# (ns, slow corner), which the rounds replace with what each part measures.
set clock_trim_levels {calib_engine}
set clock_trim_partition_chain {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_trim_west_chain {sg13g2_buf_4 sg13g2_buf_16}
set clock_trim_tolerance 0.05
set clock_trim_rounds 4
# Each chain has a room of rows beside its pin, wide enough for the longest
# chain of the table and the pin's antenna diode beside pinned registers,
# with a gap of sites between cells for the trunks' via stacks. With two
# sites the stacks of neighbouring cells left the router only Metal3 steps
# between them (run 028).
set trim_room_width 50.0
set trim_room_rows 4
set trim_room_gap 4
# A west subtree root's room is a column of rows over it, as wide as the
# free strip beside the west column's pinned registers.
set trim_column_width 15.36
set trim_column_rows 6
# Signal wires on every layer this close (um) to a new chain cell are routed
# again after the chain. Held signal wires on Metal4 and Metal5 over a chain
# left its via stacks no landing, and the router stepped aside on Metal3.
set trim_wire_margin 1.5
# Signal wires this close (um) to the cells of a trunk that came out off its
# layers are routed again after it.
set trunk_clear_margin 1.5
set clock_trim_drivers {
  sg13g2_buf_4                                            0.18
  {sg13g2_buf_4 sg13g2_buf_16}                            0.28
  {sg13g2_buf_4 sg13g2_buf_8}                             0.30
  {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}               0.42
  {sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8}                0.45
  {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}   0.60
  {sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8}   0.62
  {sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8}   0.78
  {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8}   0.94
}

# Cells placed after the trunks are routed
# Trim chains, memory clock chains and ECO buffers keep this far (um) from
# the trunks' pins, and chain pins as far from the grid's via stacks, since
# either would leave them no access point. Signal nets with wire this close
# (um) to such a cell on Metal1 to Metal3 are routed again after it.
set late_cell_stack_clearance 1.0
set late_cell_wire_margin 0.5

# Memory clocks
# Margin on each memory's read path, for what routing, extraction and the
# retune tolerance still move after the advance is set
set sram_read_margin 0.08
set sram_clock_tolerance 0.03
array set sram_clock_routed_rounds {
  element_group 8
  calib_engine  4
}
# Memory clock driver chains and first guesses of their delay (ns, slow
# corner). The two-stage chains fill the gaps between the tree's levels.
set sram_clock_drivers {
  sg13g2_buf_2                0.22
  sg13g2_buf_4                0.18
  sg13g2_buf_8                0.16
  sg13g2_buf_16               0.16
  {sg13g2_buf_2 sg13g2_buf_4} 0.34
  {sg13g2_buf_4 sg13g2_buf_8} 0.30
  {sg13g2_buf_2 sg13g2_buf_2} 0.38
  {sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4} 0.52
  sg13g2_inv_4                0.10
  sg13g2_inv_8                0.09
  {sg13g2_inv_2 sg13g2_inv_4} 0.20
  {sg13g2_inv_4 sg13g2_inv_8} 0.18
}
set sram_clock_reach   400
set sram_clock_gate_delay 0.25
set sram_clock_rounds  12

# Routing
set antenna_cell      sg13g2_antennanp
# The top's router judged nets at partition pins clean that sign-off's check
# found at ratios of 210 to 410 against 200 (30% margin still left one at
# 213), so the top repairs with a wide margin.
array set antenna_margins {
  element_group 10
  calib_engine  50
}
set antenna_margin $antenna_margins($level)
set fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_time_limit  3600

# Finish
set extraction_rules $platform_dir/IHP_rcx_patterns.rules

# Cells at the pins
# The partition's broadcast input registers, and the clock gate whose enable
# comes straight from bcast_valid, sit in line with their pins.
array set pin_cell_ports {
  element_group {bcast_* code_sign_load}
}
set pin_cell_inset 8.0
